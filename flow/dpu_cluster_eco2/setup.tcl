# Cluster top after ECO 2: the compact outline's settings, with the kit's delay cells free for hold repair

source flow/dpu_cluster_compact/setup.tcl

# Hold repair
# The first ECO 2 layout's tree left the spare flops and the west column's registers up to 150 ps
# after the rest, and hold repair on the scan hops into them brought the hold buffers to 12% of the
# top's cell area. At the fast corner a delay cell gives about twice the hold delay of a buffer for
# its area (HB4xp67 34 ps in 0.102 um2, BUFx2 13 ps in 0.073 um2). The kit's dont-use list bars them
# with every other xp67 cell, so the RVT delay cells are freed here.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
