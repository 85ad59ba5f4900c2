# Picture of a saved layout of the partition, drawn by OpenROAD from its DEF (IMAGE, DEF)

source flow/lib/kit.tcl
foreach lef [kit_lefs] {
    read_lef $lef
}
read_def $::env(DEF)

# Cells, macros and signal wires up to M4. The buses on M5 and M6 run over the banks and would hide
# them. No supply wires, tracks, fill or taps.
save_image -resolution 0.4 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Layers/M5 false} \
    -display_option {Layers/M6 false} \
    -display_option {Tracks/Pref false} \
    -display_option {{Tracks/Non Pref} false} \
    -display_option {{Instances/Physical/*} false} \
    $::env(IMAGE)
