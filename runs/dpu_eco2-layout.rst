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

Not checked
-----------

One placement seed for each form of the mend.
