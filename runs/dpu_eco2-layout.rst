ECO 2: both levels laid out again
=================================

Release 1.5 is release 1.4 laid out again from synthesis with ECO 2's patched
RTL, by 1.4's own stages (*Swamphen-DPU ECO 2*). The figures are from the
layouts of ``make signoff-eco2`` in a clean clone of ``2ef04bf`` at eight
threads (the top at four, its router at six), unless a line names a working
build (*Sign-off of release 1.5*).

Synthesis
---------

The partition maps to 19,152 cells against 1.4's 19,183, 3,415 registers in
both. The estimate misses the clock by 7 ps (1.4: 6 ps) on the same path as
1.4's, ``ring_rst_n`` into the ring stop's synchronizer, which the layout
closes. In a working build of the mend's first form the refusal's path from
``rs1_value`` through the seven-bit add and the bank decode to the
dispatcher's PC enable was 7 cells deep.

Spare sites
-----------

With 1.4's 61 sites, the first placement of the mend's first form (working
build) met every kind of spare but one branch:

.. code-block:: text

    TARGET spare_check/dpu/branch/u_cg_pipe.u_icg 25.7 25 FAIL
      550 flops, 10 spare flops, farthest flop u_fetch.f2_pc[12]$_SDFF_PP0_ at 25.7 um from spare_g58_flop1

Cells move between layouts, as they did between 1.3's and 1.4's. A round of
``flow/spare/sites.py`` on 1.4's final layout and its congestion map, with
1.4's 61 sites kept and this placement's cells to cover at 1.4's 20 um radius,
added g62 to g66. The mend's second form (a refused store marked) moved the
placement again, and the clean clone of ``2e662aa`` placed with 66 groups read
two branches over the bound:

.. code-block:: text

    TARGET spare_check/dpu/branch/u_cg_dma.u_icg 30.5 25 FAIL
    TARGET spare_check/dpu/branch/u_cg_wmem.u_icg 29.4 25 FAIL

A second round, keeping the 66 sites and covering the cells of both
placements, added g67 to g71:

.. code-block:: text

    spare_sites: 71 groups, cells within 20.0 um, fill at sites up to 85%, map up to 104%, 0.1% of tiles above 100%

With 71 groups the final layout is within 20.7 um for every kind and every
branch. The top kept 1.4's 48 groups. The rounds read placements that the make
files do not build (the patched design with earlier sites), so like 1.4's
later rounds they are not repeated by make.

Partition
---------

.. list-table::
   :header-rows: 1

   * - Stage (flow's timing, slow and fast)
     - 1.4
     - ECO 2
   * - Placement, setup / hold
     - +64.5 / +16.0 ps
     - +98.7 / +16.3 ps
   * - Clock tree
     -
     - +39.8 / +19.9 ps
   * - Global route after repair
     -
     - +35.2 / +20.0 ps
   * - Final, setup / hold
     - +88.6 / +18.4 ps
     - +72.1 / +14.6 ps
   * - Global route, edges over the adjusted capacity (final congestion
       report)
     - 32
     - 6
   * - Tightest area of the global route, die above 100%
     - 122%, 14.6%
     - 121%, 13.7%
   * - Detailed route violations
     - 0
     - 0

The final worst path is a DRAM input, ``dram_wr_ready`` into
``u_dma.wr_data[20]`` (+72.1 ps); the first internal path is the register
file into ``u_execute.ma_mem_req`` at +75.2 ps. In 1.4 the worst was the
register file into ``ma_cause`` (+88.6 ps). A working build of the mend's
first form had closed at +15.3 ps, on a DRAM input behind four hold buffers
and a slow full adder, placement noise that the second form's layout does not
show. Every global-route edge over capacity has free tracks, and the detailed
route is clean.

Top
---

The top's own logic maps to 8,939 cells (1.4: 8,910). Its final layout reads
+71.1 ps setup and +17.6 ps hold in the flow's timing (1.4: +89.3 / +16.9 ps),
0.0 ps in shift at the start latches as in 1.4. The route stage's last global
route leaves two gcells over capacity, by two tracks and one, outside the
central channel: in the column channel between DPU 0 and DPU 1 at the north
row's lower edge (176.1, 194.9 um) and in the west strip (13.7, 196.1 um);
1.4's left none. The detailed route is clean, and the central channel is at
most 59.5% full at that global route (1.4: 60.9%). The spare check reads
45.9 um at worst for a kind and 41.4 um for a branch (bound 50 um). The
floorplan's bumps are 1.4's (``make eco2-power-sources``).

The top's hold buffers are 12.01% of its cell area (3,339 buffers, 282.6 of
2,353.8 um2), over the limit of 10%, against 6.14% in 1.4 (1,664 buffers).
The clock stage inserted about as many as 1.4's (1,136 against 1,168), but at
the route stage's global route the hold in shift at the fast corner fell to
-33.6 ps on 280 endpoints, nearly all scan inputs (``spare_g25_flop0/SI``
first), where 1.4's stood at +10 ps, and repair inserted 2,202 hold buffers
there:

