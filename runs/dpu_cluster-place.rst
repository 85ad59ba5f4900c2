dpu_cluster: placement among the eight partitions
=================================================

The top's own cells were placed around eight provisional partition abstracts
(LEF and timing views written from the partition's saved placement), in func
mode at the slow corner with 5% OCV and ideal clocks. All runs share the
floorplan of about 785 by 380 um with the partition at 180.8 by 180.9 um (the
first three rows at 176.9 um square).

Column stages pushed out of the channel
---------------------------------------

In the first run only the column stages' registers, found by their
``g_column[c].u_column`` names, were placed into regions over the central
channel. Synthesis names no combinational cell after its module, so 10,731
gates had no group. The global placer treats every region as a fence, so none
of them could enter the channel, and most landed in the west strip (median x
of 21 um), far from the registers that they feed::

    -6967.67   slack (VIOLATED)   g_column[2].u_column.u_order.entries[15] -> g_column[2].u_column.u_response.out_data[72]

Repair then spent 32,295 buffers on the long wires.

The fix gives each unnamed gate the group of the cells, partitions or pins that
it drives, or failing that of the cells that drive it, repeated until nothing
changes, and adds a west strip group for the west stage, ring master, TAP,
BIST sequencer and reset synchronizers. Only 30 gates are left free. The
regions are dropped after global placement, since repair buffers join no group
and the legalizer would push them out of every region. Setup repair then runs
before legalization.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Repair buffers
   * - Registers grouped by name only
     - -6,968
     - -5,560,107
     - 32,295
   * - Gates grouped by connectivity, columns only
     - -1,543
     - -490,395
     - 8,107
   * - Plus the west strip group
     - -1,453
     - -2,367,508
     - 5,953
   * - Plus setup repair
     - -24
     - -55
     - 5,206
   * - Cluster pin plan on the partition, scan hops cut outside shift, partition 180.8 um
     - -112
     - -2,055
     - 5,487

Binding paths
-------------

The last row is the current placement. Its worst paths all start at the reset
distribution register ``u_reset.clk_stage_n`` in the west strip, which drives
every synchronous reset of the top and each partition's ``rst_n``::

    u_reset.clk_stage_n$_DFF_P_ -> dram7_cmd_valid    -112.28
    u_reset.clk_stage_n$_DFF_P_ -> g_dpu[7].u_dpu     -111.29
    u_reset.clk_stage_n$_DFF_P_ -> g_dpu[3].u_dpu     -108.94

The partition gates ``dram_cmd_valid``, ``dram_wr_valid`` and
``dram_rd_ready`` with ``rst_n`` combinationally, so the reset runs from the
west strip to the far partition, through it and out to the DRAM pins against
their 500 ps budget. At the far column the partition's ``rst_n`` pin itself must
see the reset 529 ps after the clock edge (its view keeps 686 ps inside), and
the reset takes 640 ps to get there. A second group runs from the ``rst_n`` pin through the
scan bypass mux, which synthesis merged into an OA222, under the 1250 ps bound
of the asynchronous input (-0.6 ps here, -38 ps with the previous pin plan).
Case analysis on ``scan_mode`` cannot cut that gate in func mode.

The other port budgets have room at placement: host link inputs +226 ps,
outputs +173 ps, DRAM inputs +177 ps, ring +5.1 ns. The column registers reach
the partitions' host pins with +255 ps. Hold at the fast corner is +3 ps with
ideal clocks.

A first clock tree run (``make clock-dpu_cluster``) gives clk a latency of 641
to 652 ps with 10.6 ps of skew, but a slew of 667 ps at one register pin, and
leaves setup at -183 ps with hold met (+10 ps). It was not tuned further.

Reset registers in the columns
------------------------------

Each column now registers the synchronized reset for its own two partitions,
and the west strip's register serves the west strip alone (see *dpu_cluster:
lean column stages, bit slices and a reset register per column*). From column
3's partition register (``g_column[3].u_column.partition_stage_n``) the paths
above now read::

    Endpoint                               Delay   Delay   Slack
    g_dpu[7].u_dpu/rst_n (dpu)            984.49  313.38  671.11 (MET)
    dram7_cmd_valid (output)              715.00  500.05  214.95 (MET)

The ``rst_n`` pin's path through the scan bypass is cut in func and bist mode,
because synthesis builds the bypass glitch-free and case analysis cannot remove
it (see *dpu_cluster: the west stage beside its pins, and the port buffers*).
With the lean stages, the link leaving every stage from registers, the chain
hops in the die margins and the west stage beside its pins, placement meets
timing with WNS +160.5 ps and hold +10.6 ps at the fast corner with ideal
clocks, and a clock tree run on it ends at +22.0 ps setup and +11.2 ps hold.
The partition reset paths above, at +160.5 ps, are now the worst.

Not checked: everything here rests on the partition's current placement, which
is a flow stand-in, and on timing views written before its clock tree. The
figures are estimates.
