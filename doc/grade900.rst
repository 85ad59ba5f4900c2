Swamphen-DPU 900 MHz grade
==========================

The 900 MHz grade is release 1.1's function, the RTL with ECO 1's patch
(*Swamphen-DPU ECO 1*), laid out again for a ``clk`` of 1.111 ns in func,
capture and bist.
Shift stays at 10 ns, ``ring_clk`` at 10 ns and ``tck`` at 40 ns. It is built
as a drop-in for release 1.1: both levels keep 1.0's outlines, ports, pins and
pin order, and the eight partitions sit at their 1.0 places, so chip integration
sees the same footprint and bump map. Sign-off names the levels ``dpu_900``
(the partition) and ``dpu_cluster_900`` (the top). The modules keep their
names ``dpu`` and ``dpu_cluster``.

.. list-table::
   :header-rows: 1

   * - Level
     - Constraints
     - Flow
     - Sign-off configuration
   * - ``dpu_900``
     - ``constraints/dpu_900``
     - ``flow/dpu_900.mk``, ``flow/dpu_900/``
     - ``signoff/dpu_900.toml``
   * - ``dpu_cluster_900``
     - ``constraints/dpu_cluster_900``
     - ``flow/dpu_cluster_900.mk``, ``flow/dpu_cluster_900/``
     - ``signoff/dpu_cluster_900.toml``

Each floorplan takes the die and every signal pin from the 1.0 final DEF (525
pins in the partition, 1,802 at the top), and sign-off's ``[frozen]`` table
holds ports, pins, pin order and outline against that DEF. Inside the outlines
the flows are 1.0's stages with the grade's constraints, a denser grid at both
levels, and the partition synthesized again at 1.111 ns from ECO 1's patched
copies. The budgets are derived in *Swamphen-DPU plan*, "Budgets at
1.111 ns".

The release figures of the grade are those of the clean-clone ``make
signoff`` of commit ``8d324a7`` (*Sign-off of release 1.2*, and the README's
target table): setup +58.2 ps and hold +16.7 ps in the partition, +54.2 ps and
+16.3 ps at the top, SLVT 6.69% / 3.09% / 6.41%, idle power 4.90%, drop
1.943% summed at 1.25 times full load. That run's layouts differ from the
working-tree ones below only by the pins' exact boxes and what placement made
of them. Unless a table names another run, the figures below come from the
working-tree runs on commit ``f47d5dd``'s layouts on 26 December 2026: the partition's
sign-off run on its run C layout (*dpu_900: the partition laid out again at
1.111 ns*), the top's sign-off run on its run B layout, and the grade's own
scripts (``make g900-*``). The 800 MHz figures are release 1.1's (*Sign-off of
release 1.1*). The figures before the grade come from *900 MHz grade: timing
of the 1.1 layouts at 1.111 ns*, which timed the routed 1.1 databases against
the grade's constraints.

Paths at 1.111 ns
-----------------

Timed at 1.111 ns, the 1.1 layouts failed in three classes: the top's host
input stage, the partition's execute stage with the replay counter behind
ECO 1's clear, and ``rst_n`` into the partitions in flat timing in capture and
shift. Every failure was a setup failure at the slow corner. None called for an
RTL change, and the grade has none.

