dpu_cluster: the west stage beside its pins, and the port buffers
==================================================================

Cause
-----

Three things left wires in the channel that did not belong there.

* The west stage's registers gathered at the mouth of the channel, far from
  many of their pins, and repair put some of the buffers of ``host_rsp_data``
  100 um east in the channel, so those wires went out and back::

      host_rsp_data[119]: max_length6218/Y(116.5,184.4) port(0.0,183.04)
      net5523: load_slew5523/Y(37.0,184.9) max_length6218/A(116.5,184.4)

  The port buffers started unplaced, so global placement put them in the
  middle of the die, and its timing-driven repair buffered the long wires that
  this seemed to give, over the partitions (``rebuffer5002`` at 203.5, 67.3
  um). Legalization then dropped those buffers into the channel.
* A gate that reads ``ring_wake`` from the ring master and column 3's local
  reset joined the west strip, because the reset multiplexer in front of it had
  no group yet when it was judged. Column 3's reset then ran to the west strip
  and back (-28.2 ps).
* The ``rst_n`` pin's path through the columns' scan bypass to the DRAM outputs
  moved between -51 and +40 ps from run to run. It is no path in func mode, but
  synthesis builds the bypass glitch-free, as a gate with a consensus term in
  which ``rst_n`` still reaches the output, so case analysis cannot remove it.

Fix
---

* The west stage's input and response registers are placed along the west
  edge beside their own pins, like the columns' bit slices, and held through
  global placement.
* Each host port buffer joins the group of the cells that it serves, so it
  starts and stays in the west strip. The DRAM ports' buffers stay free.
* An unnamed gate is first judged only once all its neighbours on one side
  have a group, and nets that already reach two groups (resets, test pins,
  the synchronized reset) are passed over as evidence.
* In func and bist mode the constraints cut the ``rst_n`` pin's paths through
  the partitions' ``rst_n`` pins, with the reason above written beside the
  command. Capture and shift mode still time them. With the cut, synthesis
  reports the bypass as a place where a change of ``scan_mode`` may pulse a
  partition's reset (16 times). ``scan_mode`` is held for the whole
  test, so only entering or leaving test mode could see such a pulse.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - WNS place (ps)
     - Hold (ps)
     - Overflow (tracks)
     - Worst, mean (guides)
     - Worst, mean (nets)
     - Host port cells in the channel
     - WNS global route (ps)
   * - All hops in the south margin, before these fixes
     - -50.5
     - +5.3
     - 40
     - 70.7%, 50.8%
     - 57.4%, 43.9%
     - 14
     - +90.6
   * - West stage beside its pins, bypass cut
     - +93.6
     - -1.1
     - 25
     - 79.2%, 50.3%
     - 57.3%, 43.6%
     - 4
     - +112.0
   * - Gates judged on complete neighbours
     - +69.6
     - -1.1
     - 33
     - 75.7%, 50.3%
     - 55.7%, 43.6%
     - 8
     - +55.9
   * - Port buffers in their cells' group (current)
     - +160.5
     - +10.6
     - 17
     - 70.9%, 50.5%
     - 55.0%, 43.6%
     - 0
     - +145.6
   * - Same without the column padding, as a check
     - +113.5
     - +10.5
     - 37
     - not measured
     - 59.5%, 43.9%
     - not measured
     - not measured

The last three rows also carry the previous record's repaired hop wires and
alternating margins. The overflow of the middle rows moved between the
channel's stripes and the south margin under partition 4 as the placement
changed. The padding still pays and stays. The current route ends with::

    overflow 17 tracks on 17 gcell edges, 0 edges short of tracks
    tightest area (110.6, 192.7) (112.9, 194.9) um at 89% of the detailed router's capacity, 0.0% of the die above 100%

All 17 tracks lie in the channel, 9 in column 0 (one at the mouth, the rest at
x = 106 to 112 um) and 8 in column 2 (x = 424 to 435 and 533 um), nearly all
where a rail tap's via stack falls inside one gcell. The worst paths
at placement are the partition reset paths of column 3 (+160.5 ps into
``dram7_cmd_valid``). A clock tree run on this placement ends at +22.0 ps setup
and +11.2 ps hold.

.. list-table:: Nets across two cuts of column 1, current run
   :header-rows: 1

   * - Source
     - x = 255 um
     - x = 305 um
   * - Request link
     - 148
     - 146
   * - Response link
     - 128
     - 128
   * - Column logic
     - 35
     - 40
   * - BIST commands
     - 13
     - 20
   * - Clocks, resets, test pins, idle, wake
     - 15
     - 18
   * - Chain hops (status chain)
     - 2
     - 2
   * - Total
     - 341
     - 354

An early sign-off run (``signoff run --early`` on the placed DEF) fails the
same constraint items as on the handed-over design laid out again: port
entries that the top's limits do not give (driver, load, TAP and shift-mode
delays), and the clk to ``ring_clk`` crossings into the partitions' scan inputs,
which a false path leaves unbounded outside shift mode. Exceptions pass.

Not checked: detailed routing, shift mode timing, and any figure on the
partition's final layout.
