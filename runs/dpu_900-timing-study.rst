900 MHz grade: timing of the 1.1 layouts at 1.111 ns
====================================================

Before the 900 MHz grade is laid out, we timed the routed release 1.1
databases against the grade's provisional constraints (``constraints/dpu_900``
for the partition, ``constraints/dpu_cluster_900`` for the top), in every mode
at the slow and fast corners. Each session timed one mode at one corner on the
extracted sign-off parasitics of that corner, with propagated clocks, the
derates of the SDC, recovery, removal and clock gating checks on, and the
parasitics read again after the SDC, as sign-off does. Three views were timed:

* the partition alone (the 1.1 partition's sign-off layout in openroad);
* the top alone, with partition views written again at 1.111 ns from the 1.1
  partition, one corner a session, from the grade's ``func.sdc`` without
  ``set_driving_cell``;
* the flat cluster in sta (both netlists, the partition's SPEF read once for
  each of the eight copies), with the SRAMs' 10% derate and the scan hops cut
  outside shift as in the flat-timing target. The top's port budgets count
  from the mean clock arrival over the top's own 2,233 ``clk`` registers, as in
  the top's own run, so the partitions' registers are kept out of that mean.

The scripts are in ``scripts/study_900``, the results in ``build/study_900``.

Summary
-------

Three classes fail by more than a few picoseconds: the top's host input stage
(-90.5 ps, one endpoint), the partition's execute stage (-18.8 ps, five
endpoints in three groups) and, in flat timing only, ``rst_n`` into the
partitions in ``capture`` and ``shift`` (-85.4 ps, 156 endpoints), which comes
from the constraints more than from the layout. Every failure is a setup
failure at the slow corner. The first two are the same in ``func``,
``capture`` and ``bist``. Hold passes everywhere with at least +16.6 ps, as in
release 1.1, since neither the clock tree nor the 10 ns shift clock changed. None of the failing classes
calls for an RTL change.

.. list-table:: Worst slack (ps) by level, mode and corner
   :header-rows: 1

   * - Level
     - func, capture, bist: slow setup
     - fast setup
     - slow hold
     - fast hold
     - shift (10 ns): setup, fast hold
   * - Partition alone
     - -18.8
     - +150.2
     - +45.9
     - +18.5
     - +683.3, +18.5
   * - Top with 1.111 ns views
     - -90.5
     - +188.4
     - +49.1
     - +16.6
     - 0.0, +16.6
   * - Flat
     - -90.5
     - +188.4
     - +49.0
     - +16.6
     - -85.4, +16.6

The shift setup of 0.0 ps at the top is the lockup start latches of the top's
scan segments, which borrow from the latch phase, as in release 1.1. The flat
shift figure is ``rst_n`` (below).

Classes of paths
----------------

Slow corner, ``func``; ``capture`` and ``bist`` give the same figures for every
class but the one of ``rst_n``, which appears in ``capture`` and ``shift``.
Counts are endpoints of one partition (the flat session has eight times as
many) and those under +30 ps, except where a row says flat.