.. list-table:: Worst setup slack by class, slow corner, func (ps)
   :header-rows: 1

   * - Class
     - 1.1 at 1.111 ns
     - Grade
     - What was done
   * - Execute: register values to the ALU result
     - -18.8
     - +115.2
     - synthesis at 1.111 ns and the flow's repair
   * - Replay counter behind ECO 1's clear gate
     - -15.3
     - +268.3
     - the same
   * - Execute: address and request decode
     - -9.0
     - +62.7, the partition's worst (``u_execute.ex_imm[1]`` to
       ``u_execute.ma_rd_write``)
     - the same
   * - Thread pick
     - +8.3
     - +133.1
     - the same
   * - Load data through the eight-bank mux
     - +90.3
     - +174.5
     - the same
   * - DRAM handshake into the DMA, partition alone (600 ps budget)
     - -1.3
     - +64.7
     - the same, against the DRAM budget derived from the top's wiring
   * - DRAM handshake, flat (the top's 500 ps)
     - +18.8
     - +36 (DPU 7), every DPU +36 to +65 in func, capture and bist
     - the same
   * - BIST status in and out, partition alone
     - +1.5, +1.9
     - +64.0, +100.8
     - the status hop's split, 300 ps each side
   * - BIST status hops, flat, bist
     - +70.7 (DPU 5 to 4)
     - +275 (DPU 5 to 4), the north row's hops over +600
     - the same
   * - Top host input stage
     - -90.5
     - +31.6, the top's worst
     - synthesis of the top at 1.111 ns and repair; four tries on the path
       were not kept (below)
   * - Top DRAM inputs, partition views
     - +49.6
     - +32.3
     - none of its own
   * - Top output stages: host, DRAM
     - +202.7, +123.8
     - +227.8, +136.2
     - none of its own
   * - ``rst_n`` into the partitions, flat, capture and shift
     - -85.4 (156 endpoints)
     - +8,847.8 at the top against the 10 ns bound; no ``rst_n`` path among
       the flat worst paths
     - the top bounds ``rst_n`` by the tester's 10 ns in capture and shift
   * - Hold, fast corner, every mode
     - +16.6 (top), +18.5 (partition)
     - +13.2 (top), +17.3 (partition)
     - the flow's hold repair

The partition closed without the SLVT step that the timing study planned.
Synthesis built the execute and counter cones for the shorter clock, and repair
closed what was left. The partition's worst path is now the address decode,
which the study found SLVT already and short by skew alone.

Host input stage
~~~~~~~~~~~~~~~~

On the 1.1 layout the host input path took 446 ps from port to register,
behind three hold buffers, and lost the whole 139 ps of the shorter period. The
grade's top, synthesized at 1.111 ns, decodes ``host_req_dpu`` through an
OR4, AO332, OR4 and AO32, all RVT, with one hold buffer, and takes 330 ps from
the pin to the register. From the top's sign-off report:

.. code-block:: text

     599.5 ^ u_host_west.u_input.in_ready$_DFF_P_/CLK   (reference, late)
     625.0 1224.5 v input external delay
      80.2 1348.0 v _13487_/Y (OR4x1_ASAP7_75t_R)
      32.5 1510.8 v hold7410/Y (BUFx2_ASAP7_75t_R)
           1554.1   data arrival time
    1637.3 ^ u_host_west.u_input.out_data[153]$_DFFE_PP_/CLK  (early)
     -35.0 1602.3   clock uncertainty
     -16.6 1585.7   library setup time
            +31.6   slack (MET)

The reference register's late arrival and the west stage's early arrival are
still 73 ps apart. Most of that is the 5% derate each way on the top's clock
insertion, whose mean at the port registers is 562 ps at the slow corner.

We tried the study's fixes for this path on run B's placement, each judged at
the clock tree stage on estimated wires (func, slow), against +37.4 ps for run
B itself at that stage (*dpu_cluster_900: the top laid out again at
1.111 ns*):

.. list-table:: Host input tries, clock tree stage (ps)
   :header-rows: 1

   * - Try
     - Setup
     - Result
   * - SLVT on the 330 logic cells between the host input pins and their first
       registers, with an SLVT clock trunk
     - +45.3
     - The decode fell from 290 to 174 ps, but the mask bit's short branch
       into its own register then missed hold, and hold repair put five
       buffers (146 ps) on the port's net, ahead of the decode
   * - The same, with the host ports' nets held from repair
     - +39.8
     - The buffers moved behind the port buffer, still ahead of the OR4 that
       the short and long paths share
   * - The same, with hold buffers in front of every host input register
       short of 20 ps of hold
     - +50.2
     - 960 buffers and a clock tree stage of 14.5 min
   * - SLVT clock trunk alone
     - +26.4
     - Insertion from 577 to 493 ps mean, but the derate spread on the host
       path only from 70 to 66 ps

None was kept. The first three gained 2 to 13 ps and the fourth lost 11 ps,
while changes upstream moved the same path by 17 ps between runs A and B, so
gains of that size say little, and the largest costs 960 buffers. The grade
keeps 1.0's clock buffers and lets repair size the decode. The path is bound by
hold as much as by setup: the input's minimum delay is 0 against the mean clock
arrival, so every short branch behind a port needs about 50 ps of delay at the
fast corner, and a branch that shares a gate with the decode passes that delay
on to it.

Reset in capture and shift
~~~~~~~~~~~~~~~~~~~~~~~~~~

In capture and shift ``scan_mode`` bypasses the reset synchronizer, so
``rst_n`` reaches the partitions' synchronous resets straight from the pin,
1,177 ps after it at DPU 7 on the 1.1 layout. The grade's first top SDC
bounded the pin by 1,111 ps in every mode, a leftover of the 800 MHz file's
1,250 ps. The tester holds ``rst_n`` still for the whole test in those modes,
so the grade's top bounds it by the tester's 10 ns period there, as it bounds
the scan inputs, and by one ``clk`` period in func and bist.

Grids
~~~~~

Both levels' drops at 900 MHz came close to their bars on 1.0's grids, so both
grids were made denser without moving a supply pin.

.. list-table::
   :header-rows: 1

   * - Level
     - 1.0 grid
     - Grade
     - Drop at the workload, VDD
   * - Partition
     - M5 straps every 5.4 um
     - M5 straps every 2.7 um; the M6 straps, which are the supply pins, as
       in 1.0
     - 0.387% on 1.0's grid (run B, bar 0.4%), 0.189% on the grade's
   * - Top
     - M7 straps every 10.8 um
     - M7 straps every 5.4 um; M8, M9 and the bumps as in 1.0
     - 1.765% on 1.0's grid (run A, bar 2.0%), 1.349% on the grade's

On 1.0's grid the partition's worst point was a clock leaf buffer between two
banks at the north edge, where the macros block M1 to M4 and the rails reach
the grid only through the M5 straps across the column.

Power and cells
---------------

.. list-table:: Power at the workload, typical corner, func
   :header-rows: 1

   * - Figure
     - 800 MHz (release 1.1)
     - 900 MHz grade
     - Source, grade
   * - Partition at full load
     - 48.36 mW
     - 53.49 mW
     - partition sign-off, power check
   * - Cluster at full load
     - 389.0 mW
     - 430.3 mW
     - top sign-off, power check
   * - Idle, standard cells, against full load
     - 4.67% (1.768 mW of 37.824 mW)
     - 4.62% (1.953 mW of 42.249 mW)
     - ``make g900-idle-power``
   * - SLVT share, partition / top / cluster
     - 2.43% / 0.76% / 2.30%
     - 3.70% / 2.85% / 3.63%
     - ``make g900-slvt-share``
   * - Hold buffers, partition / top / cluster
     - 2.66% / 3.83% / 2.75%
     - 2.20% / 6.22% / 2.50%
     - ``make g900-hold-buffers``
   * - Partition cells, synthesized / placed
     - 19,171 / 24,072
     - 19,336 / 24,652
     - partition sign-off, size and placement

Both levels draw 11% more at 900 MHz, about the ratio of the clocks (1.125),
because the load is almost all dynamic. Of the partition's 53.49 mW the SRAM
macros take 48.50 mW by their views and the standard cells 4.99 mW. The top's
own cells draw 2.35 mW (2.2 mW at 800 MHz). The SLVT share rose from 2.43% to
3.70% in the partition without an SLVT step of our own. The SLVT cells come
from synthesis and repair at 1.111 ns, and the share stays far under the limit
of 32%. Hold buffers take 6.22% of the top's cell area (1,609 buffers), up
from 3.83%, and 2.50% of the cluster's.

Static drop
-----------

The grade splits the 3% at 1.25 times full load as 0.5% to the partition and
2.5% to the top, so the bars at the workload run are 0.4% and 2.0%. The
ir-sum script scales each level's drop by 1.25 and holds it 10% under its share
(0.45% and 2.25%).

.. list-table:: Static drop, from the sign-off runs and ``make g900-ir-sum``
   :header-rows: 1

   * - Level
     - Share at 1.25 x full load (10% under it)
     - Bar at the workload
     - Workload, VDD / VSS
     - 1.25 x full load, VDD / VSS
     - 800 MHz at 1.25 x, VDD / VSS
   * - Partition
     - 0.5% (0.45%)
     - 0.4%
     - 0.189% / 0.158%
     - 0.237% / 0.198%
     - 0.397% / 0.326%
   * - Top
     - 2.5% (2.25%)
     - 2.0%
     - 1.349% / 1.069%
     - 1.687% / 1.336%
     - 1.998% / 1.875%
   * - Sum
     - 3%
     - 2.4%
     - 1.538% / 1.227%
     - 1.923% / 1.534%
     - 2.396% / 2.202%

Every item of ``g900-ir-sum`` passed. The partition's worst VDD point is a
clock buffer at the north edge, at (111.294, 180.09), and its worst VSS point
is on a register file macro. The top's are in DPU 2 at (502.605, 284.397) for
VDD and in DPU 5 at (311.661, 93.447) for VSS. The sum adds each level's worst
point, which may lie in different places, so it is an upper bound. The denser
grids took the drop below release 1.1's at both levels, although the load rose
by 11%.

The grade's bench
-----------------

The grade runs the locked bench with ECO 1's patch and one patch of its own,
``eco/grade900_bench.patch``, applied to a copy in ``build/grade900``. The
locked counter-clear runs ``clear`` and ``clear_reset`` counted 8 ``clk``
cycles to a ``ring_clk`` cycle, which holds at 800 MHz only: at 1.111 ns a
read of CYCLES 16 ``ring_clk`` cycles after a clear returns 143 where they
expected 127. The grade's patch changes only what depends on the clock ratio.
The bench counts the ``clk`` edges between the ``ring_clk`` edges that raise
the clear's and the read's requests and expects the events of one cycle fewer,
exactly, as *Swamphen-DPU interface*, "Counter clear", states. Where a ``clk``
edge falls on one of those ``ring_clk`` edges it accepts either neighbouring
count and prints a line saying so. Its phase checks keep events every 2 and 4
cycles and work out each run's phase from the counts.

On ECO 1's RTL at 1.25 ns the grade's bench prints the same lines as the
locked one in all twelve runs (``make grade900-bench-at-1.25``), and a clear
that keeps its own cycle's event fails it (``make
grade900-bench-bad-input``). The record is *dpu_900: the counter-clear runs at
the grade's clock ratio*. Note that the simulated ``clk`` is 1.112 ns, because
the bench's 1 ps resolution rounds each half period, so in simulation a
``ring_clk`` cycle sometimes holds eight ``clk`` edges rather than ten.

