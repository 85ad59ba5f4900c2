Sign-off of release 1.4
=======================

Release 1.4, the compact outline with spare cells, is signed off by one
``make signoff-spare`` from a clean clone, after the metal-only trial passed
on its partition (*Spare partition: metal-only trial*); its release runs are
made from a fresh clone of the commit that records its figures. 1.0 to 1.3
stand on their own runs: nothing that they build from has changed.

What the earlier releases build from
------------------------------------

``git diff --stat d47f2ba HEAD`` over the inputs of 1.0 to 1.3 (``rtl``,
``tb``, ``eco``, ``constraints``, the flows ``flow/dpu*`` and
``flow/dpu_cluster*`` of 1.0 to 1.3, ``flow/lib``, ``tools``, their
configurations, limits and designs, the own scripts and make files, and
``tests``) shows no change to the RTL, the benches, the constraints, the flows,
``flow/lib``, the configurations, limits or designs; it lists only the own
scripts and make files, a new bad input and the tools' notes:

.. code-block:: text

     Makefile                          |  20 +-
     scripts/ci.sh                     |  50 +++--
     scripts/handoff.mk                |  28 +++
     scripts/handoff/spare_list.py     | 158 ++++++++++++++
     scripts/layer_use.py              | 677 ++++++++++++++++++++++++++++++++++++++++++++++++++++++++++
     scripts/layer_use.tcl             |  73 +++++++
     scripts/scan_chains/chains.py     |  48 ++++-
     scripts/scan_shift/run.sh         |  23 +-
     scripts/signoff.sh                |  38 ++++
     scripts/spare.mk                  |  98 +++++++++
     scripts/spare_check.mk            |  64 ++++++
     scripts/targets/hold_buffers.py   |   9 +-
     scripts/targets/spare_check.py    | 352 ++++++++++++++++++++++++++++++
     tests/cases/spare_remove_group.py |  45 ++++
     tools/README.rst                  |  23 ++
     15 files changed, 1675 insertions(+), 31 deletions(-)

The shared make files only add the spare steps: ``Makefile`` adds the spare
levels to ``SIGNOFF_LEVELS`` on a line of its own, their ``signoff-level``
targets, ``make signoff-spare`` and the includes of the spare make files, and
one comment line names the spare cells; ``scripts/signoff.sh`` adds the spare
branch and, in the full run, the spare flows, levels and scripts after the
compact outline's; ``scripts/handoff.mk`` adds the spare lists and scan
descriptions, which only ``make handoff-spare`` names; and ``scripts/ci.sh``
replaces the compact outline's layout lane with the spare lane, as the compact
inputs are locked. Three own scripts changed lines: the hold-buffer script and
the scan chain generator add what they count of the spares, and the scan
shift check leaves out the spare flops that are on no chain. On layouts
without spares their outputs are byte for byte as before (the scan chain
generator reproduces the six files of ``doc/scan``, and the compact top's
scan shift check printed its former lines on the 1.3 netlists).

Earlier runs
------------

The first ``make signoff-spare``, from a clean clone of ``ff30635``, failed on
``dpu_spare``'s ``crossings`` check (28 checks passed): no chain of the spare
partition ends on ``ring_clk``, so the compact partition's entry for its
chain's end latch, copied into the spare configuration, matched nothing, and
at the top so did the hop from a ``ring_clk`` end into the next partition. The
run was stopped, both entries were taken out (``8558d42``), and the crossings
checks passed on the working layouts (11 of 11 and 17 of 17). A second run
from a clean clone of ``8558d42`` was stopped after its partition flows,
because the own scan shift check then failed on the working top (30,744 flops
on the chains against 30,747 scan flops: the three spare flops on ``tck`` are
on no chain by design), which ``78891ff`` mended.

make signoff-spare
------------------

