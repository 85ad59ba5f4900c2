# Outline, gcell grid, M6 rules, vias, macros and guides of a saved layout, for scripts/layer_use.py (DB in, OUT prefix)

source flow/lib/kit.tcl
source flow/lib/flow.tcl

flow_read_views
read_db $::env(DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set out $::env(OUT)
file mkdir [file dirname $out]

proc box_line {tag box} {
    format "%s %d %d %d %d" $tag [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set file [open $out.db.txt w]
puts $file "dbu [$block getDbUnitsPerMicron]"
puts $file [box_line die [$block getDieArea]]
puts $file [box_line core [$block getCoreArea]]

# Gcell grid
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    error "layer_use: $::env(DB) holds no gcell grid"
}
puts $file "gcell_x [$grid getGridX]"
puts $file "gcell_y [$grid getGridY]"

# M6 tracks and rules
set m6 [$tech findLayer M6]
set tracks [$block findTrackGrid $m6]
set track_y [$tracks getGridY]
puts $file "m6_tracks [llength $track_y] [lindex $track_y 0] [lindex $track_y end]"
puts $file "m6_rules [$m6 getDirection] [$m6 getWidth] [$m6 getPitch]"

# Spacing from a signal wire to each width of supply shape on M6
set widths {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] eq $m6 && ![$box isVia]} {
                set width [expr {min([$box getDX], [$box getDY])}]
                set length [expr {max([$box getDX], [$box getDY])}]
                dict set widths $width [$m6 getSpacing $width $length]
            }
        }
    }
}
dict for {width spacing} $widths {
    puts $file "m6_supply_spacing $width $spacing"
}

# Vias by name
foreach via [$tech getVias] {
    puts $file "via [$via getName] [[$via getBottomLayer] getName] [[$via getTopLayer] getName]"
}
foreach via [$block getVias] {
    puts $file "via [$via getName] [[$via getBottomLayer] getName] [[$via getTopLayer] getName]"
}

# Macros
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        puts $file [box_line "macro [$inst getName] [[$inst getMaster] getName]" [$inst getBBox]]
    }
}
close $file

write_guides $out.guide
