dpu_cluster: top segments at the chain end, and the channel after routing
=========================================================================

The first whole sign-off of the top failed rtl and equiv on 16 partition
inputs, ``g_dpu[0].u_dpu/scan_in[0..15]``, which the top's scan segments
drove. We moved each segment to the other end of its chain. Chain ``k`` now runs
from ``scan_in[k]`` through DPU 0, 1, 2, 3, 7, 6, 5 and 4, then through the
top's segment, to ``scan_out[k]``. Every partition input is then wired as in
the RTL, and only the ``scan_out`` ports, which are listed as inserted, differ
from it. All runs here use the signed-off partition's views and
``make final-dpu_cluster``.

Segment wiring
--------------

The port's driver (the far chain hop buffer of DPU 4) moves to a new net,
which feeds a lockup latch on the first flop's clock (``scan_lockup_k_start``).
The segment's last flop drives the port through a buffer of its own
(``scan_k_out_buffer``). The partition's chains already end in a lockup latch,
so the hop into the top keeps half a cycle of hold margin in shift. The
ring_clk flops (145, fewer than a segment) now go first in the order, so every
segment ends on clk's tree like the port that the tester strobes.

The first build bounded the hop from DPU 4 into a segment at 1,250 ps outside
shift, as the hops between partitions are. It failed at placement::

    Startpoint: g_dpu[4].u_dpu (falling edge-triggered flip-flop clocked by clk)
    Endpoint: scan_lockup_15_start (positive level-sensitive latch clocked by clk)
                                    1261.93   data arrival time
                                     -11.93   slack (VIOLATED)

The hop runs from DPU 4's east end through the margin to the segment's first
flop, which can lie anywhere in the top. Its latch reaches only SI pins, so with
``scan_en`` at 0 the path changes nothing, and the equivalence check with
``scan_en`` held at 0 proves that netlist equal to the RTL. The bound is now
10 ns, as for the ``scan_in`` ports, and shift mode times the hop at 10 ns.

A run of rtl, equiv, structure and crossings alone
(``--only rtl,equiv,structure,crossings``) then passed rtl and equiv, and asked
for two crossing entries: the ``scan_in`` ports into DPU 0, and a ring_clk flop
that ended segment 15 into ``scan_out[15]``. The first is listed, and the
second went away with the ring_clk flops first. The same run on the final
layout passed all four checks.

Chains on the final netlists (``make scan-shift-dpu_cluster``, the simulator
on ``build/dpu/6_final.v`` in every DPU under ``build/dpu_cluster/6_final.v``)::

    SCAN chain 15 top segment 148 flops, 214 flops a DPU, DPU 0 1 2 3 7 6 5 4 end at edges 214 428 642 856 1070 1284 1498 1712
    SCAN total 29675 shortest 1851 longest 1860 expected_total 29675
    SCAN PASS after 5244 shift cycles

Central channel
---------------

The route stage now writes the channel's fill on its last global route
(``reports/route_channel.rpt``) and the congestion picture
``runs/dpu_cluster-congestion.png``, which draws every gcell that the route
left over the router's capacity.

.. list-table:: Last global route of the top (after the trees and repair)
   :header-rows: 1

   * - Build
     - Over the router's capacity
     - Edges short of tracks
     - Channel worst / mean
   * - Previous record (segments ahead of DPU 0)
     - 869 tracks on 826 gcell edges
     - 0
     - not measured
   * - Top M7 straps every 5.4 um, for IR margin
     - 1,852 tracks on 1,359 gcell edges
     - 2
     - not taken
   * - Placement without the annealing step
     - 1,104 tracks
     - 1 (133% at the north die margin)
     - not taken
   * - Final layout
     - 513 tracks on 507 gcell edges
     - 0
     - 63.1% / 46.7%

The picture shows the over-full gcells as vertical stripes across the channel,
about 5 um apart, mostly under column 0 and at the middles of columns 1 and 2.
The stripes stand where the grid's M7 straps cross the channel. Each strap is
joined to every row's M2 rail by a via stack through M3 to M6, and those stacks
cut the east-west capacity of M4 and M6 over the whole channel height. The trial
with twice the M7 straps doubled the overflow, which confirms it, and that
change was taken back. Without the annealing step of placement the DRAM ports'
buffers crowded the north margin, so the step stays. The router reports
that every over-full edge still has free tracks, and the
detailed router ends with no marker.

The channel's fill by tracks, 63.1% at worst, is under the plan's 80%, but the
global route is not free of overflow, so the review item on the channel stays
open. A grid that joins the channel's rows to fewer M7 straps is the fix we
would try next.

DRC of the previous GDS
-----------------------

A drc run alone (``--only drc -j 6``) on the previous layout's GDS passed in
2,892 s, over 617 of the die's 3,081 windows. Its window reports hold markers of
rules such as GCUT.AUX.1, ACTIVE.AUX.1, M4.W.5 and M2.A.1 at the windows'
clipped edges, as the partition's own passing run does. A check of the whole
previous GDS found no gate cut without a gate and no active area outside the
select layers.

Timing
------

.. list-table:: Final layout, the flow's extraction (ps)
   :header-rows: 1

   * - Scene
     - Setup WNS
     - Hold WNS
   * - func, capture, bist slow
     - +90.8
     - +53.1
   * - func, capture, bist fast
     - +336.2
     - +17.8
   * - shift slow and fast
     - 0.0 at the segments' start latches, which borrow time
     - +53.1 / +17.8

The top holds 15,627 cells besides taps and fill, 1,013 of them hold buffers,
and 2,355 scan flops with 21 lockup latches.