``make signoff-spare`` ran in a clean clone of commit ``5f83bfb`` with an
empty ``build/``, from 11:03 on 27 December 2026 (112 min 6 s). Other work
shared the machine: a CI run at the lowest priority for its first
25 minutes of the sign-off, and short own sessions. It built 1.3's partition
and top from synthesis to GDS (the ``[frozen]`` start), the spare partition
from synthesis to GDS and its views from the sign-off extraction, the spare
top from synthesis to GDS beside the partition's sign-off run, the two whole
sign-off runs recorded one after the other (the partition's in 15 min, the
top's in 47 min), the spare checks beside the top's run, and every own script
on the spare layouts.

.. code-block:: text

    signoff: final-dpu_compact done (544 s)
    signoff: final-dpu_spare done (522 s)
    signoff: final-dpu_cluster_compact done (327 s)
    signoff: final-dpu_cluster_spare done (316 s)
    signoff: SIGNOFF PASS dpu_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    signoff: spare-check-dpu_cluster done (5 s)
    signoff: spare-check-dpu done (6 s)
    signoff: SIGNOFF PASS dpu_cluster_spare: 30 passed; not applicable: antenna, rebuilt, faults, record
    signoff: spare-scan-shift-dpu done (2 s)
    signoff: spare-scan-shift-dpu_cluster done (6 s)
    signoff: spare-reset-xcheck-dpu done (1 s)
    signoff: spare-reset-xcheck-dpu_cluster done (4 s)
    signoff: spare-bist-sim done (47 s)
    signoff: spare-tap-sim done (6 s)
    signoff: spare-flat-timing done (822 s)
    signoff: spare-slvt-share done (2 s)
    signoff: spare-hold-buffers done (2 s)
    signoff: spare-idle-power done (505 s)
    signoff: spare-ir-sum done (2 s)
    signoff: spare-clock-tree done (8 s)
    signoff: spare-clock-slew done (2 s)
    signoff: spare-scan-chains done (4 s)
    signoff: spare-flat-ports done (450 s)
    signoff: every step passed

The rebuilt spare partition's final DEF is byte for byte the working
build's, on which the metal-only trial ran, and so are its views. The
recorded figures are in ``runs/signoff.csv`` (17 for each spare level).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Setup / hold, func
     - +95.9 / +17.5 ps
     - +95.6 / +14.1 ps
   * - Die area
     - 24,790.6 um2
     - 231,316.7 um2
   * - Placed cells, of them spares
     - 25,364, 915
     - 16,424, 720
   * - Standard-cell area
     - 3,482.3 um2
     - 2,199.2 um2
   * - Power at the workload, typical
     - 48.63 mW
     - 391.60 mW (the cluster)
   * - Static drop at the workload
     - 0.205% VDD
     - 1.310% VDD
   * - Coverage, lines and branches
     - 99.71%, 98.24%
     - 99.47%, 97.33%
   * - Mutants caught
     - 27 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - Sign-off DRC markers
     - 0
     - 0

Own scripts: flat timing +96 ps setup and +14 ps hold in func and bist, +51 ps
setup in capture, 0.0 ps in shift at the start latches; BIST status hops +206 /
+184 ps and DRAM ports +133 / +23 ps flat; SLVT 2.39%, 0.83% and 2.28%; hold
buffers 2.79%, 6.14% and 3.04%; idle power 5.37%; drop at 1.25 times full load
0.256% and 1.638% VDD, summed 1.894% VDD and 1.525% VSS; scan chains of 221 and
222 flops in the partition and 1,920 to 1,929 in the cluster, shift simulations
passed; BIST done after 2,985 cycles with a fault found in each of the 96
macros; the TAP's 47 checks; the four-state reset checks; clock skew 42.7 ps
and 67.2 ps, insertion 254.6 ps and 544.1 ps; the spare checks within 20.7 and
22.4 um (partition) and 47.2 and 42.5 um (top); flat timing against the top's run within 1.22 ps on every DRAM and host port (``dram0_rd_data[33]``, setup), DRAM outputs within 0.93 ps, host ports 0.00 ps.

The worst setup paths:

.. code-block:: text

    partition (func SS)  +95.9 ps  u_regfile.rs1_value[0]$_SDFF_PP0_/QN -> u_execute.ma_cause[0]$_SDFF_PP0_/D
    top (func SS)        +95.6 ps  host_req_dpu[7] -> u_host_west.u_input.out_data[153]$_DFFE_PP_/D
    flat (capture slow)  +50.6 ps  rst_n -> g_dpu[7].u_dpu/u_execute.ma_result[17]$_SDFF_PP0_/D

CI
--

``.ci/run`` from a clean clone of ``ac0d32d``, the commit that records these
figures, with an empty HOME on an idle machine: 25 checks passed, none failed,
in 15 min 3 s, the spare lane's flow through placement, floorplan check, spare
check and its bad input, equivalence, early runs of both spare levels and the
partition's views among them. A clean clone of ``21fc2b6`` had passed the same
25 at the lowest priority beside ``make signoff-spare`` in 25 min 28 s.

Release runs
------------

The figures were committed in ``ac0d32d``. In a fresh clone of it, on a new
machine with an empty build folder, the flows of the compact outline (the
frozen start) and of both spare levels were rebuilt with ``make
final-dpu_compact final-dpu_spare final-dpu_cluster_compact
final-dpu_cluster_spare`` (46 min), and the committed pictures of both spare
layouts and of the partition's congestion came out byte for byte. Then
``signoff run --release`` ran on each spare level in turn, at eight jobs:

.. code-block:: text

    SIGNOFF PASS dpu_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dpu_cluster_spare: 31 passed; not applicable: antenna, rebuilt, faults

The partition's run took 26 min (drc 1,372 s) and the top's 79 min 48 s (drc
4,779 s, mutants 3,116 s), longer than the figures run's because the work of
release 1.5 shared the machine. ``record`` held 19 of 19 figures at each level
to ``runs/signoff.csv``, so the rebuilt layouts give the committed figures.
``make spare-scan-chains`` and ``make handoff-spare`` then built
``build/handoff-1.4``: 20 files a level with the spare lists and the scan
descriptions, the manifests clean at ``ac0d32d``, and the check of the top's
views passed (worst setup in func 95.6 ps in the views and in sign-off's
timing, every port group within 0.6 ps):

.. code-block:: text

    manifest: build/handoff-1.4/dpu/manifest.tsv, 20 files, commit ac0d32dddff8 (clean)
    manifest: build/handoff-1.4/dpu_cluster/manifest.tsv, 20 files, commit ac0d32dddff8 (clean)
    views: PASS (0 failures, tolerance 2.0 ps)

Release 1.4 is commit ``ac0d32d``.

Not checked
-----------

``make signoff`` over all ten configurations has not run.
The spare partition's global route leaves 32 gcell edges one track over the
adjusted capacity (free tracks, detailed route clean). The metal-only trial's
limits are in its record.
