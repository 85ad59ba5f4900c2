Sign-off of release 1.3
=======================

Release 1.3, the compact outline, was signed off by one ``make
signoff-compact`` from a clean clone, and its release runs were made from a
fresh clone of the commit that records its figures. 1.0, 1.1 and 1.2 stand on
their own runs: nothing that they build from has changed.

What the earlier releases build from
------------------------------------

``git diff --stat cbc5026 HEAD`` over the inputs of 1.0 to 1.2 (``rtl``,
``tb``, ``eco``, their constraints, flows, configurations, limits and
designs, ``flow/lib``, ``tools``, and the own scripts' make files and
scripts) shows only new files and the tools' notes:

.. code-block:: text

     flow/lib/pin_table.py | 46 ++++++++++++++++++++++++++++++++++++++++++++++
     tools/README.rst      | 29 +++++++++++++++++++++++++++++
     2 files changed, 75 insertions(+)

``flow/lib/pin_table.py`` is new and read by no earlier flow (their stamps
take ``flow/lib/*.tcl``). The shared make files only add the compact steps:
``Makefile`` adds the compact levels to ``SIGNOFF_LEVELS``, their
``signoff-level`` targets, ``make signoff-compact`` and the includes of the
compact make files; ``scripts/signoff.sh`` adds the compact branch and, in the
full run, the compact flows, levels and scripts after the grade's; and
``scripts/ci.sh`` replaces the grade's layout lane with the compact one, as the
grade's inputs are locked.

make signoff-compact
--------------------

``make signoff-compact`` ran in a clean clone of commit ``d12cc7b`` with an
empty ``build/``, from 00:03 to 01:52 on 27 December 2026 (109 min 30 s). It built
the 1.0 partition and top (which give the pin order and the ``[frozen]``
start), the compact partition from synthesis to GDS and its views from the
sign-off extraction, the compact top from synthesis to GDS, the two whole
sign-off runs recorded one after the other, and every own script on the
compact layouts. Two CI runs shared the machine: one for five minutes during
the partition's run, stopped because it slowed the sign-off, and one at the
lowest priority during the top's run and the scripts.

.. code-block:: text

    signoff: final-dpu done (370 s)
    signoff: final-dpu_compact done (581 s)
    signoff: final-dpu_cluster done (579 s)
    signoff: final-dpu_cluster_compact done (434 s)
    signoff: SIGNOFF PASS dpu_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    signoff: SIGNOFF PASS dpu_cluster_compact: 30 passed; not applicable: antenna, rebuilt, faults, record
    signoff: compact-scan-shift-dpu done (2 s)
    signoff: compact-scan-shift-dpu_cluster done (9 s)
    signoff: compact-reset-xcheck-dpu done (1 s)
    signoff: compact-reset-xcheck-dpu_cluster done (3 s)
    signoff: compact-bist-sim done (56 s)
    signoff: compact-tap-sim done (10 s)
    signoff: compact-flat-timing done (927 s)
    signoff: compact-slvt-share done (2 s)
    signoff: compact-hold-buffers done (2 s)
    signoff: compact-idle-power done (608 s)
    signoff: compact-ir-sum done (2 s)
    signoff: compact-clock-tree done (8 s)
    signoff: compact-clock-slew done (2 s)
    signoff: compact-scan-chains done (5 s)
    signoff: every step passed

The partition's run took 19 min 52 s and the top's 46 min 22 s, of which drc
took 2,773 s. Both ``frozen`` checks passed: the ports and the order of the
pins along each edge are 1.0's at both levels ("0 changes" for ports and
pin order, over 525 and 1,802 signal pins). The
``goals`` checks passed with ``die_area_um2`` at 24,790.6 um2 (goal 27,860)
and 231,316.7 um2 (goal 254,000). The layouts of both levels are byte for
byte those of the working builds described in *Compact partition: floorplan
trials* and *Compact cluster: layout* (run 6).

Between ``d12cc7b`` and the figures commit ``85b8250`` only the tools' notes,
the flat port comparison (its script, make file and the signoff script's
step) and the records changed; no input of either sign-off run did.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dpu_compact``
     - ``dpu_cluster_compact``
   * - Die area (goal)
     - 24,790.6 um2 (27,860)
     - 231,316.7 um2 (254,000)
   * - Placed cells, standard-cell area
     - 24,582, 3,373.7 um2
     - 15,332 (the top's own), 2,100.7 um2
   * - Setup, slow corner, func
     - +70.1 ps
     - +95.2 ps (0.0 ps in shift, at the start latches)
   * - Hold, fast corner
     - +18.3 ps
     - +17.7 ps
   * - Power at the workload, typical
     - 48.46 mW
     - 389.77 mW
   * - Static drop at the workload (bar)
     - 0.242% (0.4%)
     - 1.246% (2.0%)
   * - Coverage, mutants
     - lines 99.71%, branches 98.24%; 27 of 30, 19 of 20
     - lines 99.47%, branches 97.33%; 28 of 30, 19 of 20
   * - DRC
     - 0
     - 0

Worst paths
-----------

Setup of the partition, func, slow corner (sign-off's table):

.. code-block:: text

    0.070114 u_ring_stop.req$_SDFFE_PP0P_/SI scan_in[6]
    0.070604 u_dma.wm_req$_SDFF_PP0_/D dram_wr_ready
    0.118354 u_lsu.wb_value[8]$_SDFF_PP0_/D u_wmem.g_pair[3].u_pair.g_bank[1].u_bank.u_macro/rd_out[24]
    0.159121 u_execute.ma_result[31]$_SDFF_PP0_/D u_regfile.rs2_value[1]$_SDFF_PP0_/QN

Setup of the top, func, slow corner, and hold at the fast corner:

.. code-block:: text

    0.095172 u_host_west.u_input.out_data[153]$_DFFE_PP_/D host_req_dpu[2]
    0.103854 g_dpu[7].u_dpu/dram_wr_ready dram7_wr_ready
    0.104192 g_dpu[3].u_dpu/dram_wr_ready dram3_wr_ready
    0.017712 u_ring_master.wake[6]$_DFFE_PP_/D ring_req_dpu[0]
    0.018200 u_ring_master.request_data[24]$_DFFE_PP_/D ring_req_data[24]

The top's worst setup path is the host input stage, as in 1.0: the port's
625 ps count from the mean clock arrival at the port registers (545 ps), and
the path to the west stage's register takes 411 ps, 117 ps of it in three hold
buffers in front of the input buffer.

Release runs
------------

The figures were committed in ``85b8250``. In a fresh clone of it, with a copy
of the clean-clone build, ``signoff run --release`` ran on each compact level
in turn, at eight jobs:

.. code-block:: text

    SIGNOFF PASS dpu_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dpu_cluster_compact: 31 passed; not applicable: antenna, rebuilt, faults

The partition's run took 18 min 39 s and the top's 48 min 56 s (drc
2,913 s), while a CI run at the lowest priority and the flat port comparison
shared the machine. ``record`` held 19 of 19 figures at each level to
``runs/signoff.csv``. ``make handoff-compact`` then built
``build/handoff-1.3``: 15 files a level, the manifests clean at ``85b8250``,
the top's Liberty written with ``constraints/dpu_cluster_compact``, and the
check of the top's views passed within 2 ps (host link setup -233.9 ps in the
views against -234.9 ps in sign-off's timing of the port, DRAM 0 setup -149.5
against -150.0 ps):

.. code-block:: text

    manifest: build/handoff-1.3/dpu/manifest.tsv, 15 files, commit 85b82505569b (clean)
    manifest: build/handoff-1.3/dpu_cluster/manifest.tsv, 15 files, commit 85b82505569b (clean)
    views: PASS (0 failures, tolerance 2.0 ps)

Open
----

The port-by-port comparison of flat timing with the top's run (``make
compact-flat-ports``) was added after ``make signoff-compact`` and run on its
layouts: it fails on the DRAM read-data inputs, by up to 18.81 ps, and passes
every other port within 0.77 ps (*Compact cluster: flat timing against the
top's run, port by port*). Release 1.3 is therefore not signed off, the item
stands in ``signoff/pending``, and no commit is tagged. Its fix changes the
partition's layout, so both levels are to be laid out and signed off again.
