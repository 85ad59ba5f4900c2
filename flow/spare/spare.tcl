# Spare cell groups: one late logic change each, placed before the clock tree and the scan chains so
# that a metal-only change finds them wired to a clock, to scan and to ties.

# Group contents: role, master and the tie cell that holds its inputs. The flops take scan_en on SE
# and leave SI and QN to the chains; flop0 is on the level's ungated clock, flop1 on the group's branch.
set spare_roles {
    flop0 SDFHx1 tie0
    tie0  TIELOx1 -
    inv0  INVx1 tie0
    inv1  INVx1 tie0
    buf0  BUFx2 tie0
    nand0 NAND2x1 tie0
    nand1 NAND2x1 tie0
    flop1 SDFHx1 tie1
    tie1  TIELOx1 -
    nor0  NOR2x1 tie1
    nor1  NOR2x1 tie1
    aoi0  AOI22x1 tie1
    oai0  OAI22x1 tie1
    xor0  XOR2x1 tie1
    ao0   AO22x1 tie1
}
set spare_flavour R

# The clock branch of a flop: the clock gate, other cell or port that drives its clock net, through the
# tree's buffers and inverters
proc spare_branch {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        if {$driver eq ""} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} {
                    return [$bterm getName]
                }
            }
            break
        }
        set cell [$driver getInst]
        if {![regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]]} {
            return [$cell getName]
        }
        set net NULL
        foreach iterm [$cell getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
                break
            }
        }
    }
    error "spare: [$inst getName] has an undriven clock"
}

