dpu_cluster: scan, clock trees and routing on the final partition views
========================================================================

The top now reads the signed-off partition's own views: its abstract
(``build/dpu/dpu.lef``, 180.954 by 181.17 um), its timing views at the slow,
typical and fast corners, written from the routed and extracted layout, and its
GDS for the merge. Synthesis, floorplan and placement were run again on them,
and the flow was taken on through scan, the clock trees, routing to M7 and the
final database (``make final-dpu_cluster``). Every figure here comes from the
flow's own timing on extracted wires (``6_final``) unless marked otherwise.
Sign-off's figures are in *dpu_cluster: sign-off*.

Scan segments
-------------

The floorplan stage swaps 2,355 of the top's flops for SDFHx1. Eight keep
their masters: the two reset distribution registers of ``u_reset`` and the
TAP's three status synchronizers. The 120 flops with an asynchronous clear
(TAP and reset synchronizers) have no scan twin and stay out as well.

After global placement the flops are cut into 16 segments, ordered by clock
branch and then by place in 10 um stripes. Each segment starts at its
``scan_in`` pin and ends in a lockup latch on the clock of its last flop, which
drives the same-numbered chain input of DPU 0. A lockup latch also follows every
change of branch inside a segment.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Top segments
     - 147 to 148 flops
   * - Lockup latches in the top
     - 21 (16 segment ends, 5 branch changes)
   * - DPU chains (each of the eight partitions)
     - 213 to 214 flops
   * - Cluster chains (segment plus eight DPU chains)
     - 1,851 to 1,860 flops, 0.5% apart

Clock trees
-----------

Each partition's root gate is placed in the channel under (south row: over)
the partition's ``clk`` pin, two rows from its edge, and fixed before the tree
is built. The ``clk`` port sits at the channel's west mouth, so the tree
builder runs the trunk east along the central channel: its first four levels
stand at y = 195 to 197 um, from x = 21 um to x = 375 um. The builder counts
the partitions' insertion delay from the ``max_clock_tree_path`` arcs of their
timing views (240 to 286 ps at the slow corner, 152 to 164 ps at the fast one)
and balances the top's flops against it.

.. list-table:: Clock arrival after extraction (ps)
   :header-rows: 1

   * - Corner
     - Clock
     - Top registers
     - Mean
     - Skew
     - Partition clock pins
   * - slow
     - clk
     - 558.9 to 605.0
     - 584.1
     - 46.1
     - 304.2 to 369.2
   * - slow
     - ring_clk
     - 508.2 to 525.7
     - 524.7
     - 17.5
     - 304.2 to 369.2
   * - fast
     - clk
     - 350.1 to 375.6
     - 365.2
     - 25.5
     - 197.7 to 236.7
   * - fast
     - ring_clk
     - 326.6 to 337.7
     - 335.7
     - 11.1
     - 197.7 to 236.7

