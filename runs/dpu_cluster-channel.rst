dpu_cluster: central channel at global route
============================================

The central channel is 44 rows (11.88 um) high. Its track grid holds 307 M2,
247 M4 and 186 M6 tracks, 740 east-west tracks in all, and the router keeps
555 of them at its 0.25 adjustment. The plan's budget is about 300 through
wires, so we aimed at 54% of the tracks. The global route step counts, every
10 um along the channel, the routes that cross on M2, M4 and M6 and divides by
the 740 tracks (``reports/groute_channel.rpt``).

First route
-----------

With the partition's own pin placement the channel overflowed::

    central channel 11.88 um high, tracks M2 307, M4 247, M6 186, together 740
    35.2 368 288 183 839 113.4
    335.2 362 281 190 833 112.6
    fill: worst 121.1%, mean 73.8%

At x = 335 um, 376 nets crossed. Nearly all were the column stage's own nets
(repair buffer to gate 256 crossings, gate to gate 180), mostly nets of three
pins whose bounding boxes had a median width of 76 um. The through traffic
that the budget counts was a minority. Two causes stood out. The partition
placed its 128 response pins within 22 um and its request pins over 61 um
elsewhere, so the stage's bit slices could not sit under their pins. And the
stage's enables, each with 130 to 150 loads, draw the slices together.

Pin plan and trials
-------------------

We wrote a south edge pin plan for the partition
(``flow/dpu_cluster/partition_pins.tcl``): request and response bit i side by
side, bits west to east over the whole edge, handshakes, BIST commands, clock
and resets in the middle, ring, scan and status inputs at the west end and
outputs at the east end. The provisional abstract takes this plan. Three
placement trials followed, each judged at global route.

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow (tracks)
     - Channel worst
     - Channel mean
     - WNS at route (ps)
   * - Partition's own pins
     - 30,084
     - 121.1%
     - 73.8%
     - -63
   * - Same, placement density 0.8
     - 27,133
     - 133.4%
     - 72.2%
     - not taken
   * - Same, routability-driven placement
     - 58,354
     - 131.1%
     - 81.6%
     - not taken
   * - Cluster pin plan, ring at the west end and scan at the east end
     - 17,957
     - 107.8%
     - 69.3%
     - -151
   * - Same, each column cut into eight fenced slices by the pins its cells reach
     - 78,952
     - 131.2%
     - 85.8%
     - not taken (-300 at placement)
   * - Cluster pin plan with the plan's chain ends, partition 180.8 um
     - 18,471
     - 117.4%
     - 72.0%
     - -134

The pin plan halved the overflow. The fenced slices did worse, because every
enable then spans the column and the repair buffers settle far from their
loads, so they were dropped. Denser or routability-driven placement did not
help. The last row is the current state: 32 of 76 cuts are above 80% and 9
above 100%, and the router reports 0.9% of the die above capacity, all in the
channel::

    tightest area (386.5, 194.9) (388.7, 197.2) um at 124% of the detailed router's capacity, 0.9% of the die above 100%

Open
----

The channel did not meet the plan's bar of 80% with no overflow. The demand
that broke it was the column stages' own logic, which the budget did not count:
11,246 logic cells and 3,402 repair buffers stood in the channel's rows, about
3,700 a column.

Later runs took this up on the RTL's side and in placement: single-entry stages
without reset on their data, per-slice enables, the stage registers placed
under their bits' pins, a reset register per column, the link leaving every
stage from registers, an order FIFO of 8, padded column logic, the south row's
chain hops moved to the die margins, the west stage placed beside its pins and
the host port buffers kept in the west strip. They are recorded in
*dpu_cluster: lean column stages, bit slices and a reset register per column*,
*dpu_cluster: the host link leaves the west strip from registers*,
*dpu_cluster: the middle of each column and the grid's rail taps*,
*dpu_cluster: chain hops in the die margins* and *dpu_cluster: the west stage
beside its pins, and the port buffers*. The channel report now counts each net
once for every layer it crosses on, since a net's guides overlap at its pins
and vias.

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow (tracks)
     - Worst, mean (guides)
     - Worst, mean (nets)
   * - Handed-over RTL, synthesized and laid out again
     - 2,728
     - 97.4%, 61.4%
     - 72.2%, 51.1%
   * - Current
     - 17
     - 70.9%, 50.5%
     - 55.0%, 43.6%

The channel is under 80% full by either count. The route still runs 17 tracks
over the router's adjusted capacity, all with free tracks, where a rail tap's
via stack falls inside one gcell in columns 0 and 2.

Not checked: detailed routing, and any figure on the partition's final layout.
