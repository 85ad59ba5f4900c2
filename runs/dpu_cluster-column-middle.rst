dpu_cluster: the middle of each column and the grid's rail taps
================================================================

Cause
-----

With the link leaving every stage from registers, the overflow gathered in a
stripe two gcells wide that spans the whole height of the channel, one in each
of columns 0, 1 and 2, at about 82 um from the column's west edge::

    tightest area (110.6, 188.1) (112.9, 190.4) um at 98% of the detailed router's capacity
    comment: capacity:16 usage:17 congestion:1     bbox = (305.5200, 188.6700) - (306.0900, 189.2400)

Two things meet there. The handshake, BIST and clock pins of the partition sit
at that end of the pin plan's middle group, so each column's control logic
(order FIFO, taken flags, idle control, BIST delay, about 500 cells) gathers
there. And a VDD strap on M7 drops a via stack to the rails of every other row,
whose M4 and M6 pads fall inside one gcell column there and cut its capacity to
16 to 19 tracks, against about 20 nets a gcell row. Along the channel the
strap's stack falls inside one gcell only about every 19 straps, close to the
column pitch, which is why the stripe recurs at the same place in each column.

Counting the nets that cross a cut, by the register or pin they start from
(walking back through buffers), gives the demand that is left.

.. list-table:: Nets across two cuts of column 1, final run
   :header-rows: 1

   * - Source
     - x = 255 um (slices)
     - x = 305 um (middle)
   * - Request link
     - 151
     - 146
   * - Response link
     - 132
     - 128
   * - Ring, scan and status chain hops
     - 54
     - 55
   * - Column logic
     - 33
     - 76
   * - Clocks, resets, test pins, idle, wake
     - 12
     - 17
   * - BIST commands
     - 10
     - 16
   * - Total
     - 392
     - 438

The chain hops count twice the plan's 27 wires: in the south row each hop runs
from the east end of one partition to the west end of the next one west, so
two hops overlap at every cut.

Fixes
-----

* The column's order FIFO holds 8 reads instead of 16. On a pipelined DPU
  stand-in that answers after a fixed time, 8 entries kept reads to the far
  column at one every two cycles with an answer time of four cycles. At eight
  cycles 8 entries gave 0.47 reads a cycle and 16 gave 0.50, and at twelve
  0.38 and 0.50. The plan's host link section states the rule.
* Every movable cell of a column gets three free sites on each side in
  placement, so the control logic spreads over about twice the width. The
  channel is limited by wires, not area (the column regions are 9% full).

Trials that were dropped
------------------------

* A placement density of 0.3 instead of 0.55 spread the DRAM port buffers along
  the die edges as well, and routed worse (7,916 tracks of overflow, tightest at
  the south edge).
* To find what the stripes cost, a trial removed every via stack from M7 to
  the rails inside the central channel. The route then ran over by 7 tracks.
  Keeping the stacks at every second strap of each net gave 589 tracks, and at
  every fourth 134, because the stripes follow whichever stacks stay. Fewer taps
  also lengthen the rails between them. With M1 and M2 rails in parallel at
  about 28 ohm/um and a column's logic at an assumed 2 mW, the largest drop
  between two taps of a rail is about 0.3 mV at today's 10.8 um, 1.2 mV at
  21.6 um and 5 mV at 43.2 um, against the top's share of 1.6% (11 mV) in
  sign-off. The grid was left as it is.

Results
-------

The channel report now counts each net once for every layer on which it
crosses a cut. The guides of one net overlap wherever it has a pin or changes
layer, so the earlier count took some routes two or three times (at x = 305 um
in the final run, 623 guides against 467 net layers and 413 nets). Both counts
are given.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - Registers
     - WNS place (ps)
     - Hold (ps)
     - Overflow (tracks)
     - Worst, mean (guides)
     - Worst, mean (nets)
     - WNS global route (ps)
   * - Handed-over RTL
     - 14,474
     - 3,985
     - -122.5
     - +2.8
     - 2,728
     - 97.4%, 61.4%
     - 72.2%, 51.1%
     - -32.8
   * - Link from registers
     - 9,055
     - 2,583
     - +45.5
     - +2.5
     - 1,244
     - 92.0%, 56.7%
     - not measured
     - +60.0
   * - Order FIFO of 8
     - 8,612
     - 2,483
     - +43.1
     - +4.3
     - 583
     - 84.2%, 56.6%
     - not measured
     - +54.6
   * - Column logic padded
     - 8,612
     - 2,483
     - +39.9
     - +4.7
     - 451
     - 92.3%, 56.8%
     - 66.4%, 49.1%
     - +36.9
   * - Trial, no rail taps in the channel
     - 8,612
     - 2,483
     - +39.7
     - +4.6
     - 7
     - 80.1%, 54.5%
     - 61.6%, 48.6%
     - +77.8

That route ends with::

    overflow 451 tracks on 451 gcell edges, 116 edges short of tracks
    335 gcell edges over the derated capacity by 335 tracks, every one with free tracks
    tightest area (109.4, 192.7) (111.7, 194.9) um at 98% of the detailed router's capacity, 0.0% of the die above 100%

Placement meets timing at the slow corner with OCV, the worst path being the
``rst_n`` pin through the scan bypass to ``dram7_cmd_valid`` (+39.9 ps), and
the worst path of the clk group +134 ps. A clock tree run on this placement
(``flow/dpu_cluster/clock.tcl``) ends at +1.3 ps setup and +10.1 ps hold.

Open
----

The channel was under 80% full by nets but still ran over the router's
adjusted capacity by 451 tracks. The through wires alone (about 360 a cut)
came close to what the strap gcells hold. Of them, the chain hops were the one
group that need not run along the channel, which the next record takes up
(*dpu_cluster: chain hops in the die margins*). A link of 64-bit beats would
halve the link's wires, but a single-entry stage would then pass a transfer
every three cycles, or need a spare half entry, and it changes the plan.

Not checked: detailed routing, IR drop with the thinned taps, and any figure on
the partition's final layout.
