Sign-off of release 1.5
=======================

Release 1.5, release 1.4 with ECO 2, is not signed off: one ``make
signoff-eco2`` from a clean clone gave SIGNOFF PASS at both levels, and every
own script passed but two, the top's hold buffers and the flat port
comparison (*Swamphen-DPU ECO 2*). 1.0 to 1.4 stand on their own runs:
nothing that they build from has changed.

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
     flow/dpu_cluster_eco2.mk        | 172 ++++++++++++++++++++++++++++++++++++++++
     flow/spare/sites.py             |   3 +-
     scripts/bist_sim/bist_sim_tb.sv | 108 ++++++++++++++++++++++++-
     scripts/bist_sim/run.sh         |  12 ++-
     scripts/ci.sh                   |  63 ++++++++-------
     scripts/eco2.mk                 | 110 +++++++++++++++++++++++++
     scripts/signoff.sh              |  39 ++++++++-
     8 files changed, 491 insertions(+), 35 deletions(-)

``flow/dpu_cluster_eco2.mk`` and ``scripts/eco2.mk`` are new (the pattern of
the earlier flows' names takes in the first). ``Makefile`` adds the ECO's
levels to ``SIGNOFF_LEVELS``, their ``signoff-level`` targets, ``make
signoff-eco2`` and the includes of the ECO's make files; ``scripts/signoff.sh``
adds the ECO's branch and, in the full run, the ECO's flows, levels and
scripts after the spare cells'; ``scripts/ci.sh`` replaces the spare lane with
the ECO's. ``flow/spare/sites.py`` writes "one placement" in a sites file's
header where it read one, a line that only a round with earlier sites kept
writes; 1.4's committed sites and congestion picture are unchanged.
``bist-sim`` adds the ``rst_n`` sweep, which runs only with
``BIST_RESET_RUNS`` set; its default runs are as before.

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
       25 um). Ten groups in all were added to 1.4's 61 (``2ef04bf``;
       *ECO 2: both levels laid out again*)

The run
-------

``make signoff-eco2`` in a clean clone of ``2ef04bf``, with an empty build
folder, took 160 min 15 s and ended with two own scripts failed. It rebuilt 1.4's partition and top (their final DEFs,
synthesized top and floorplan byte for byte those of 1.4's release build), then
ECO 2's partition and top from synthesis to GDS and views, signed off each
level, and ran every own script on the ECO's layouts:

.. code-block:: text

    SIGNOFF PASS dpu_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dpu_cluster_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record
    signoff: eco2-hold-buffers FAIL (build/signoff-run/eco2-hold-buffers.log)
    signoff: eco2-flat-ports FAIL (build/signoff-run/eco2-flat-ports.log)
    signoff: steps failed: eco2-hold-buffers eco2-flat-ports

``record`` was not applicable, since the ECO's levels had no figures in
``runs/signoff.csv`` yet; the run wrote 17 a level, now committed. In this run
the partition's sign-off reached 1.4's top flow through the rule that wrote
the ECO's configurations, so 1.4's top synthesis and floorplan were made by two
makes at once; their outputs and 1.4's top layout are byte for byte the
release build's, and the rule is gone (``5a35f42``).

Figures
-------

Sign-off: partition +78.6 ps setup and +17.4 ps hold (1.4: +95.9 / +17.5),
top +71.3 / +13.7 ps in func (1.4: +95.6 / +14.1), 0.0 ps setup in shift at
the start latches; placed cells 25,431 (1,065 spares) and 18,217 (720 spares),
cluster 221,665; cell area 3,492.1 and 2,353.8 um2; power at the workload
48.84 mW and 393.31 mW; static drop at the workload 0.255% and 1.256%; DRC 0
at both levels; coverage 99.72% of lines and 98.26% of branches; mutants 27
of 30 and 19 of 20 in the partition, 28 of 30 and 19 of 20 at the top.

Own scripts: the spare checks within 20.7 um (partition, every kind and
branch) and 45.9 / 41.4 um (top); flat timing +71 ps setup in func and bist,
+49 ps in capture, 0.0 ps in shift at the start latches, hold +14 ps; BIST
status hops +357 / +129 ps and DRAM ports +71 / +43 ps flat; SLVT 2.95%,
0.81% and 2.77%; hold buffers 2.26% (partition), 12.01% (top, FAIL) and
3.02% (cluster); idle power 5.30%; drop at 1.25 times full load 0.300% and 1.570% VDD,
summed 1.871% VDD and 1.547% VSS; clock skew 32.1 ps (partition) and 152.2 ps
(top), insertion 264.5 ps and 606.7 ps; scan chains of 222 and 223 flops in the
partition, shift simulations passed on both final netlists (1,162 and 5,436
shift cycles, 142 partition spare flops on the chains, 93 of the top's, 3 on
``tck`` left out); BIST 2,984 to 2,985 cycles to done seen, a fault in each of
the 96 macros found, and the ``rst_n`` sweep at the status capture after
faults in macros 0:0, 5:3 and 4:11 passed (63 captures, 54 kept the run's
status, 9 read all 0); the TAP's 47 checks; the four-state reset checks.

The worst setup paths:

.. code-block:: text

    partition (flow, func slow)  +72.1 ps  dram_wr_ready -> u_dma.wr_data[20]$_SDFFE_PP0P_/D
    flat (func slow)             +71 ps    dram7_wr_ready -> g_dpu[7].u_dpu/u_dma.wr_data[20]$_SDFFE_PP0P_/D

The two misses:

.. code-block:: text

    TARGET hold_buffers/dpu_cluster 12.01 10 FAIL
      3339 buffers, 282.6 of 2353.8 um2 in build/dpu_cluster_eco2/6_final.def (BUFx2_ASAP7_75t_R, BUFx4_ASAP7_75t_R)
    TARGET flat_ports_difference/dram_inputs 10.62 5 FAIL
      dram5_rd_data[28] setup: flat 0.2832 ns, top 0.2726 ns, +10.62 ps over 1088 port checks

The top's hold buffers are traced as far as the route stage's global route in
*ECO 2: both levels laid out again*. The flat port difference sits on bits 28
and 56 of the read data of every partition (16 checks over 5 ps), and the
partition's final stage found a lone buffer within 10 um of every DRAM input
pin, so the pin buffers of 1.3's fix are in place; its cause is not traced.
Both stand in ``signoff/pending``; each had one attempt.

CI
--

``.ci/run`` from a clean clone of ``75637a3`` (the ECO's first form, with
the ECO's CI lane in place of the spare lane) with an empty HOME, at the
lowest priority while other runs shared the machine: 27 checks passed, none
failed, in 30 min 55 s. The commits after it change the RTL patch, the spare
sites, one make rule and documents; CI has not run on them here.

Not checked
-----------

The release runs of 1.5 (``signoff run --release`` on both ECO levels from a
fresh clone of the commit that records these figures) and ``make
handoff-eco2`` have not run. ``make signoff`` over all its configurations has
not run. The open items of the ECO are in the README.
