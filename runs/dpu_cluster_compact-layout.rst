Compact cluster: layout
=======================

The compact top places the compact partition (136.836 x 181.170 um) eight
times on a die of 608.472 x 380.16 um, 231,317 um2 against the goal of
254,000 um2. The flow is the grade's, with 1.25 ns clocks: the west strip,
the channel stages in bit slices under their partitions' pins, the chain hops
of the south row through the die margins, the grid on M7 to M9 with the M7
straps every 5.4 um, and bumps on a 50 um pitch. The floorplan check passed on
the first floorplan:

.. code-block:: text

    PASS die area: 608.472 x 380.160 um = 231317 um2, goal at most 254000 um2 (signoff/dpu_cluster_compact.limits.toml)
    PASS channels: columns 9.612 9.612 9.612 9.612 9.612 9.612 um, rows 11.880 um (at most 12.0 um)
    PASS supply bumps: 84 VDD and 84 VSS bumps in build/dpu_cluster_compact/bumps.csv; 0 of 168 tiles of 50 um lack a bump of a net

The channel at global route
---------------------------

The first layout routed in detail with no marker, but its global routes left
gcell edges in the central channel over the router's adjusted capacity, each
by one or two tracks, all in columns 0 and 1. The router ends its passes once
every such edge still has free tracks (``GRT-9010``), so more passes
(``-congestion_iterations 100``, tried on the clocked database) left 2 of 4.
The channel's fill at the route stage's global route stayed at 59% at worst,
as in 1.0 (59.5%) and the grade (60.9%), well under the 80% bar: the edges
were local.

.. list-table:: The route stage's global routes
   :header-rows: 1

   * - Run
     - Change
     - Edges over, first route
     - Edges over, after repair
     - Worst channel fill
   * - 1
     - the grade's settings: 0.25 on M2 to M7, stacks on every third rail
       under each strap, each stack the strap's width
     - 12
     - 12
     - 58.8%
   * - 2
     - run 1 with the column cells padded again (5 sites, 8 in column 0) in
       the clock and route stages
     - 17
     - 16
     - not read
   * - 3
     - run 1 with M6 and M7 at 0.10
     - 4
     - 3
     - 58.9%
   * - 4
     - run 3 with stacks on every sixth rail
     - 3
     - 2
     - not read
   * - 5
     - run 4 with stacks one cut wide
     - 4
     - 3
     - not read
   * - 6
     - run 5 with placement blockages at the channel junctions
     - 0
     - 0
     - 59.2%

Runs 4 to 6 ran the whole flow in a scratch folder with the scripts that the
table describes; run 6's are the committed ones.

The placer's padding of the column logic (run 1's settings) lives only in the
placement stage's session, so the clock and route stages legalize repair and
hold buffers with none. Padding every channel cell again in those stages
(run 2) spread the cells into the channel's middle rows, where the through
wires run, and the count rose to 17. It was taken out.

M6 and M7 carry no cell pins, and in the channel only the through wires and
the grid's stacks, so run 3 reserves 10% of their tracks, as the partition does
over its macros. That left four edges. Two of them were vertical, in gcells
where a kept grid stack stood: the stack's patches on M3 and M5, 0.49 um long,
and the M7 strap left one vertical track where the bit slices' wires cross the
channel at 0.38 um apart. With the grade's M7 straps every 5.4 um each rail
was fed every 16.2 um; feeding every sixth rail (run 4) puts each feed 32.4 um
apart, as in 1.0, and a stack one cut wide (run 5) takes two or three tracks
in place of ten. The vertical edges were gone, and what was left lay at one
spot, the junction of the central channel with the column channel between
DPU 0 and DPU 1 (x = 176.1 um, y = 194.4 to 195.5 um):

.. code-block:: text

    violation type: Horizontal congestion
    	comment: capacity:17 usage:19 congestion:2
    	bbox = (176.1300, 194.3700) - (176.7000, 194.9400) on Layer -

The nets there were the north row's hop from DPU 0 to DPU 1, seven clock
nets of the trunk and its branches, and repair buffers. Repair and the
legalizer had put buffers and a lockup latch in the junction, whose pins took
its M2 tracks. Run 6 gives each of the three junctions placement blockages on
both sides of its column of taps (the taps must stand, and a blockage over
them fails the placement check). Both global routes of the route stage then
ended with no edge over capacity, and the tightest area was at 100% of what
the detailed router can fill. Run 6 routed in detail with no marker, and its
final stage read +93.8 ps of setup and +18.3 ps of hold in func, against
+100.9 ps and +13.7 ps for run 3, in the flow's own extraction.

Run 7: on the partition with its DRAM input buffers at the pins
----------------------------------------------------------------

Holding the partition's DRAM input buffers at their pins (*Compact cluster:
flat timing against the top's run, port by port*) changed the partition's
views, so the top was laid out again with run 6's scripts unchanged. Its
global routes again ended with no edge over capacity (after four extra
passes one edge was one track over, after the fifth none), the worst channel fill
after repair was 60.8% (column at x = 95.2 um), and the final stage read
+126.3 ps of setup and +17.6 ps of hold in func in the flow's own extraction.
Its layout and congestion pictures are the committed ones.

Not checked
-----------

Runs 2, 4 and 5 were judged at global route; their detailed routes were not
read. The fill of runs 2, 4 and 5 was not read. The sign-off figures of the
chosen layout are in *Sign-off of release 1.3*.
