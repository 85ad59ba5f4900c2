Swamphen-DPU target measurements
================================

The partition ``dpu`` is hardened once and placed eight times in the top
``dpu_cluster``. Sign-off judges each level on its own, with the partition
seen from the top through its Liberty views, and it does not measure several
targets of the *Swamphen-DPU plan* ("Other targets", "IR drop"). Our own
scripts measure those: the SLVT share, the hold buffer area, utilization, clock
skew and insertion delay, idle power, the IR drop of both levels together, the
slew on clock paths, and flat timing across the hierarchy.

Every script prints one line for each item it judges::

    TARGET slvt_share/dpu 3.04 32 PASS

The fields are the item, the figure, the limit (``-`` where the plan sets
none) and the verdict. A line that starts with two spaces explains the item
above it, and a line that starts with ``note:`` says what a run left out or
estimated. A script exits non-zero when any item fails, and also when an input
is missing or cannot be read, or a tool session does not finish. A measurement
that could not be made is printed as a failed item with ``-`` as its figure.

Running the scripts
-------------------

The scripts are make targets in ``scripts/targets.mk``. Each keeps its lines in
``build/targets/NAME.txt`` and its logs in ``build/targets/NAME/``.
The same targets with the prefix ``eco1-`` measure release 1.1, the ECO 1
partition under the top's 1.0 layout with the ECO's sign-off results, and keep
their lines in ``build/targets-eco1/``.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Items
   * - ``slvt-share-dpu``, ``slvt-share-dpu_cluster``, ``slvt-share``
     - ``slvt_share.py``
     - SLVT share of each level, and of the cluster when both are given
   * - ``hold-buffers-dpu``, ``hold-buffers-dpu_cluster``, ``hold-buffers``
     - ``hold_buffers.py``
     - hold buffer area of each level, and of the cluster
   * - ``clock-tree-dpu``, ``clock-tree-dpu_cluster``, ``clock-tree``
     - ``clock_tree.py``, ``clock_tree.tcl``
     - utilization, and skew and insertion delay of each clock at the slow
       and fast corners
   * - ``clock-slew-dpu``, ``clock-slew-dpu_cluster``, ``clock-slew``
     - ``clock_slew.py``, ``clock_slew.tcl``
     - slew on the clock trees, where the SDC limits it
   * - ``flat-timing``
     - ``flat_timing.py``, ``flat_timing.tcl``
     - setup and hold of the flat cluster in every mode at both corners
   * - ``idle-power``
     - ``idle_tb.sv``, ``idle_power.tcl``, ``idle_power.py``
     - idle standard-cell power as a share of full load
   * - ``ir-sum``
     - ``ir_sum.py``
     - static drop of each rail at 1.25 times full load
   * - ``targets-dpu``, ``targets-dpu_cluster``
     -
     - the per-level targets above of one level
   * - ``targets-bad-inputs``
     -
     - every script on its bad input, see `Bad inputs`_

``make -k targets-dpu`` runs every target of the level even when one fails.
The inputs are make variables whose defaults are the final files and the
sign-off results. Any of them can be set on the command line, so that the
scripts run on an earlier stage.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
   * - ``TARGETS_DPU_DEF``, ``_DB``, ``_NETLIST``
     - ``build/dpu/6_final.def``, ``.odb``, ``.v``
   * - ``TARGETS_DPU_CLUSTER_DEF``, ``_DB``, ``_NETLIST``
     - ``build/dpu_cluster/6_final.def``, ``.odb``, ``.v``
   * - ``TARGETS_DPU_LIB_SLOW``, ``_FAST``
     - ``build/dpu/dpu_slow.lib``, ``dpu_fast.lib``
   * - ``TARGETS_DPU_SPEF_SLOW``, ``_FAST``, ``_TYPICAL``
     - ``build/signoff/dpu/parasitics/SS.spef``, ``FF.spef``, ``TT.spef``
   * - ``TARGETS_DPU_CLUSTER_SPEF_SLOW``, ``_FAST``, ``_TYPICAL``
     - the same under ``build/signoff/dpu_cluster``
   * - ``TARGETS_DPU_REPORT``, ``TARGETS_DPU_CLUSTER_REPORT``
     - ``build/signoff/NAME/report.json``
   * - ``TARGETS_DPU_POWER``, ``TARGETS_DPU_CLUSTER_POWER``
     - ``build/signoff/NAME/power/instances.tsv``
   * - ``TARGETS_THREADS``
     - 4 (tool sessions side by side, one thread each)

A SPEF variable set to nothing makes the timing sessions estimate the wires
from the placement, and they say so in a note. For example, on the placed
layouts before routing::

    make slvt-share TARGETS_DPU_DEF=build/dpu/3_place.def \
        TARGETS_DPU_CLUSTER_DEF=build/dpu_cluster/place.def
    make clock-tree-dpu TARGETS_DPU_DB=build/dpu/4_cts.odb \
        TARGETS_DPU_SPEF_SLOW= TARGETS_DPU_SPEF_FAST=

