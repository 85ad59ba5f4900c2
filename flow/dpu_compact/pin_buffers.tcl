# DRAM input buffers: each DRAM input must drive one cell within max_distance um of its pin

proc pin_buffers_check {pattern max_distance} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set checked 0
    set far 0
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]] || [$bterm getIoType] ne "INPUT"} {
            continue
        }
        incr checked
        set pin [$bterm getBBox]
        set loads [[$bterm getNet] getITerms]
        set distance -1
        if {[llength $loads] == 1} {
            set cell [[[lindex $loads 0] getInst] getBBox]
            set dx [expr {max(0, max([$cell xMin] - [$pin xMax], [$pin xMin] - [$cell xMax]))}]
            set dy [expr {max(0, max([$cell yMin] - [$pin yMax], [$pin yMin] - [$cell yMax]))}]
            set distance [expr {($dx + $dy) / double($dbu)}]
        }
        if {$distance < 0 || $distance > $max_distance} {
            incr far
            puts "pin_buffers: [$bterm getName] has [llength $loads] loads, nearest edge [format %.1f $distance] um away"
        }
    }
    if {$checked == 0} {
        error "pin_buffers: no input matches $pattern"
    }
    puts "pin_buffers: $checked inputs, $far without a single load within $max_distance um"
    if {$far > 0} {
        error "pin_buffers: $far of $checked inputs have no buffer at their pin"
    }
}