# The net that a branch name stands for: a port's net, or the output of the named clock gate or cell
proc spare_branch_net {block branch} {
    set bterm [$block findBTerm $branch]
    if {$bterm ne "NULL"} {
        return [$bterm getNet]
    }
    set inst [$block findInst $branch]
    if {$inst eq "NULL"} {
        error "spare: no port or instance $branch"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    error "spare: $branch drives no net"
}

# Sites: one line a group, "name x y branch" in microns, the place of the group's lower left corner
proc spare_read_sites {file_name} {
    set sites {}
    set file [open $file_name]
    foreach line [split [read $file] \n] {
        set line [string trim $line]
        if {$line eq "" || [string match #* $line]} {
            continue
        }
        if {[llength $line] != 4} {
            error "spare: cannot read the site line '$line' of $file_name"
        }
        lappend sites $line
    }
    close $file
    return $sites
}

# Rows by their lower edge, and the fixed cells already in each, in database units
proc spare_rows {block} {
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    }
    return $rows
}

proc spare_fixed_spans {block} {
    set spans {}
    foreach inst [$block getInsts] {
        if {[$inst isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            continue
        }
        set box [$inst getBBox]
        dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
    }
    return $spans
}

# The first x at or right of start where width fits in one row at y, clear of the fixed cells
proc spare_fit {rows spans y start width} {
    if {![dict exists $rows $y]} {
        return ""
    }
    set taken [expr {[dict exists $spans $y] ? [dict get $spans $y] : {}}]
    foreach row [lsort -integer -index 0 [dict get $rows $y]] {
        lassign $row row_left row_right orient
        set x [expr {max($start, $row_left)}]
        set moved 1
        while {$moved && $x + $width <= $row_right} {
            set moved 0
            foreach span $taken {
                lassign $span left right
                if {$x < $right && $x + $width > $left} {
                    set x $right
                    set moved 1
                }
            }
        }
        if {$x + $width <= $row_right} {
            return [list $x $orient]
        }
    }
    return ""
}

# Inserts every group of the sites file, legal and firm. The gates and ties are dont_touch, with their
# tie nets, so that no repair removes or resizes them. A local flop on a branch named in unscanned is
# left for spare_insert_unscanned, after the chains are stitched, and its place is kept free.
proc spare_insert {sites_file clock_port enable_port {unscanned {}}} {
    global spare_roles spare_flavour spare_unscanned
    set db [ord::get_db]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set rows [spare_rows $block]
    set spans [spare_fixed_spans $block]
    set enable [[$block findBTerm $enable_port] getNet]
    set free_clock [spare_branch_net $block $clock_port]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set inserted 0
    set spare_unscanned {}

    foreach site [spare_read_sites $sites_file] {
        lassign $site group x y branch
        set x [expr {round($x * $dbu / $site_width) * $site_width}]
        set y [expr {round($y * $dbu / $row_height) * $row_height}]
        set local_clock [spare_branch_net $block $branch]

        # Cells and nets
        set ties {}
        set insts {}
        set masters {}
        foreach {role master_name tie} $spare_roles {
            set master [$db findMaster ${master_name}_ASAP7_75t_$spare_flavour]
            if {$master eq "NULL"} {
                error "spare: no cell ${master_name}_ASAP7_75t_$spare_flavour"
            }
            dict set masters $role $master
            if {$role eq "flop1" && $branch in $unscanned} {
                continue
            }
            set inst [odb::dbInst_create $block $master spare_${group}_$role]
            if {$inst eq "NULL"} {
                error "spare: cannot create spare_${group}_$role"
            }
            dict set insts $role $inst
            if {$tie eq "-"} {
                set net [odb::dbNet_create $block spare_${group}_low[string index $role end]]
                [$inst findITerm L] connect $net
                dict set ties $role $net
            }
        }
        foreach {role master_name tie} $spare_roles {
            if {$tie eq "-" || ![dict exists $insts $role]} {
                continue
            }
            set inst [dict get $insts $role]
            set low [dict get $ties $tie]
            if {[string match flop* $role]} {
                [$inst findITerm D] connect $low
                [$inst findITerm SE] connect $enable
                [$inst findITerm CLK] connect [expr {$role eq "flop0" ? $free_clock : $local_clock}]
                continue
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $low
                }
            }
        }

        # Four rows, each about 1.9 um long, so that a group takes few gcells. The group goes to the
        # nearest place to its site, within 10 um across and 12 rows up or down, where every row of it is
        # free of fixed cells.
        set row_cells {{flop0 tie0 inv0 inv1} {flop1 tie1 buf0} {nand0 nand1 nor0 nor1 aoi0} {oai0 xor0 ao0}}
        set widths {}
        foreach cells $row_cells {
            set width 0
            foreach role $cells {
                incr width [[dict get $masters $role] getWidth]
            }
            lappend widths $width
        }
        set tries {}
        for {set rows_off -12} {$rows_off <= 12} {incr rows_off} {
            for {set sites_off -185} {$sites_off <= 185} {incr sites_off} {
                set dx [expr {$sites_off * $site_width}]
                set dy [expr {$rows_off * $row_height}]
                lappend tries [list [expr {abs($dx) + abs($dy)}] $dx $dy]
            }
        }
        set places {}
        foreach try [lsort -integer -index 0 $tries] {
            lassign $try distance dx dy
            set places {}
            set row_y [expr {$y + $dy}]
            foreach cells $row_cells width $widths {
                set fit [spare_fit $rows $spans $row_y [expr {$x + $dx}] $width]
                if {$fit eq "" || [lindex $fit 0] != $x + $dx} {
                    set places {}
                    break
                }
                lappend places [list $row_y {*}$fit $cells]
                set row_y [expr {$row_y + $row_height}]
            }
            if {$places ne ""} {
                break
            }
        }
        if {$places eq ""} {
            error "spare: no room for group $group near its site"
        }
        foreach place $places {
            lassign $place row_y cell_x orient cells
            set left $cell_x
            foreach role $cells {
                if {[dict exists $insts $role]} {
                    set inst [dict get $insts $role]
                    $inst setOrient $orient
                    $inst setLocation $cell_x $row_y
                    $inst setPlacementStatus FIRM
                } else {
                    lappend spare_unscanned [list spare_${group}_$role [dict get $masters $role] $cell_x $row_y $orient \
                        $local_clock [dict get $ties tie1] $enable]
                }
                set cell_x [expr {$cell_x + [[dict get $masters $role] getWidth]}]
            }
            dict lappend spans $row_y [list $left $cell_x]
        }
        dict for {role inst} $insts {
            if {![string match flop* $role]} {
                $inst setDoNotTouch 1
            }
        }
        dict for {role net} $ties {
            $net setDoNotTouch 1
        }
        incr inserted
    }
    puts "spare: $inserted groups inserted, [llength $spare_unscanned] local flops left for after the chains"
    return $inserted
}

# The local flops that spare_insert left out, on branches that have no scan chain: in their kept
# places, with SI tied low as well as D, and on no chain.
proc spare_insert_unscanned {} {
    global spare_unscanned
    set block [ord::get_db_block]
    foreach flop $spare_unscanned {
        lassign $flop name master x y orient clock low enable
        set inst [odb::dbInst_create $block $master $name]
        $low setDoNotTouch 0
        [$inst findITerm D] connect $low
        [$inst findITerm SI] connect $low
        $low setDoNotTouch 1
        [$inst findITerm SE] connect $enable
        [$inst findITerm CLK] connect $clock
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
    }
    puts "spare: [llength $spare_unscanned] local flops inserted off the chains"
    return [llength $spare_unscanned]
}