Which cells count
-----------------

Standard cells are the kit's cells, whose names end in ``_ASAP7_75t_R``,
``_L`` or ``_SL``. Taps (``TAPCELL``), fill (``FILLER``) and decap (``DECAP``)
carry no logic and are left out of every count and area. The SRAM macros and,
at the top, the eight partition instances are not standard cells. Figures for
the whole cluster add the top's own cells to eight times the partition's, with
the number of copies taken from the top's layout.

SLVT share
----------

``slvt_share.py`` reads the COMPONENTS section of a level's DEF, or the cell
instances of a netlist, and counts the cells whose name ends in ``_SL`` among
all standard cells. Taps, fill and decap are not in the count. The limit is
32% of cells at each level, and the script applies it to the cluster as well.

Hold buffers
------------

The flow repairs hold with the layout tool's ``repair_timing -hold`` at the
clock tree, routing and ECO stages. The tool names each buffer that it inserts
``hold`` followed by a number (``hold1``, ``hold10000``), and no other cell of
the flow's databases has such a name. ``hold_buffers.py`` takes those instances
from the DEF, their area from the kit's LEF sizes, and divides by the area of
all standard cells without taps, fill and decap. The share must stay under
10%. The pattern is ``TARGETS_HOLD_PATTERN`` (``hold[0-9]+``), and the script
notes any cell that matches it and is not a buffer. A hold fix made by sizing a
cell up, or by a buffer that setup repair had already placed, is not counted.

Utilization, skew and insertion delay
-------------------------------------

``clock_tree.tcl`` runs in the layout tool on a level's final database, once at
the slow corner and once at the fast one. Utilization is the area of the cells,
taps and macros (the partitions, at the top) over the core area, without fill
and decap. For the partition the script also prints the difference from the
54% of the floorplan.

The timing session reads the level's functional constraints with
``clock_tree_built`` set, so the clocks are propagated, and then the SPEF of the
sign-off run at that corner. The derates are removed, so the latencies are
nominal. For each clock, the latency of a register's clock pin is the arrival
of the clock's rising edge there, which is the fall at an inverted pin. The
sinks are the flip-flops, the lockup latches and the SRAM clock pins. The
partitions' clock pins at the top are left out, since their registers belong to
the partition. Skew is the largest latency less the smallest, and insertion
delay the mean. The detail line gives the range of each kind of sink, because
the lockup latches sit at the chain ends and often set the smallest latency.

The plan sets no limit on these, so they are reported with ``-`` and fail only
when they cannot be measured. Skew at the port registers is judged by
sign-off. Only the func mode is measured, since the modes differ in case
analysis and not in the trees. Clock gates' own clock pins are not sinks.

Idle power
----------

Idle means every thread halted, the DMA engines and the host link quiet, and
each DPU's clock stopped at its root gate. ``idle_tb.sv`` simulates the final
netlists of both levels together, in four states with the kit's cell models
and our SRAM models, and without cell delays. It holds every reset for 100
``clk`` cycles, past each minimum length, and then keeps every input quiet:
no host or ring request, the DRAM ports ready with no read data, ``tms`` high
and the scan pins low. ``clk``, ``ring_clk`` and ``tck`` keep running. A
thread only runs after a START through the ring, so no thread runs.

The root gates close 16 cycles after a DPU's ``idle`` rises. The window for
the activity starts 200 cycles after the reset ends and lasts 800 cycles
(1 us), and the VCD covers that window alone. The testbench fails unless the
DPU clocks ran during reset and stayed low through the window.

``idle_power.tcl`` then reads both netlists and their typical SPEFs in the
timer, at the typical (TT) corner, and annotates every pin with the window's
activity. No real clock is defined, so that the timer takes the stopped clocks
from the simulation and does not run them at their period. It writes the power
of each instance in the same table as sign-off's ``power/instances.tsv``.

Full load is sign-off's own power run: the top's table holds the top's cells
and the eight partition instances, the partition's table one DPU running its
workload (every thread running and DMA streaming). Sign-off measures both in
the func mode at the typical corner, as we measure idle. ``idle_power.py`` sums
the standard cells of each table, leaving out the SRAM macros and the
partitions, and divides idle by the top's cells plus eight times the
partition's. The limit is 15%.

The power of the SRAM macros and glitches are left out, and so are the port
loads and drivers of the SDC, which touch only the top's port buffers. The
registers that no reset reaches hold X in the four-state simulation, which
counts as no toggle, so leakage that depends on their state is not exact.

IR drop
-------

Each level's sign-off run reports the static drop on every supply net at its
workload's power, which is full load (``checks.ir`` in ``report.json``, items
``drop/VDD`` and ``drop/VSS``). Static drop is linear in the current, so
``ir_sum.py`` multiplies each by 1.25. The partition's and the top's drops are
then added for each rail, because the partition's supply pins sit on the top's
grid. The sum must stay under 3%, and each level is held to its share, 0.75%
in the partition and 2.25% at the top. The sum adds each level's worst point,
which may lie in different places, so it is an upper bound.