.. code-block:: text

    groute shift_fast    setup WNS    -0.0 TNS       0.0  hold WNS   -33.6 TNS    -125.9
    [INFO RSZ-0046] Found 280 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -33.645 | -125.014 | spare_g25_flop0/SI
    [INFO RSZ-0032] Inserted 2202 hold buffers.

Sign-off reads the top's clock skew at 139.5 ps against 1.4's 76.9 ps. The
first global route's gcells over capacity in the column channel between DPU 0
and DPU 1 (176.1 um, 194.4 to 195.5 um) carry the top's clock trunk nets
(``clknet_1_0_0_clk``, ``clknet_2_0_0_clk`` and two ``ring_clk`` trunk nets),
so a detour of the trunk there is the likely cause of the skew; it was not
traced further in this session, and no second attempt was made.

Second layout: the host's mark
------------------------------

The store mend stopped the host link behind an odd number of threads' stores,
and its mend (the host's mark, the urgent bit and the unmark at any MA without
a replay) changed the partition's memory stage and pick pipeline, so both
levels were laid out again from synthesis in a working build, with the two
fixes below; ``make signoff-eco2`` then rebuilt them byte for byte from a
clean clone of ``12f5f72`` (*Sign-off of release 1.5*).

The partition maps to 19,312 cells, 3,445 of them registers (first layout
19,152 and 3,415), and synthesis again estimates a 7 ps miss on
``ring_rst_n`` into the ring stop's synchronizer, which the layout closes.
Its placement left the register file branch's port 0 mismatch flop 53.2 um
from the branch's only spare flop:

.. code-block:: text

    TARGET spare_check/dpu/branch/u_cg_rf.u_icg 53.2 25 FAIL
      6 flops, 1 spare flop, farthest flop u_regfile.g_port[0].u_rf.bist_mismatch$_SDFF_PP0_ at 53.2 um from spare_g42_flop1

A third round of ``flow/spare/sites.py``, keeping the 71 sites and covering
the cells of three placements, added g72 (register file branch), g73 (working
memory) and g74 (pipeline). The placement with 74 groups reads 20.7 um at
worst for a kind and 21.2 um for a branch. Like the earlier rounds, it read
placements that the make files do not build.

.. list-table::
   :header-rows: 1

   * - Partition stage (flow's timing, slow / fast)
     - First layout
     - Second layout
   * - Placement
     - +98.7 / +16.3 ps
     - +86.8 / +14.3 ps
   * - Clock tree
     - +39.8 / +19.9 ps
     - +49.6 / +20.0 ps
   * - Global route after repair
     - +35.2 / +20.0 ps
     - +14.5 / +20.0 ps
   * - Final
     - +72.1 / +14.6 ps
     - +55.9 / +17.8 ps

The top's own logic maps to 8,882 cells. Its tree came out of the clock stage
with 57.5 ps of skew among the registers by the flow's estimate (first layout
91.9 ps), but the final layout's extraction reads 121.2 ps (first layout
157.0 ps, 1.4 58.9 ps), and at the route stage's global route the hold in
shift at the fast corner fell again, to -52.7 ps on 299 endpoints:

