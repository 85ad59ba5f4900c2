Sign-off of release 1.5
=======================

Release 1.5, release 1.4 with ECO 2, is signed off: ``make signoff-eco2`` from
a clean clone of ``12f5f72`` gave SIGNOFF PASS at both levels, and every own
script of that run passed (*Swamphen-DPU ECO 2*). 1.0 to 1.4 stand on their
own runs: nothing that they build from has changed.

What the earlier releases build from
------------------------------------

``git diff --stat 353c832 HEAD`` over the inputs of 1.0 to 1.4 (``rtl``,
``tb``, ECO 1's and the grade's patches, ``constraints``, the flows of 1.0 to
1.4, ``flow/spare``, ``flow/lib``, ``tools``, their configurations, limits and
designs, the own scripts and make files, and ``tests``) shows no change to the
RTL, the benches, the constraints, the flows, ``flow/lib``, the
configurations, limits or designs:

.. code-block:: text

     Makefile                        |  19 ++++-
     flow/dpu_cluster_eco2.mk        | 178 ++++++++++++++++++++++++++++++++++++++++
     flow/dpu_cluster_eco2/setup.tcl |  11 +++
     flow/dpu_cluster_eco2/stage.tcl |  16 ++++
     flow/spare/sites.py             |   3 +-
     scripts/bist_sim/bist_sim_tb.sv | 108 +++++++++++++++++++++++-
     scripts/bist_sim/run.sh         |  12 ++-
     scripts/ci.sh                   |  63 +++++++-------
     scripts/eco2.mk                 | 110 +++++++++++++++++++++++++
     scripts/signoff.sh              |  39 ++++++++-
     tools/README.rst                |  28 +++++++
     tools/tools.mk                  |   3 +
     tools/view_timing.tcl           |   5 ++
     13 files changed, 560 insertions(+), 35 deletions(-)

``flow/dpu_cluster_eco2.mk``, ``flow/dpu_cluster_eco2/``, ``scripts/eco2.mk``
and ``tools/view_timing.tcl`` are new and read by ECO 2 alone (the pattern of
the earlier flows' names takes in the first two). ``tools/tools.mk`` adds the
hook's name, which no earlier flow reads. ``Makefile`` adds the ECO's levels
to ``SIGNOFF_LEVELS``, their ``signoff-level`` targets, ``make signoff-eco2``
and the includes of the ECO's make files; ``scripts/signoff.sh`` adds the
ECO's branch and, in the full run, the ECO's flows, levels and scripts after
the spare cells'; ``scripts/ci.sh`` replaces the spare lane with the ECO's.
``flow/spare/sites.py`` writes "one placement" in a sites file's header where
it read one, a line that only a round with earlier sites kept writes; 1.4's
committed sites and congestion picture are unchanged. ``bist-sim`` adds the
``rst_n`` sweep, which runs only with ``BIST_RESET_RUNS`` set; its default
runs are as before.

Earlier runs
------------

.. list-table::
   :header-rows: 1

   * - Clean clone of
     - What happened
   * - ``617a3f9``
     - Stopped after 1.4's partition flow: the review of ECO 2 had found that
       a refused store could be refused at every round (row E1), and the mend
       changed (``2e662aa``)
   * - ``2e662aa``
     - Stopped after the ECO's partition placement: the spare check read the
       DMA branch at 30.5 um and the working memory branch at 29.4 um (bound
       25 um). Ten groups in all were added to 1.4's 61 (``2ef04bf``)
   * - ``2ef04bf``
     - Ran to the end in 160 min 15 s: SIGNOFF PASS on ``dpu_eco2`` (29
       checks) and ``dpu_cluster_eco2`` (30), and two own scripts failed,
       the top's hold buffers (12.01%) and flat timing against the top's run
       (10.62 ps on the DRAM read-data inputs of bits 28 and 56). A test at
       the cluster's ports then found the host link stopped behind an odd
       number of threads' stores (review row E4). The host's mark and urgent
       bit, the unmark at any MA, three more spare groups, the views' timing
       hook and the top's delay cells followed (*ECO 2: both levels laid out
       again*)

The run
-------

``make signoff-eco2`` in a clean clone of ``12f5f72``, with an empty build
folder, took 163 min 28 s and every step passed. It rebuilt 1.4's partition
and top (their final DEFs byte for byte those of 1.4's release build), then
ECO 2's partition and top from synthesis to GDS and views, signed off each
level, and ran every own script on the ECO's layouts. Its partition and top
DEFs, the partition's slow view and both pictures are byte for byte those of
the working build that ``12f5f72`` commits the pictures of.

.. code-block:: text

    SIGNOFF PASS dpu_eco2: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dpu_cluster_eco2: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
    signoff: eco2-flat-ports done (680 s)
    signoff: every step passed

``lock`` has no ``../shared/lock`` to compare in a clone outside the
checkout's own folder, and ``record`` only writes figures where a level has
none to compare with; the run replaced the ECO's 34 figures in
``runs/signoff.csv`` with its own, now committed. The bench of that commit has
all of ECO 2's tests but two that came after it (``replay_rewrite`` and
``bank_meet``), which change no layout; the release runs below ran them.

Figures
-------

