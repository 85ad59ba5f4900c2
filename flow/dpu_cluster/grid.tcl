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
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M8 -width 1.6 -pitch 5.4 -offset 5.45
set strap_pitch [expr {50.0 / 9}]
add_pdn_stripe -grid top -layer M9 -width 1.6 -pitch $strap_pitch \
    -offset [expr {25.0 - 4 * $strap_pitch - [microns $core_margin]}]
add_pdn_connect -grid top -layers {M1 M2}
# pdngen's default V6 and V8 cuts stand closer than the deck allows, so they get wider pitches
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions
# Each partition's grid ends in M6 pins, and the top's M7 straps land on them.
define_pdn_grid -name partitions -macro -cells dpu -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen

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
