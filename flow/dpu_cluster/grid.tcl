# Top power grid on M7 to M9, joined to the partitions' M6 grid and fed from bumps

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps
# M7 carries the partitions and the top's rows, M8 spreads, M9 lies under the bumps: each
# net's M9 straps are 50 um apart and the two nets alternate every 25 um.
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M8 -width 1.6 -pitch 25.0 -offset 5.45
add_pdn_stripe -grid top -layer M9 -width 1.6 -pitch 50.0 -offset [expr {25.0 - [microns $core_margin]}]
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
# One bump per net every 50 um, VDD on odd and VSS on even multiples of 25 um, each on an M9
# strap of its net. Sign-off feeds each net at points along the strap under a 16 um pad.
set pitch 50000
set die [$block getDieArea]
set bumps [open $::env(OUT)/bumps.csv w]
set sources [open $::env(OUT)/power_sources.toml w]
puts $bumps "net,x_um,y_um"
foreach net_name {VDD VSS} first {25000 50000} {
    set points {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
            set x [expr {([$wire xMin] + [$wire xMax]) / 2}]
            for {set y $first} {$y + 8000 <= [$die yMax]} {incr y $pitch} {
                if {$y < [$wire yMin] || $y > [$wire yMax]} continue
                puts $bumps "$net_name,[microns $x],[microns $y]"
                for {set step -8000} {$step <= 8000} {incr step 4000} {
                    lappend points "\[\"M9\", [microns $x], [microns [expr {$y + $step}]]\]"
                }
            }
        }
    }
    puts $sources "sources.$net_name = \[[join $points {, }]\]"
}
close $bumps
close $sources