Sign-off: partition +55.8 ps setup and +18.1 ps hold (1.4: +95.9 / +17.5),
top +69.5 / +17.1 ps in func (1.4: +95.6 / +14.1), 0.0 ps setup in shift at
the start latches; placed cells 26,762 (1,110 spares) and 17,736 (720
spares), cluster 231,832; cell area 3,606.1 and 2,267.1 um2; power at the
workload 48.91 mW and 393.80 mW; static drop at the workload 0.191% and
1.258%; DRC 0 at both levels; partition coverage 99.72% of lines and 98.29%
of branches; mutants 27 of 30 and 19 of 20 in the partition, 26 of 30 and 18
of 20 at the top.

Own scripts: the spare checks within 20.9 um for a kind and 21.2 um for a
branch (partition) and 47.1 / 42.0 um (top); flat timing +69 ps setup in func
and bist, +49 ps in capture, 0.0 ps in shift at the start latches, hold
+17 ps in every mode; BIST status hops +188 / +451 ps and DRAM ports +85 /
+41 ps flat; flat timing against the top's run within 1.47 ps on every DRAM and host port (0.36 ps on
the DRAM inputs); SLVT 4.12%,
1.25% and 3.90%; hold buffers 4.61% (partition), 8.22% (top) and 4.88%
(cluster); idle power 5.31%; drop at 1.25 times full load 0.239% and 1.572%
VDD, summed 1.811% VDD and 1.568% VSS; clock skew 38.3 ps (partition) and
118.3 ps (top), insertion 267.9 ps and 574.2 ps; scan chains of 224 and 225
flops in the partition and 1,945 to 1,953 in the cluster, shift simulations
passed on both final netlists (1,168 and 5,480 shift cycles, 148 partition
spare flops on the chains, 93 of the top's, 3 on ``tck`` left out); BIST
2,984 to 2,985 cycles to done seen, a fault in each of the 96 macros found,
and the ``rst_n`` sweep at the status capture after faults in macros 0:0, 5:3
and 4:11 passed (63 captures, 54 kept the run's status, 9 read all 0); the
TAP's 47 checks; the four-state reset checks.

The two items that the first run missed:

.. code-block:: text

    TARGET hold_buffers/dpu_cluster 8.22 10 PASS
      2700 buffers, 186.4 of 2267.1 um2 in build/dpu_cluster_eco2/6_final.def (BUFx2_ASAP7_75t_R, HB1xp67_ASAP7_75t_R, HB2xp67_ASAP7_75t_R, HB3xp67_ASAP7_75t_R, HB4xp67_ASAP7_75t_R)
    TARGET flat_ports_difference/dram_inputs 0.36 5 PASS
      dram0_rd_data[61] setup: flat 0.2384 ns, top 0.2387 ns, -0.36 ps over 1088 port checks
    TARGET flat_ports_difference/all 1.47 5 PASS
      dram2_wr_data[31] setup: flat 0.3868 ns, top 0.3853 ns, +1.47 ps over 3354 port checks

The top's mutants check left three survivors in the new logic: ``ma_marked``
inverted in EX, the marked term of ``core_ahead`` inverted, and the host's
mark reset to 1. ``bank_meet``, added after the run, kills each of them in a
run of the cluster's bench with the mutant made by hand; the release runs'
mutants check ran with it.

CI
--

``.ci/run`` from a clean clone of ``007f8d7`` (the final RTL, flows and
bench but for ``bank_meet``) with an empty HOME, at the lowest priority beside
this sign-off run: 27 checks passed, none failed, in 43 min 56 s. From a clean
clone of ``3695cea``, beside the release runs: 27 passed, none failed, in
79 min 22 s.

Release runs
------------

From a fresh clone of ``3695cea``, which commits these figures, with a copy of
the run's build and ``make eco2-sources`` to take that commit's bench patch,
``signoff run --release`` gave:

.. code-block:: text

    SIGNOFF PASS dpu_eco2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS dpu_cluster_eco2: 30 passed; not applicable: lock, antenna, rebuilt, faults

The partition took 16 min 18 s and the top 49 min 39 s, ``record`` passed 19
of 19 figures at each level, and both benches ran ``replay_rewrite`` and
``bank_meet``. The top's mutants check killed ``ma_marked`` inverted in DPU 3
(``bank_meet``), and left two survivors in the new logic, in instances that
``bank_meet`` does not reach: the marked term of ``core_ahead`` in DPU 2's
bank pair 3 and the host's mark reset to 1 in DPU 6's pair 1, besides three
of 1.0's.

``make eco2-scan-chains handoff-eco2`` in that clone built
``build/handoff-1.5`` with 20 files a level and manifests clean at
``3695cea``, but its own views check failed at the fast corner:

.. code-block:: text

    fast: worst setup slack in func, this session 330.7 ps, sign-off 333.5 ps  FAIL
    views: FAIL (1 failures, tolerance 2.0 ps)

The slow and typical corners and every port group are within the tolerance.
The session with the views' timing hook read the same 330.7 ps, so the
difference is not the gates with inputs on one net; its cause is not traced.

Not checked
-----------

``make signoff`` over all its configurations has not run. The open items of
the ECO are in the README.