Adding the views' own insertion delay to the pin arrivals puts the partitions'
registers at about 545 to 615 ps at the slow corner, which brackets the top's
clk registers (584 ps on average). The tck tree has 122 sinks at 121.9 to
128.6 ps (tree builder's figure). The worst clock slew is 57.9 ps at a register
and 98.4 ps at a tree buffer input, at the slow corner. The clk skew over the
top's registers moved between 28.4 and 53.8 ps over the five builds of this
record, with the same tree settings.

Routing
-------

Global routing of the repaired tree overflowed 869 tracks on 826 gcell edges
(about 0.1% of the demand), on M2, M4 and M6 along the central channel, where
the tightest gcell reads 101% of capacity. The detailed router cleared
it: it ended with 0 markers, and the final check on the filled layout also
found none. The antenna check found nothing, as expected with the kit's LEF.
Global routing of the placement alone (``make groute-dpu_cluster``, before the
trees and repair) fills the channel to 61.4% at worst and 46.0% on average.

.. list-table:: Timing by mode and corner (ps)
   :header-rows: 1

   * - Scene
     - Setup WNS
     - Hold WNS
   * - func, capture, bist slow
     - +113.3
     - +46.2
   * - func, capture, bist fast
     - +348.7
     - +18.7
   * - shift slow
     - +285.5
     - +46.2
   * - shift fast
     - +547.5
     - +18.7

TNS is 0 in every scene.

.. list-table:: Stages
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Cells added
   * - Placement (func, slow and fast, ideal clocks)
     - +136.3
     - +19.7
     -
   * - Clock trees and repair, every mode
     - +73.9
     - +20.1
     - 943 hold buffers
   * - Global route and repair, every mode
     - +108.6
     - +20.1
     - 403 repair buffers, 525 hold buffers
   * - Final, extracted
     - +113.3
     - +18.7
     -

The final layout holds 16,200 cells of the top besides taps and fill, of which
1,468 are hold buffers and 2,355 scan flops. In the build before this one, with
the intermediate grid below, hold at the fast corner came out at +10.0 ps after
extraction against the 20 ps margin of the repair, with 901 hold buffers; the
number of hold buffers moves by half between builds that differ only in the
grid. The top's own cells cover about
2,200 um2 beside the partitions' 262,267 um2.

Chain hops and the netlist
--------------------------

The second whole sign-off run could not read the final netlist: the chain hop
buffers in the die margins moved each partition's loads and ports onto a new
net named like the far buffer (``chain_hop_55_load``), and a net and an
instance may not share a name in Verilog. Once that was renamed, the structure
check found 16 loops and 16 ``scan_out`` nets with two drivers. The hop from
DPU 4 had moved the ``scan_out`` ports onto the new net, which left the port's
name on the inner net from the partition's pin, so the netlist read back joined
the two. The floorplan now moves the partition's source pin onto a new net and
leaves the loads and ports where they were, and structure passes.

Power grid
----------

The fourth whole sign-off run read a static drop of 3.76% on VDD and 3.76% on VSS
at full load, against the top's bar of 1.6%::

    fail drop/VDD: 3.7621 % (at most 1.6), 26.3 mV at g_dpu[2].u_dpu (502.605, 284.397)
    fail drop/VSS: 3.7564 % (at most 1.6), 26.3 mV at g_dpu[4].u_dpu (120.717, 93.447)

The drop was spread over whole partitions (standard cells beside DPU 2 read
3.3%), and the largest currents ran in M9 and M8 next to the bumps, so the
straps between the bumps and the partitions' M6 pins were too sparse: each net
had an M8 strap every 25 um and an M9 strap every 50 um, 1.6 um wide, and each
bump fed one M9 strap. The deck allows no M8 or M9 wider than 2 um, so both
layers now carry dense straps, while the bumps stay on the 50 um grid.

The M9 pitch of 50/9 um puts three straps of the bump's net under each 16 um
pad, and sign-off is fed on all three. The flow writes the feed points, and
make copies them into the sign-off configuration's ``[power]`` table
(``flow/lib/power_sources.py``), 3,255 points for 217 bumps.

.. list-table:: Static drop at full load (sign-off's ir check)
   :header-rows: 1

   * - Grid (each net)
     - VDD
     - VSS
   * - M8 every 25 um, M9 every 50 um, 1.6 um wide, one strap under a pad
     - 3.76%
     - 3.76%
   * - M8 and M9 every 10 um, 1.6 um wide, one strap under a pad
     - 2.23%
     - 2.26%
   * - M8 every 5.4 um, M9 every 5.56 um, 1.4 um wide, three straps under a pad
     - 1.69%
     - 1.61%
   * - The same, 1.6 um wide (final layout)
     - 1.60%
     - 1.50%

The second row is the fifth whole run's, the third a trial build of the same
flow with an ir-only run, and the last the sixth whole run's, which passes with
no margin on VDD.

GDS of the south row
--------------------

The GDS is streamed from the final DEF with the kit's cells and the partition's
own GDS. The third whole sign-off run failed LVS on the four south partitions::

    fail gds/cells: 8 cells differ between the GDS and the database: g_dpu[4].u_dpu (dpu)
    is not at its place in the GDS, ... only the GDS has a dpu at 221.184 2.970 um and 3 more

The DEF reader had mirrored each partition placed FS about its origin without
lifting it by its height, so the south row lay from y = -178.2 um to 2.97 um,
below the die. Standard cells placed FS were streamed correctly. A second step
now places every partition instance anew from the DEF, with its outline's
lower left corner on the DEF's point (``m0`` at 30.24, 184.14 um for DPU 4).

Not checked here
----------------

The tree's trunk is the tree builder's, not a hand-placed one, and the trunk
position is read from the placed buffers. Insertion delays at the partitions
are the views' arcs, not flat timing through both levels. No scan shift
simulation was run on this netlist.
