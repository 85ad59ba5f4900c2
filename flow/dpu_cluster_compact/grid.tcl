# Top power grid on M7 to M9, joined to the partitions' M6 grid and fed from bumps

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps
# M7 carries the partitions and the top's rows, M8 spreads, M9 lies under the bumps. The deck
# allows no M8 or M9 wider than 2 um, so those layers get dense straps instead. On M9 each net has
# a strap every 50/9 um, which puts a VDD strap on every odd multiple of 25 um and a VSS strap on
# every even one, and three straps of the bump's net under each 16 um pad. With each net's straps
# 25 and 50 um apart the static drop read 3.8% at full load, against a bar of 1.6%.
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
# The top's share of the drop is 2.0% at the workload. The compact cluster draws 1.0's current from
# about a fifth fewer bumps, which would take 1.0's M7 straps every 10.8 um to about 2.3% at 1.25
# times full load. M7 straps every 5.4 um double the landings on the partitions' M6 pins.
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid top -layer M8 -width 1.6 -pitch 5.4 -offset 5.45
set strap_pitch [expr {50.0 / 9}]
add_pdn_stripe -grid top -layer M9 -width 1.6 -pitch $strap_pitch \
    -offset [expr {25.0 - 4 * $strap_pitch - [microns $core_margin]}]
add_pdn_connect -grid top -layers {M1 M2}
# pdngen's default V6 and V8 cuts stand closer than the deck allows, so they get wider pitches. The
# top's rows draw a few milliamps in all, so each stack down to a rail is one cut wide: a stack of
# the strap's full width put 0.49 um patches on M3 and M5, which took nearly every vertical track of
# its gcell where the bit slices' wires cross the central channel.
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078 -max_columns 1
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions
# Each partition's grid ends in M6 pins, and the top's M7 straps land on them.
define_pdn_grid -name partitions -macro -cells dpu -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen

# Supply of the central channel
# Each via stack from an M7 strap down to a rail takes the link's horizontal tracks of M2, M4 and M6
# around the rail, and stacks on every rail under every strap left stripes of overflow across the
# column logic. The channel's cells draw about 3 mA in all, some 70 uA a rail over the die's width,
# and a rail of M1 and M2 has about 28 ohm/um, so a rail fed every 32.4 um drops about 0.3 mV between
# two feeds. Each net has an M7 strap every 5.4 um here, twice 1.0's, and the compact partitions'
# pins stand 0.38 um apart, so the bit slices' wires that cross the channel need the vertical tracks
# that a stack's M3 and M5 patches take. Over the partitions' spans each strap therefore feeds every
# sixth rail, staggered from one strap to the next (strap k feeds the rails r with k + r a multiple
# of 6), so every rail is fed from every sixth strap of its net, 32.4 um apart as in 1.0. Over the
# west strip, the column channels and the east margin every strap feeds every rail.
set south_top 0
set north_bottom [[$block getDieArea] yMax]
set partition_spans {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
        set south_top [expr {max($south_top, [$box yMax])}]
    } else {
        set north_bottom [expr {min($north_bottom, [$box yMin])}]
    }
    lappend partition_spans [list [$box xMin] [$box xMax]]
}
set core_bottom [[$block getCoreArea] yMin]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Each net's M7 straps, numbered from the west
foreach net_name {VDD VSS} {
    set centers {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M7"} {
                lappend centers [list [$wire xMin] [$wire xMax]]
            }
        }
    }
    dict set straps $net_name [lsort -unique -integer -index 0 $centers]
}

# A stack is its vias from M2 up and the metal patches that pdngen puts between them on M3 to M6,
# where the top's grid has no straps of its own.
set stack_layers {M2 M3 M4 M5 M6}
set patch_layers {M3 M4 M5 M6}
set removed 0
set kept 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                set via [$wire getBlockVia]
                if {$via eq "NULL"} {
                    set via [$wire getTechVia]
                }
                if {[[$via getBottomLayer] getName] ni $stack_layers} continue
            } elseif {[[$wire getTechLayer] getName] ni $patch_layers} {
                continue
            }
            set y [$wire yCenter]
            if {$y <= $south_top || $y >= $north_bottom} continue
            set x [$wire xCenter]
            set over_partition 0
            foreach span $partition_spans {
                if {$x > [lindex $span 0] && $x < [lindex $span 1]} {
                    set over_partition 1
                }
            }
            set keep 1
            if {$over_partition} {
                set index [lsearch -exact [lmap strap [dict get $straps $net_name] {
                    expr {$x >= [lindex $strap 0] && $x <= [lindex $strap 1]}
                }] 1]
                if {$index < 0} {
                    error "grid: a stack at x [expr {$x / 1000.0}] um lies on no M7 strap of $net_name"
                }
                set rail [expr {round(double($y - $core_bottom) / $row_height)}]
                set keep [expr {($index + $rail) % 6 == 0}]
            }
            if {$keep} {
                incr kept
            } else {
                odb::dbSBox_destroy $wire
                incr removed
            }
        }
    }
}
puts "grid: central channel keeps $kept stack shapes and takes out $removed"

# Bumps
# One bump per net every 50 um, VDD on odd and VSS on even multiples of 25 um. Sign-off feeds each
# net at points along every M9 strap of that net that lies wholly under the bump's 16 um pad.
set pitch 50000
set pad 8000
set die [$block getDieArea]
set bumps [open $::env(OUT)/bumps.csv w]
set sources [open $::env(OUT)/power_sources.toml w]
puts $bumps "net,x_um,y_um"
foreach net_name {VDD VSS} first {25000 50000} {
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
                lappend straps $wire
            }
        }
    }
    set points {}
    for {set x $first} {$x + $pad <= [$die xMax]} {incr x $pitch} {
        for {set y $first} {$y + $pad <= [$die yMax]} {incr y $pitch} {
            set under {}
            foreach wire $straps {
                if {[$wire xMin] >= $x - $pad && [$wire xMax] <= $x + $pad && [$wire yMin] <= $y - $pad
                    && [$wire yMax] >= $y + $pad} {
                    lappend under [expr {([$wire xMin] + [$wire xMax]) / 2}]
                }
            }
            if {![llength $under]} continue
            puts $bumps "$net_name,[microns $x],[microns $y]"
            foreach center $under {
                for {set step -$pad} {$step <= $pad} {incr step 4000} {
                    lappend points "\[\"M9\", [microns $center], [microns [expr {$y + $step}]]\]"
                }
            }
        }
    }
    puts $sources "sources.$net_name = \[[join $points {, }]\]"
}
close $bumps
close $sources
