dpu_cluster: flat setup on the host input ports
===============================================

In release 1.0 flat timing reads +29.7 ps of setup in ``func`` at the slow
corner, where the top's own sign-off run reads +48.5 ps. Both figures come from
the same path, from the input port ``host_req_dpu[3]`` to
``u_host_west.u_input.out_data[153]$_DFFE_PP_`` in the west input stage. The
path lies wholly in the top, so the partition's views and parasitics do not
enter it. We timed it again in sessions of our own and compared the two reports
line by line. The one line that differs is the clock arrival from which the
port's 625 ps input delay is counted.

Cause
-----

The top's port budgets count from the mean clock arrival at the registers
(*Swamphen-DPU plan*, Budgets, Ports). The constraints call the sign-off command's
SDC library, which takes the mean over every edge-triggered register of the clock
and leaves out clock gates and macros. It then names the register nearest that
mean as the input delay's reference pin, and a max input delay starts at that
pin's late clock arrival. In the top's run each partition is a macro, so the
mean is over the top's 2,233 ``clk`` registers. In the flat session the
partitions are plain netlists, so their 26,880 registers count as well and
outweigh the top's twelve to one. The mean moves from 576.7 ps to 589.7 ps, and
the nearest register is now one in DPU 0's host interface, behind column 0's
north root gate and the partition's own tree. Its clock path is longer than
that of the top's reference and takes more of the 5% derate (82.2 ps from early
to late, against 70.8 ps). Its late arrival is therefore 18.8 ps later, and the
input reaches the west stage 18.8 ps later.

Every other line is the same in both reports, to the tenth of a picosecond: the
data path, the capture clock at the west stage, the uncertainty, the clock
reconvergence pessimism and the setup time.

.. list-table:: ``host_req_dpu[3]`` to ``u_host_west.u_input.out_data[153]``, func, slow (ps)
   :header-rows: 1

   * - Line
     - Top's sign-off, partitions by views
     - Flat, as ``make flat-timing`` runs
   * - Registers in the mean
     - 2,233
     - 29,113 (2,233 top, 26,880 partitions)
   * - Mean clock arrival
     - 576.7
     - 589.7
   * - Reference pin
     - ``g_column[1].u_column.reset_stage_n$_DFF_P_/CLK``
     - ``g_dpu[0].u_dpu/u_host_if.entry_data[1][53]$_SDFFE_PP0P_/CLK``
   * - Reference pin, early and late arrival
     - 541.3, 612.0
     - 548.6, 630.8
   * - Input external delay, ends at
     - 1,237.0
     - 1,255.8
   * - Port to D pin
     - 445.9
     - 445.9
   * - Data arrival
     - 1,685.9
     - 1,704.7
   * - Capture clock at the west stage's CLK pin
     - 1,784.1
     - 1,784.1
   * - Uncertainty, reconvergence pessimism, library setup
     - -35.0, 0.0, -14.7
     - -35.0, 0.0, -14.7
   * - Data required
     - 1,734.4
     - 1,734.4
   * - Slack
     - +48.5
     - +29.7

The top's sign-off figure is the one that follows the budget's definition, and
it is also the clock arrival that the sign-off run records for ``clk``
(0.5767 ns). The flat figure is not the true one on these paths, and no design
or constraint change is needed. The same reference serves every ``clk`` port,
so the flat session is pessimistic on input setup and output hold, and
optimistic on output setup and input hold. The late shift is 18.8 ps at the
slow corner and the early shift 7.3 ps. Flat timing should catch what the views
miss, so the optimistic side is the one that matters. The ``ring_clk``
reference moves into a partition as well (``g_dpu[6].u_dpu/u_ring_stop``), but
the ring's ports have about 4.8 ns of slack.

Fix
---

The fix belongs in the flat session (``scripts/targets/flat_timing.tcl``) and
has not been applied. The session should take the mean over the top's own
registers, as the top's run does. The constraints read the sign-off command's SDC library and
call it on the next line, so the session cannot wrap the library beforehand.
Instead, before it reads the mode's SDC, it sets a leave trace on ``source``.
Once the library is loaded, the trace wraps the library's register list
(``::clock_arrival::latencies``) so that clock pins under any of the
``$partitions`` instances are dropped, and the trace is removed after the SDC.
The wrapper relies on a proc inside the library, so the session must fail when
that proc is missing, rather than time the ports from the old mean.

We ran the wrapper in a scratch session (``build/h_f7/flat_top_mean.tcl``,
which lets a missing proc pass silently and is not fit to commit as it stands).
The flat session then chose the top's reference pins and matched the top's own
session, which reproduces its sign-off run, on every host port figure at both
corners:

.. list-table:: Worst slack of the host link ports, func (ps)
   :header-rows: 1

   * - Ports, check, corner
     - Top by views
     - Flat as released
     - Flat, mean over top registers
   * - Inputs, setup, slow
     - +48.5
     - +29.7
     - +48.5
   * - Inputs, hold, slow
     - +71.3
     - +78.6
     - +71.3
   * - Outputs, setup, slow
     - +341.7
     - +360.5
     - +341.7
   * - Outputs, hold, slow
     - +123.0
     - +115.7
     - +123.0
   * - Inputs, setup, fast
     - +327.4
     - +316.6
     - +327.4
   * - Inputs, hold, fast
     - +17.6
     - +23.6
     - +17.6
   * - Outputs, setup, fast
     - +481.0
     - +491.8
     - +481.0
   * - Outputs, hold, fast
     - +52.3
     - +46.4
     - +52.3