.. code-block:: text

    groute shift_fast    setup WNS    -0.0 TNS       0.0  hold WNS   -53.2 TNS   -5410.8
    [INFO RSZ-0046] Found 299 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -52.739 | -5457.613 | g_column\[1\].u_column.u_north_idle.idle_count\[0\]$_DFFE_PP_/SI

The latest registers of the first layout's tree hang off a branch that runs
from ``clkbuf_2_0_0_clk`` at x = 210 um back west to x = 28 um, north to
y = 284 um, south again and east to x = 218 um, through eight buffers whose
nets are 100 to 330 um long on M6 and M7 (``clknet_6_3_0_clk``: 334 um routed
over a 241 um pin box, 97 ps of wire delay). The builder uses such branches
to delay the top's registers to the partitions' flops, about 250 ps inside
each partition, and the clock stage judges them with placement estimates.
Both ECO 2 layouts read about twice the clock stage's skew after routing, and
the scan hops into the late registers need hold repair there. The stage was
not changed, since the builder's detours follow from 1.4's tree settings.

The fix takes the cost of that repair down instead. At the fast corner the
kit's delay cells give about twice a buffer's hold delay for their area
(HB4xp67 34 ps in 0.102 um2, BUFx2 13 ps in 0.073 um2), and the kit's
dont-use list bars them with every xp67 cell. The first layout's route stage
repeated with the RVT delay cells free inserted 2,611 hold cells in 188.5 um2
where it had 3,339 in 282.6 um2, with every scene at +20 ps hold as before.
The top's clock and route stages now run with them free
(``flow/dpu_cluster_eco2/setup.tcl``): the clock stage inserted 466 hold cells
and the route stage 2,224.

.. list-table::
   :header-rows: 1

   * - Top
     - First layout
     - Second layout
   * - Final setup / hold (flow's timing)
     - +71.1 / +17.6 ps
     - +68.2 / +18.3 ps
   * - Hold cells, area, share of the cell area
     - 3,339, 282.6 um2, 12.01%
     - 2,700, 186.4 um2, 8.22%
   * - Gcells over capacity after the route stage's last global route
     - 2
     - 0

Flat timing and the top's run differed on the first layout by up to 10.62 ps
on the DRAM read-data inputs of bits 28 and 56 of every partition (and
6.85 ps on ``rd_last``), the partition's views reading them worse than flat
timing. On DPU 1's bit 28 the flat path and the partition alone agree cell by
cell except at one AO32, ``_27386_``, whose A2 and A3 synthesis tied to one
net: the sign-off timer gives its A2 arc 28.5 ps and the place-and-route
timer, which writes the views, 38.9 ps, adding a delay for inputs that switch
together:

.. code-block:: text

    A2 ^ -> Y ^   Table value = 27.13   Delay = 27.13
    Inputs that switch together: delay 9.88, slew 0.68

The views are now written with that delay off, as the sign-off timer times
such gates (``tools/view_timing.tcl``, read by ``flow/dpu_eco2/views.tcl``).
A slow view of the first layout written that way put the top within 0.7 ps
of flat timing on the failing ports (DPU 1 bits 27, 28, 56 and ``rd_last``,
DPU 0 bit 28). On the second layout, in the working build with the sign-off
command's timing checks alone (``--only timing`` at both levels), every DRAM
and host port agrees within 1.47 ps (``dram2_wr_data[31]``), the DRAM inputs
within 0.36 ps:

.. code-block:: text

    TARGET flat_ports_difference/dram_inputs 0.36 5 PASS
    TARGET flat_ports_difference/all 1.47 5 PASS
      dram2_wr_data[31] setup: flat 0.3868 ns, top 0.3853 ns, +1.47 ps over 3354 port checks

Not checked
-----------

One placement seed for each form of the mend. The top's tree skew after
routing was traced to its padding branches, not mended.
