Sign-off of release 1.3
=======================

Release 1.3, the compact outline, was signed off by one ``make
signoff-compact`` from a clean clone, and its release runs are made from a
fresh clone of the commit that records its figures. 1.0, 1.1 and 1.2 stand on
their own runs: nothing that they build from has changed.

What the earlier releases build from
------------------------------------

``git diff --stat cbc5026 HEAD`` over the inputs of 1.0 to 1.2 (``rtl``,
``tb``, ``eco``, their constraints, flows, configurations, limits and
designs, ``flow/lib``, ``tools``, and the own scripts' make files and
scripts) shows only new files and the tools' notes:

.. code-block:: text

     flow/lib/pin_table.py          |  46 ++++++++
     scripts/targets/flat_ports.py  | 257 +++++++++++++++++++++++++++++++++++++++++
     scripts/targets/flat_ports.tcl | 150 ++++++++++++++++++++++++
     tools/README.rst               |  29 +++++
     4 files changed, 482 insertions(+)

``flow/lib/pin_table.py`` is new and read by no earlier flow (their stamps
take ``flow/lib/*.tcl``), and the flat port comparison is new and run only on
the compact layouts. The shared make files only add the compact steps:
``Makefile`` adds the compact levels to ``SIGNOFF_LEVELS``, their
``signoff-level`` targets, ``make signoff-compact`` and the includes of the
compact make files; ``scripts/signoff.sh`` adds the compact branch and, in the
full run, the compact flows, levels and scripts after the grade's; and
``scripts/ci.sh`` replaces the grade's layout lane with the compact one, as the
grade's inputs are locked.

First run, at d12cc7b
---------------------

The first ``make signoff-compact``, from a clean clone of ``d12cc7b`` (109 min
30 s), gave SIGNOFF PASS on ``dpu_compact`` (29 checks) and
``dpu_cluster_compact`` (30), and every own script of that run passed. Its
figures were committed in ``85b8250``, and from a fresh clone of that commit
``signoff run --release`` passed on both levels and ``make handoff-compact``
built a hand-off. The port-by-port comparison of flat timing with the top's
run, added after that run, then failed on the DRAM read-data inputs by up to
18.81 ps, so that commit was not released. The partition's DRAM input buffers
were moved to their pins in ``44ddb2d`` (*Compact cluster: flat timing against
the top's run, port by port*), and both levels were laid out and signed off
again.

make signoff-compact
--------------------

``make signoff-compact`` ran in a clean clone of commit ``44ddb2d`` with an
empty ``build/``, from 04:06 to 05:48 on 27 December 2026 (101 min 25 s), on
an otherwise idle machine. It built the 1.0 partition and top (which give the
pin order and the ``[frozen]`` start), the compact partition from synthesis
to GDS and its views from the sign-off extraction, the compact top from
synthesis to GDS, the two whole sign-off runs recorded one after the other,
and every own script on the compact layouts, the flat port comparison
included.

.. code-block:: text

    signoff: final-dpu done (311 s)
    signoff: final-dpu_compact done (472 s)
    signoff: final-dpu_cluster done (303 s)
    signoff: final-dpu_cluster_compact done (295 s)
    signoff: SIGNOFF PASS dpu_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    signoff: SIGNOFF PASS dpu_cluster_compact: 30 passed; not applicable: antenna, rebuilt, faults, record
    signoff: compact-scan-shift-dpu done (2 s)
    signoff: compact-scan-shift-dpu_cluster done (5 s)
    signoff: compact-reset-xcheck-dpu done (1 s)
    signoff: compact-reset-xcheck-dpu_cluster done (3 s)
    signoff: compact-bist-sim done (36 s)
    signoff: compact-tap-sim done (5 s)
    signoff: compact-flat-timing done (821 s)
    signoff: compact-slvt-share done (2 s)
    signoff: compact-hold-buffers done (2 s)
    signoff: compact-idle-power done (498 s)
    signoff: compact-ir-sum done (2 s)
    signoff: compact-clock-tree done (9 s)
    signoff: compact-clock-slew done (1 s)
    signoff: compact-scan-chains done (4 s)
    signoff: compact-flat-ports done (564 s)
    signoff: every step passed

The partition's sign-off run took about 15 minutes and the top's about 41,
of which drc took 2,449 s. Both ``frozen`` checks passed: the ports and the
order of the pins along each edge are 1.0's at both levels. The ``goals``
checks passed with ``die_area_um2`` at 24,790.6 um2 (goal 27,860) and
231,316.7 um2 (goal 254,000). The layouts of both levels are byte for byte
those of the working build on which the fix was tried (``6_final.def`` of
both levels compared by SHA-256). ``runs/signoff.csv`` is the only committed
file that the run changed.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dpu_compact``
     - ``dpu_cluster_compact``
     - First run (d12cc7b)
   * - Die area (goal)
     - 24,790.6 um2 (27,860)
     - 231,316.7 um2 (254,000)
     - the same
   * - Placed cells, standard-cell area
     - 24,932, 3,391.2 um2
     - 15,452 (the top's own), 2,115.7 um2
     - 24,582, 3,373.7 um2; 15,332, 2,100.7 um2
   * - Setup, slow corner, func
     - +64.0 ps
     - +127.7 ps (0.0 ps in shift, at the start latches)
     - +70.1 ps; +95.2 ps
   * - Hold, fast corner
     - +16.9 ps
     - +17.6 ps
     - +18.3 ps; +17.7 ps
   * - Power at the workload, typical
     - 48.49 mW
     - 390.03 mW
     - 48.46 mW; 389.77 mW
   * - Static drop at the workload (bar)
     - 0.203% (0.4%)
     - 1.352% (2.0%)
     - 0.242%; 1.246%
   * - Coverage, mutants
     - lines 99.71%, branches 98.24%; 27 of 30, 19 of 20
     - lines 99.47%, branches 97.33%; 28 of 30, 19 of 20
     - the same
   * - Flat timing against the top's run, worst port
     - not a partition figure
     - 1.35 ps (bound 5 ps)
     - 18.81 ps
   * - DRC
     - 0
     - 0
     - 0

The top's drop rose from 1.246% to 1.352% with the new partition's views and
the top's new placement; it stays a third under its bar, and the sum at 1.25
times full load is 1.944% on VDD against 3%.

Worst paths
-----------

Setup of the partition, func, slow corner (sign-off's table), and hold at the
fast corner:

.. code-block:: text

    0.063959 u_ring_stop.req$_SDFFE_PP0P_/SI scan_in[6]
    0.071883 u_ring_stop.ring_out_data[3]$_SDFFE_PP0P_/D dpu_id[0]
    0.122626 u_lsu.wb_value[12]$_SDFF_PP0_/D u_wmem.g_pair[3].u_pair.g_bank[1].u_bank.u_macro/rd_out[12]
    0.137846 u_dma.wm_req$_SDFF_PP0_/D dram_wr_ready
    0.016926 u_host_if.entry_data[0][8]$_SDFFE_PP0P_/D host_req_data[8]

Setup of the top, func, slow corner, and hold at the fast corner:

.. code-block:: text

    0.127688 u_host_west.u_input.out_data[153]$_DFFE_PP_/D host_req_dpu[4]
    0.136511 g_dpu[7].u_dpu/dram_rd_valid dram7_rd_valid
    0.143879 g_dpu[3].u_dpu/dram_wr_ready dram3_wr_ready
    0.017561 u_ring_master.wake[1]$_DFFE_PP_/D ring_req_dpu[1]
    0.017587 g_dpu[7].u_dpu/dram_rd_data[59] dram7_rd_data[59]

The top's worst setup path is the host input stage, as in 1.0, and the
partition's DRAM inputs now reach the top's worst paths only at +136.5 ps of
setup and +17.6 ps of hold, where the view and flat timing agree.

Release runs
------------

The figures were committed in ``b56f0ef``. In a fresh clone of it, with a copy
of the clean-clone build, ``signoff run --release`` ran on each compact level
in turn, at eight jobs:

.. code-block:: text

    SIGNOFF PASS dpu_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dpu_cluster_compact: 31 passed; not applicable: antenna, rebuilt, faults

The partition's run took 21 min 11 s and the top's 47 min 11 s (drc
2,815 s); a CI run at the lowest priority shared the machine during the
partition's run and the first half of the top's. ``record`` held 19 of 19
figures at each level to ``runs/signoff.csv``. ``make handoff-compact`` then
built ``build/handoff-1.3`` in 52 s: 15 files a level, the manifests clean at
``b56f0ef``, the top's Liberty written with ``constraints/dpu_cluster_compact``,
and the check of the top's views passed within 0.8 ps (host link setup
-233.0 ps in the views against -233.8 ps in sign-off's timing of the port,
DRAM 0 setup -135.2 against -135.6 ps):

.. code-block:: text

    manifest: build/handoff-1.3/dpu/manifest.tsv, 15 files, commit b56f0ef8f273 (clean)
    manifest: build/handoff-1.3/dpu_cluster/manifest.tsv, 15 files, commit b56f0ef8f273 (clean)
    views: PASS (0 failures, tolerance 2.0 ps)

Release 1.3 is commit ``b56f0ef``.

Not run
-------

``make signoff`` has not run with all eight configurations; 1.0 to 1.2 stand
on their own runs, and nothing that they build from has changed.