.. list-table::
   :header-rows: 1

   * - Class
     - Worst slack (ps)
     - Failing
     - Under +30
     - Worst path
   * - Execute: register values to the ALU result
     - -18.8
     - 1
     - 5
     - ``u_regfile.rs2_value[1]`` to ``u_execute.ma_result[31]``, an OA21/INVx4
       select (fanout 45) into two rippled FAx1 chains, the first half mostly LVT
   * - Replay counter (behind ECO 1's clear gate)
     - -15.3
     - 2
     - 3
     - ``u_lsu.replayed`` to ``u_csr.replay_count[31]``, an FAx1 and a carry
       chain of OR2 to OR5 gates, mostly RVT, then ``eco1_108`` (AND2x2, RVT)
   * - Execute: address and request decode
     - -9.0
     - 2
     - 8
     - ``u_execute.ex_imm[0]`` to ``u_execute.ma_mem_req``, a MAJx2 carry chain,
       all SLVT
   * - DRAM handshake into the DMA (partition alone, 600 ps budget)
     - -1.3
     - 2
     - 49
     - ``dram_wr_ready`` to ``u_dma.wr_data[37]``, the ready fanned out to
       64 data enables through three rebuffers (fanout 12, 15, 20), all SLVT
   * - DRAM handshake into the DMA, flat (top's 500 ps)
     - +18.8
     - 0
     - 26
     - ``dram4_wr_ready`` to ``g_dpu[4].u_dpu/u_dma.wm_req``
   * - BIST status in and out (partition alone)
     - +1.5, +1.9
     - 0
     - 2
     - ``bist_status_in`` to ``u_bist_collar.fail[0]``;
       ``u_bist_collar.fail[11]`` to ``bist_status_out``
   * - Thread pick
     - +8.3
     - 0
     - 14
     - ``u_dispatch.countdown[4]`` to ``u_dispatch.pick_pc[5]``
   * - Load data through the eight-bank mux
     - +90.3
     - 0
     - 0
     - ``u_wmem.g_pair[3]...u_macro/rd_out[117]`` to ``u_lsu.wb_value[21]``
   * - Instruction fetch; pick to fetch
     - +437.9; +577.7
     - 0
     - 0
     - from the ``u_imem`` macros; ``u_dispatch.pick_valid`` to ``u_fetch.f2_valid``
   * - Register file read
     - +509.8
     - 0
     - 0
     - from the ``u_rf`` macros
   * - Partition DRAM outputs, host inputs, host outputs
     - +90.8, +87.8, +221.9
     - 0
     - 0
     - ``u_dma.cmd_valid`` to ``dram_cmd_valid``; ``dpu_id[2]`` to ``u_ring_stop``
   * - Top host input stage
     - -90.5
     - 1
     - 2
     - ``host_req_dpu[3]`` to ``u_host_west.u_input.out_data[153]``: three hold
       buffers (122 ps), input buffer, OR2, OR3, MAJ, OR5, AO32 (255 ps), all RVT
   * - Top output stages: host, DRAM
     - +202.7, +123.8
     - 0
     - 0
     - ``u_host_west.u_response.out_valid`` to ``host_rsp_valid``;
       ``g_dpu[7].u_dpu/dram_cmd_valid`` to ``dram7_cmd_valid``
   * - Top DRAM inputs (views; flat as above)
     - +49.6
     - 0
     - 0
     - ``dram4_wr_ready`` to ``g_dpu[4].u_dpu/dram_wr_ready``
   * - BIST status hops, flat, ``bist``
     - +70.7
     - 0
     - 0
     - DPU 5 to DPU 4 (table below)
   * - ``rst_n`` into the partitions, flat, ``capture`` and ``shift``
     - -85.4
     - 156
     - 499
     - ``rst_n`` to ``g_dpu[7].u_dpu/u_csr.retired_count[31]``: input buffer,
       the scan bypass of the reset stage (AO222), five RVT BUFx6f repeaters
       (370 ps) to DPU 7's pin at 636 ps, then 541 ps in the partition ending
       in ECO 1's ``eco1_076``. Failing: DPU 7 75, DPU 3 73, DPUs 2 and 6 4 each
   * - Shift hold through the lockup latches, fast
     - +26.3
     - 0
     - 2
     - ``g_column[0]...u_request.out_data[0]`` to the top's ``scan_lockup_8_11``;
       the partitions' lockups are above +30
   * - Hold, every mode, fast
     - +16.6
     - 0
     - many
     - scan hops inside ``g_column[1]`` (SI pins), as in release 1.1

The flat session agrees with the two levels timed apart on every class that
lies in one level. On the DRAM inputs the top's views read +49.6 ps where the
flat session reads +18.8 ps, so flat timing is the figure to plan with there.

The host input path at the slow corner, from the top's ``func`` report:

.. code-block:: text

     612.0 ^ g_column[1].u_column.reset_stage_n$_DFF_P_/CLK   (reference pin, late)
     625.0 1237.0 v input external delay
      40.6 1362.5 v hold6401/Y (BUFx4_ASAP7_75t_R)
      64.0 1606.8 v _13421_/Y (OR5x1_ASAP7_75t_R)
           1685.9   data arrival time
    1645.1 ^ u_host_west.u_input.out_data[153]$_DFFE_PP_/CLK  (early)
      -35.0 1610.1   clock uncertainty
      -14.7 1595.4   library setup time
            -90.5   slack (VIOLATED)

Cause and planned fix
---------------------

**Host input stage.** The budget of 625 ps starts at the late clock arrival of
the reference register (612.0 ps) and the west stage captures on its early
arrival (534.1 ps). The 77.9 ps between them is almost all derate on the top's
577 ps clock insertion, since the two registers sit within 4 ps of each other
at mid arrival. Port to D takes 446 ps, the same as at 800 MHz, so the path
loses the whole 139 ps of the shorter period. We plan three changes in the
top's layout: the five-gate one-target decode of ``host_req_dpu`` and its input
buffer in SLVT and placed at the pins (about 8 cells, some 75 ps); a shorter
top insertion (577 to about 350 ps, with an M5 tree of BUFx12), which cuts
the early-to-late spread to about 47 ps (+30 ps) and the hold need at the fast
corner by about 15 ps, so that one of the three hold buffers can go (+40 ps).
Together we expect about +55 ps. If that falls short, the decode would have to
move behind the register, which is an RTL change and is not planned.

**Execute stage and replay counter.** These are the 800 MHz partition's worst
paths (+120 ps then) less the 139 ps. On the worst paths of the 81 endpoints
under +30 ps, 217 combinational cells are LVT or RVT (37 hold buffers left
aside). SLVT on those, about 250 cells a partition with the fan-in around them,
should give about 50 ps on the register value path, whose slow half is LVT,
and over 100 ps on the replay counter, which is mostly RVT. That takes the SLVT
share from about 2.4% to about 3.5% (limit 32%). The address decode
(-9.0 ps) is SLVT already. There the capture register is clocked 39.3 ps before
the launch register, and only 30.1 ps of that comes back as reconvergence
credit, so the path loses 9.2 ps to skew, which is its whole miss. A tree that
keeps the execute stage's registers on one branch, with upsizing in timing
repair, should bring it to about +20 ps.

**DRAM handshake.** Flat timing passes (+18.8 ps), and the partition alone
misses by 1.3 ps only because its 600 ps budget assumes 100 ps of top wiring,
where the 1.1 top shows 88 ps at most. Splitting the ready fan-out (20 loads
on the last rebuffer) near the pin should give 20 to 30 ps.

**Reset in capture and shift.** The top's SDC bounds ``rst_n`` to 1111 ps
(``-ignore_clock_latency``) in every mode, and removes the partitions' share
only in ``func`` and ``bist``. In ``capture`` and ``shift`` the reset stage is
bypassed, so the port reaches every synchronous reset in the far DPUs, 1177 ps
after the pin. In ``shift`` the clock is 10 ns, so the literal 1111 ps there is
a leftover of the 800 MHz file's 1250 ps, against which the same path has
+53.6 ps. The top's own run does not see the class (above +30 ps), because the
partition view's setup arc on ``rst_n`` (313.7 ps) counts from the partition's
clock pin and so leaves out the partition's own clock insertion, which
``-ignore_clock_latency`` does not give back in flat. The cause is
the bound, not the layout. If it stays at one 1.111 ns period in ``capture``,
the top's five RVT repeaters on the way to DPUs 3 and 7 in LVT or SLVT would
give about 60 to 90 ps, which would close it with no margin. Bounding the pin
by the tester's period in ``capture`` and ``shift``, as the scan inputs are,
would remove the class.

**Thread pick, BIST status, shift hold.** These pass, the first two with only
a few picoseconds to spare in the partition alone. They are left to timing
repair, with the BIST status ports watched because the grade's 776 ps budget
leaves the partition exactly 300 ps each way.

**Static drop.** The top's drop at 900 MHz, 1.79% against a bar of 2.0%,
passes, but at 1.25 times full load it is 2.241% against the share of 2.5%,
just inside the 10% margin that the ir-sum target keeps under a share
(2.25%). A stronger top grid is therefore worth
planning against the extra power of the SLVT cells. No timing class depends on
the grid.

Port budgets
------------

Partition inputs at the 1.1 top: worst arrival over the eight copies at the
slow corner, against each copy's mean register clock arrival (the clock pin's
arrival plus the partition's own mean of 212.8 ps). Outputs: what the top
needs after the pin (its wire, setup and the clock offset of its column-stage
register), that is the output delay the partition could be given.

.. list-table::
   :header-rows: 1

   * - Pins
     - Direction
     - Worst (ps)
     - Where
     - Grade SDC (ps)
   * - ``host_req_valid``
     - in
     - 446.4
     - DPU 7 (DPU 3 431; the other six at most 348)
     - 400
   * - ``host_req_data``, ``host_req_op``, ``host_req_addr``, ``host_rsp_ready``
     - in
     - 322.6, 316.6, 231.6, 244.5
     - DPU 2, 7, 6, 1
     - 400
   * - ``bist_active``, ``bist_cmd_*``
     - in
     - 323.5, 308.3
     - DPU 7, 3
     - 400
   * - ``rst_n``
     - in
     - 274.0
     - DPU 7
     - 360
   * - ``dpu_id*``
     - in
     - tied at the top, no arrival
     -
     - 400
   * - ``host_rsp_valid``, ``host_req_ready``
     - out
     - 620.5, 599.8
     - DPU 0, 1
     - 400
   * - ``host_rsp_data``, ``idle``
     - out
     - 209.0, 401.5
     - DPU 1, 2
     - 400

Partition internal delays (slow, against the partition's own budget, from its
own slacks):

.. list-table::
   :header-rows: 1

   * - Path
     - Internal (ps)
     - Left in the grade SDC (ps)
   * - DRAM inputs to the first register stage (``dram_wr_ready``)
     - 477.3
     - 476
   * - DRAM outputs from the last register stage (``dram_cmd_valid``)
     - 385.2
     - 476
   * - ``rst_n`` to the DRAM handshake outputs
     - no path
     - 116
   * - ``rst_n`` to any register (``u_csr.retired_count[31]``)
     - 592.1
     - 716
   * - ``bist_status_out`` (sender), ``bist_status_in`` (receiver)
     - 298.1, 298.5
     - 300, 300

The top's wiring between each partition's DRAM pins and the die edge (slow,
the port buffers included) is at most 87.8 ps on the inputs (``dram*_cmd_ready``
of DPUs 2, 3, 6 and 7; 81 ps at the others) and 50.8 ps on the outputs, with
about 40 ps on average both ways.

BIST status hops, in chain order. The sender's and the receiver's internal
delays are those of the table above and are the same for every copy.

.. list-table::
   :header-rows: 1

   * - Hop
     - Wire at the top (ps)
     - Flat setup, ``bist``, slow (ps)
     - Flat hold, ``bist``, fast (ps)
   * - DPU 0 to 1
     - 1.2
     - +461.9
     - +171.9
   * - DPU 1 to 2
     - 1.2
     - +480.5
     - +137.2
   * - DPU 2 to 3
     - 1.0
     - +481.7
     - +157.0
   * - DPU 3 to 7
     - 167.7
     - +281.3
     - +242.6
   * - DPU 7 to 6
     - 269.2
     - +179.1
     - +292.4
   * - DPU 6 to 5
     - 334.8
     - +93.1
     - +326.4
   * - DPU 5 to 4
     - 375.4
     - +70.7
     - +330.9

Clock
-----

Midway between early and late arrival, ``func``:

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - Slow
     - Fast
   * - Top registers: mean, least, most
     - 576.7, 549.8, 590.4
     - 360.9, 343.7, 373.6
   * - Partitions' clock pins
     - 361.9 to 380.1
     - 229.7 to 246.6
   * - Partitions' registers (pin plus their own mean, 212.8 and 127.1)
     - 574.7 to 592.9
     - 356.8 to 373.7
   * - West input stage (166 registers), against the top's mean
     - 573.0, -3.7
     - 358.3, -2.6
   * - Reference register late against the west stage early, on the host path
     - 77.9
     -

Static drop
-----------

Scaled from the 1.1 sign-off runs, with the dynamic power times 1250/1111 and
leakage held (partition 48.36 mW with 1.56 mW leakage, top 389.0 mW with the
partitions' 12.5 mW), both levels by 1.121:

.. list-table::
   :header-rows: 1

   * - Rail
     - Partition, workload (bar 0.4%)
     - Top, workload (bar 2.0%)
     - At 1.25 times load: partition (0.5%), top (2.5%), sum (3%)
   * - VDD
     - 0.356%
     - 1.793%
     - 0.445%, 2.241%, 2.686%
   * - VSS
     - 0.293%
     - 1.682%
     - 0.366%, 2.103%, 2.468%

Constraints
-----------

The grade's SDCs served the study as they stand. In the top's ``ports.sdc``
the reset bound ``set_max_delay 1111 -ignore_clock_latency -from [get_ports
rst_n]`` is a literal, so it also binds in ``shift`` (10 ns), and it reaches
the partitions in ``capture`` and ``shift``. That gives the flat class of
-85.4 ps above. Three points in the partition's SDC do not match what the 1.1
top measures:

* ``host_rsp_valid`` and ``host_req_ready`` need 620 and 600 ps at the top,
  where the SDC gives the top 400 ps. A partition using its whole 676 ps would
  fail flat by up to 220 ps. The 1.1 partition uses at most 341 ps on them,
  so flat timing passes today.
* ``host_req_valid`` reaches DPUs 3 and 7 up to 446 ps after their mean clock,
  46 ps over the 400 ps input budget.
* The reset paragraph says that ``rst_n`` gates the DRAM handshakes without a
  register. The 1.1 netlist has no path from ``rst_n`` to any DRAM output, so
  the 360 ps budget is held only by the reset registers. Its comments still
  carry the placeholders ``SOUTH_MEASURED`` and ``RST_MEASURED``.

Commands
--------

From the repository's root, with ``B=/var/cache/swamphen/build11`` and
``S=build/study_900``, one thread a session:

.. code-block:: sh

    env TARGETS_BUILD=$S MODE=func CORNER=slow OUT=$S/partition \
        DATABASE=$B/signoff/dpu_eco1/layout/final.odb SPEF=$B/signoff/dpu_eco1/parasitics/SS.spef \
        openroad -no_splash -threads 1 -exit scripts/study_900/partition.tcl
    env CORNER=slow OUT=$S/views DATABASE=$B/signoff/dpu_eco1/layout/final.odb \
        SPEF=$B/signoff/dpu_eco1/parasitics/SS.spef openroad -no_splash -threads 1 -exit scripts/study_900/views.tcl
    env TARGETS_BUILD=$S MODE=func CORNER=slow OUT=$S/top DATABASE=$B/signoff/dpu_cluster_eco1/layout/final.odb \
        PARTITION_LIB=$S/views/dpu_slow.lib SPEF=$B/signoff/dpu_cluster_eco1/parasitics/SS.spef \
        openroad -no_splash -threads 1 -exit scripts/study_900/top.tcl
    env TARGETS_BUILD=$S MODE=func CORNER=slow OUT=$S/flat \
        TOP_NETLIST=$B/dpu_cluster_eco1/6_final.v PARTITION_NETLIST=$B/dpu_eco1/6_final.v \
        TOP_SPEF=$B/signoff/dpu_cluster_eco1/parasitics/SS.spef PARTITION_SPEF=$B/signoff/dpu_eco1/parasitics/SS.spef \
        sta -no_splash -threads 1 -exit scripts/study_900/flat.tcl
    python3 scripts/study_900/summary.py $S/partition/*.endpoints.tsv
    python3 scripts/study_900/summary.py --flat $S/flat/*.endpoints.tsv
    python3 scripts/study_900/measures.py --clock $S/top/func_slow.clock.tsv --clock-fast $S/top/func_fast.clock.tsv \
        --pins $S/top/func_slow.pins.tsv --wires $S/top/func_slow.wires.tsv --hops $S/top/bist_slow.wires.tsv \
        --partition-mean 212.8 --partition-mean-fast 127.1
    python3 scripts/study_900/ir_scale.py --partition $B/signoff/dpu_eco1/report.json \
        --top $B/signoff/dpu_cluster_eco1/report.json

and likewise for each mode and corner (``fast`` with ``FF.spef``).

Not run or not checked
----------------------

* The flat-timing target (``scripts/targets/flat_timing.py``) was not used. The
  working tree's ``flat_timing.tcl``, which is being edited, stopped at its line
  114 in every session, and the committed one takes the partitions' registers
  into the top's mean. The flat figures come from our own sta sessions on the
  same inputs.
* The layouts' own databases (``6_final.odb``) are of a newer schema than the
  installed openroad reads, so the sessions read sign-off's exported copies
  (``signoff/<level>/layout/final.odb``), from which the SPEF was extracted.
* The fixes' gains are estimates from the 1.1 paths. Nothing was laid out,
  repaired or re-extracted, and the static drop was scaled, not analysed.
* Only the typical-only SRAM views exist, so the SRAM paths carry the 10% derate
  at both corners as before.