Sign-off state
--------------

The grade is signed off. ``make signoff-900`` in a clean clone of ``dff077e``
rebuilt it from the RTL to GDS at both levels and gave SIGNOFF PASS on
``dpu_900`` (29 checks) and ``dpu_cluster_900`` (30 checks), and every own
script passed on it (*Sign-off of release 1.2*). Its layouts and figures are
byte for byte those of the earlier ``make signoff`` of ``8d324a7``, in which
the partition was open only on the locked bench's counter-clear runs and the
top only on ``levels``. Both ``frozen`` checks passed with no change to ports,
pins, pin order or outline.

The figures below come from working-tree runs made before the footprint drew
pins box for box, whose top failed ``frozen`` on 175 M6 pins moved by 1 nm;
that is mended in ``8d324a7``. The signed figures are in the README's target
table.

Timing, drop, rules and the rest passed at both levels. Sign-off's worst
figures, with the flat figures of ``make g900-flat-timing``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (800 MHz)
     - Grade
   * - Partition setup, slow / hold, fast
     - +120.2 ps / +18.5 ps
     - +62.7 ps / +17.3 ps
   * - Top setup in func, slow / hold, fast
     - +48.5 ps / +16.6 ps
     - +31.6 ps / +13.2 ps
   * - Top setup in shift
     - 0.0 ps at the start latches, which borrow
     - the same
   * - Flat setup in func, capture and bist, slow / hold, fast
     - +29 ps / +17 ps
     - +32 ps / +13 ps, equal to the top's run
   * - Flat DRAM ports, worst DPU, setup / hold
     - not reported by group
     - +36 ps (DPU 7) / +16 ps (DPU 0)
   * - Flat status hops, worst, setup / hold
     - not reported by group
     - +275 ps (DPU 5 to 4) / +102 ps (DPU 1 to 2)
   * - Top clock mean arrival at the port registers, slow
     - 577 ps
     - 562 ps
   * - Clock slew at the register clock pins, typical
     - 41.0 ps (partition), 38.1 ps (top)
     - 39.8 ps (partition), 35.2 ps (top)
   * - Partition placed cells / top's placed cells
     - 24,072 / 15,858
     - 24,652 / 16,904
   * - Top utilization with the partitions
     - 89.3%
     - 89.3%

Each own script that we ran on the grade passed on the working-tree
layouts: ``g900-slvt-share``, ``g900-hold-buffers``,
``g900-ir-sum``, ``g900-flat-timing`` (every mode and corner, with the DRAM
and status-hop groups), ``g900-idle-power``, ``g900-clock-tree`` and
``g900-clock-slew``. The clock-slew script found no SDC that limits clock
slew, so it judged nothing. The clock trees, from ``g900-clock-tree``:

.. list-table:: ``clk`` at the slow corner (ps)
   :header-rows: 1

   * - Level
     - Skew, 1.1 / grade
     - Insertion, 1.1 / grade
   * - Partition
     - 38.6 / 37.1
     - 237.8 / 249.8
   * - Top
     - 41.3 / 35.5
     - 584.3 / 570.1

The scan shift, four-state reset, BIST and TAP simulations and the scan chain
trace on the grade ran in the clean-clone ``make signoff`` and passed (BIST
done after 3,036 cycles at 900 MHz). The grade's release runs passed and its hand-off is built in
``build/handoff-1.2`` (*Sign-off of release 1.2*). Power and drop
rest on the SRAM macros' typical-only views and are estimates.