Clock-path slew
---------------

Where an SDC of the project sets ``set_max_transition`` with
``-clock_path``, ``clock_slew.py`` measures the slew at every pin of the clock
trees (buffers, clock gates, muxes and register clock pins) in each mode at
the slow and fast corners, in one layout session each, and fails where one is
over the SDC's limit.

No SDC of the project sets such a limit at present. The script reads every
file under ``constraints/dpu`` and ``constraints/dpu_cluster``, finds none,
and passes with that reason printed::

    TARGET clock_slew - - PASS
      no SDC sets set_max_transition -clock_path, so there is no limit to hold the trees to (15 files read)

Flat timing
-----------

``flat_timing.tcl`` runs in sta, once for each mode at the slow and at the
fast corner. It reads the top's final netlist and the partition's, links the
cluster, and reads the top's SPEF and the partition's SPEF once for each copy,
with ``read_spef -path`` and the copy's instance name. The top's SDC of the
mode is read with ``clock_tree_built`` set. Two constraints are added that the
top's SDC leaves to the partition or names by the partition's pins:

* The SRAM macros inside the partitions get the 10% derate of their
  typical-only views, as in the partition's own SDC.
* Outside shift mode the top cuts its scan hops at the partitions'
  ``scan_in`` pins, which are no endpoints once the partitions are flat. The
  script cuts the paths through those pins instead.

Every driver must carry parasitics. An output that drives nothing, such as
the carry of an adder cell whose carry is unused, has no wire and no entry in
either SPEF, and gets an empty pi model (85 such outputs in the cluster). Any
other driver without parasitics, or with parasitics on one side of a
partition's boundary only, is printed, and ``flat_parasitics`` fails for that
mode and corner.

Each session prints the worst setup and hold slack over every path, and the
ten worst paths that pass through a partition's pins, which covers paths from
the top into a partition, out of it and from one partition to another.
``flat_timing.py`` fails any mode and corner with a negative slack, lists the
ten worst boundary paths over all sessions, and prints each slack against the
same figure of the top's own sign-off run (``setup_slack_func_SS_ns`` and the
like), in which each partition is a Liberty view. The full reports are in
``build/targets/flat-timing``.

Eight sessions of about 220,000 cells take about six minutes each in sta, so
the target takes about a quarter of an hour at four threads. Not measured:
recovery, removal and pulse width, and the electrical limits, which sign-off
judges at each level.

Bad inputs
----------

Each script was run once on a bad input kept in ``tests/cases``, and
``make targets-bad-inputs`` repeats this. A run counts only when it fails on
the item that the input spoils.

.. list-table::
   :header-rows: 1

   * - Script
     - Bad input
     - How it fails
   * - ``slvt_share.py``
     - ``targets_slvt_heavy.def``, six logic cells of which four are SLVT,
       with a tap and a filler
     - ``slvt_share/dpu 66.67 32 FAIL``, with the tap and filler left out
   * - ``hold_buffers.py``
     - ``targets_hold_heavy.def``, three hold buffers among six cells
     - ``hold_buffers/dpu 33.33 10 FAIL``, without ``rebuffer7``
   * - ``clock_tree.tcl``
     - ``targets_not_a_database.odb``, a text file
     - the layout tool cannot read it, so ``clock_tree/dpu/slow`` and
       ``/fast`` fail with ``-``
   * - ``clock_slew.tcl``
     - ``targets_clock_slew_limit.sdc``, the partition's func mode with a
       20 ps clock-path limit
     - ``clock_slew/dpu/func/slow/clk`` and ``/fast/clk`` fail on the
       partition's final database, whose worst clock buffer input sees about
       90 ps
   * - ``flat_timing.tcl``
     - ``targets_flat_uncertainty.sdc``, the top's func mode with 1,035 ps of
       setup uncertainty on ``clk``, and ``targets_top_report.json``
     - ``flat_setup/func/slow`` and ``/fast`` fail by about 1 ns, and the
       comparison with the report's figures shows the same loss
   * - ``flat_timing.tcl``, parasitics
     - the partition's SPEF without one loaded net (its ``clk`` net), written
       by ``spef_drop_net.py``
     - ``flat_parasitics/func/slow 32 0 FAIL``: the top's drivers of the
       eight partitions' ``clk`` nets and their loads
   * - ``idle_power.py``
     - ``targets_idle_instances.tsv``, an idle run whose DPU clock buffers
       still switch, against ``targets_idle_full_top.tsv`` and
       ``targets_idle_full_partition.tsv``
     - ``idle_power/cluster 26.05 15 FAIL``
   * - ``ir_sum.py``
     - ``targets_ir_top_large.json``, a top with 2.1% of drop on VDD at full
       load, and ``targets_ir_partition.json``
     - ``ir_drop/dpu_cluster/VDD 2.625 2.25 FAIL`` and
       ``ir_drop/sum/VDD 3.150 3 FAIL``