The worst flat setup in func becomes +48.5 ps at the slow corner and +327.4 ps
at the fast one, equal to the top's run. Worst flat hold goes from +49.1 ps to
+49.0 ps at the slow corner and stays at +16.6 ps at the fast one.

The fix in the flat script
--------------------------

The flat session (``scripts/targets/flat_timing.tcl``) now narrows the
library's register list as described above, with a leave trace on ``source``
that drops every clock pin under a partition. The session fails if the
library is loaded but no longer has the list, or if a reference pin that it
chose lies inside a partition. Each session prints the registers in the mean
and the reference pins. The mean for ``clk`` is now over the top's 2,233
registers (26,880 partition registers left out), and the reference pin is
``g_column[1].u_column.reset_stage_n$_DFF_P_/CLK`` at the slow corner, as in
the top's run. ``make flat-timing`` ran with the change on both releases. The
worst setup path in ``func`` at the slow corner is still ``host_req_dpu[3]``
into the west input stage, now with the input delay ending at 1,237.0 ps and a
slack of +48.5 ps on both releases, equal to the top's sign-off run. Every
verdict passes, and the comparison with the top's run reads a difference of
0.000 ns in every mode and corner. The figures that moved are these:

.. list-table:: Worst flat slack before and after the fix (ps)
   :header-rows: 1

   * - Check, modes, corner
     - 1.0 before
     - 1.0 after
     - 1.1 before
     - 1.1 after
     - Top's sign-off, both releases
   * - Setup, func, capture and bist, slow
     - +29.75
     - +48.51
     - +29.30
     - +48.51
     - +48.5
   * - Setup, func, capture and bist, fast
     - +316.60
     - +327.44
     - +317.26
     - +327.44
     - +327.4
   * - Hold, every mode, slow
     - +49.14
     - +49.01
     - +49.14
     - +49.01
     - +48.7

Setup in shift (0.00 ps at both corners) and hold at the fast corner
(+16.57 ps in every mode) did not move. The "before" figures are those of the
1.1 sign-off run's ``make flat-timing`` and ``make eco1-flat-timing``. The
"after" runs read the same netlists, parasitics and reports. For 1.1 the
command was as follows, and for 1.0 the same with ``dpu`` and ``dpu_cluster``
in place of ``dpu_eco1`` and ``dpu_cluster_eco1``::

    B=/var/cache/swamphen/build11
    make flat-timing TARGETS_BUILD=build/f7/flat-1.1 TARGETS_THREADS=4 \
        TARGETS_DPU_NETLIST=$B/dpu_eco1/6_final.v TARGETS_DPU_CLUSTER_NETLIST=$B/dpu_cluster_eco1/6_final.v \
        TARGETS_DPU_SPEF_SLOW=$B/signoff/dpu_eco1/parasitics/SS.spef \
        TARGETS_DPU_SPEF_FAST=$B/signoff/dpu_eco1/parasitics/FF.spef \
        TARGETS_DPU_CLUSTER_SPEF_SLOW=$B/signoff/dpu_cluster_eco1/parasitics/SS.spef \
        TARGETS_DPU_CLUSTER_SPEF_FAST=$B/signoff/dpu_cluster_eco1/parasitics/FF.spef \
        TARGETS_DPU_CLUSTER_REPORT=$B/signoff/dpu_cluster_eco1/report.json

What was run
------------

All sessions ran from the repository's root, single-threaded, and write to
``build/h_f7``. The flat ones
source ``scripts/targets/flat_timing.tcl`` unchanged with the inputs of
``make flat-timing`` and then report the path::

    export TARGETS_BUILD=build/h_f7/targets MODE=func CORNER=slow SDC=constraints/dpu_cluster/func.sdc \
        TOP_NETLIST=build/dpu_cluster/6_final.v PARTITION_NETLIST=build/dpu/6_final.v \
        TOP_SPEF=build/signoff/dpu_cluster/parasitics/SS.spef PARTITION_SPEF=build/signoff/dpu/parasitics/SS.spef
    REPORTS=build/h_f7/flat_asis sta -no_splash -threads 1 -exit build/h_f7/flat_asis.tcl
    REPORTS=build/h_f7/flat_top_mean sta -no_splash -threads 1 -exit build/h_f7/flat_top_mean.tcl

``flat_asis_ports.tcl`` and ``flat_top_mean_ports.tcl`` repeat these sessions
with the port report added. At the fast corner ``flat_asis_fast.tcl`` and
``flat_top_mean_fast.tcl`` ran with ``CORNER=fast`` and the two ``FF.spef``
files. The top's sessions read the sign-off run's final database and
parasitics, the Liberty files named in its timing script (the partition's
``dpu_slow.lib`` has the sha256 that the run's report records) and
``constraints/dpu_cluster/func.sdc``, as that script does::

    openroad -no_splash -no_init -threads 1 -exit build/h_f7/top_views.tcl
    openroad -no_splash -no_init -threads 1 -exit build/h_f7/top_views_ports.tcl
    openroad -no_splash -no_init -threads 1 -exit build/h_f7/top_views_fast.tcl

The top's session reproduced the sign-off slack exactly (48.5086 ps), and the
flat one reproduced the released flat figure (29.75 ps). Each path report is
``probe_path.rpt`` in the session's folder, with the mean and the reference pins
in ``probe.txt``.

Not checked
-----------

The probe sessions above ran ``func`` only. The script's runs cover every mode
and show the same shift in capture and bist. The DRAM ports end inside the
partitions, so the flat figures still differ from the views there once the
reference is aligned. At the slow corner the differences are +3.5 ps on input setup, +0.3 ps on input hold,
+12.4 ps on output setup and -6.0 ps on output hold. We did not look into them.
