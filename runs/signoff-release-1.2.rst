Sign-off of release 1.2
=======================

Release 1.2, the 900 MHz grade, was signed off in two runs. The first, a
``make signoff`` of all six configurations, signed 1.0 and 1.1 off again and
left the grade open on the locked bench. The second, ``make signoff-900``,
rebuilt and signed off the grade alone once its bench carried the grade's own
patch. 1.0 and 1.1 stand on the first.

All six configurations
----------------------

``make signoff`` ran in a clean clone of commit ``8d324a7``, with an empty
``build/``. It rebuilt release 1.0 from the RTL to GDS, made ECO 1 on the
routed 1.0 partition, built the 900 MHz grade from the RTL to GDS at both
levels, and ran the six sign-off configurations one at a time and every own
script on each release's layouts. It took 244 min 22 s on 15 cores. The flows took
28 min together (partition 5 min 27 s, ECO 1 stage and views 2 min 13 s,
grade partition 5 min 37 s, then beside the partitions' sign-off runs the 1.0
top 6 min 25 s, the top's 1.1 GDS 26 s and the grade's top 7 min 39 s). The
whole sign-off runs took ``dpu`` 15 min, ``dpu_eco1`` 14 min, ``dpu_900``
21 min, ``dpu_cluster_eco1`` 55 min, ``dpu_cluster`` 49 min and
``dpu_cluster_900`` 57 min (drc most of it); a CI run from a clean clone shared the machine
twice for 22 minutes. The 1.0 layouts of both levels equal, byte for byte,
those of release 1.0, and the ECO's layout that of release 1.1.

.. code-block:: text

    signoff: final-dpu done (327 s)
    signoff: final-dpu_eco1 done (133 s)
    signoff: final-dpu_900 done (337 s)
    signoff: final-dpu_cluster done (385 s)
    signoff: final-dpu_cluster_eco1 done (26 s)
    signoff: final-dpu_cluster_900 done (459 s)
    signoff: SIGNOFF PASS dpu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: SIGNOFF PASS dpu_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    signoff: SIGNOFF OPEN dpu_900 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults, record
    signoff: SIGNOFF PASS dpu_cluster_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
    signoff: SIGNOFF PASS dpu_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    signoff: SIGNOFF OPEN dpu_cluster_900 (not signed off): 29 passed; open: levels; not applicable: antenna, rebuilt, faults, record
    signoff: g900-scan-shift-dpu done (2 s)
    signoff: g900-scan-shift-dpu_cluster done (5 s)
    signoff: g900-reset-xcheck-dpu done (1 s)
    signoff: g900-reset-xcheck-dpu_cluster done (2 s)
    signoff: g900-bist-sim done (33 s)
    signoff: g900-tap-sim done (5 s)
    signoff: g900-flat-timing done (857 s)
    signoff: g900-slvt-share done (2 s)
    signoff: g900-hold-buffers done (2 s)
    signoff: g900-idle-power done (496 s)
    signoff: g900-ir-sum done (1 s)
    signoff: g900-clock-tree done (9 s)
    signoff: g900-clock-slew done (1 s)
    signoff: g900-scan-chains done (4 s)
    signoff: 2 steps failed: signoff-level-dpu_900 signoff-level-dpu_cluster_900 

The grade's partition is SIGNOFF OPEN. Every check passed but bench,
coverage, mutants and gatesim, which are open on the rows of ``tb/pending``:
the locked bench's counter-clear runs count 8 ``clk`` cycles to a ``ring_clk``
cycle, as at 1.25 ns, and at 1.111 ns there are 9::

    fail run/test=clear: BENCH FAIL clear: 33 errors, after: ERROR 8078000 cycle 7265: one thread:
        CYCLES read 16 ring_clk cycles after a clear is 143, expected 127 with an event every cycle

The grade's top is SIGNOFF OPEN with 29 checks passed: its ``levels``
check stays open because the partition's own run is open, and every other
check passed, ``frozen`` with no change to ports, pins, pin order or outline
(1,802 pins). 1.0's and 1.1's levels passed as in release 1.1, and 1.0's
scripts ran beside the grade's top, all passing; flat timing now reads +49 ps
on 1.1 with the port reference of sign-off (review F7).

Each sign-off run wrote its figures with ``--record`` into
``runs/signoff.csv``, which is committed from this run with both grade layout
pictures.

The grade alone
---------------

Between ``8d324a7`` and ``dff077e`` nothing that 1.0 and 1.1 build from
changed. Over their inputs (``rtl``, ``tb``, ``constraints/dpu``,
``constraints/dpu_cluster``, ``flow/dpu*`` and ``flow/dpu_cluster*`` but the
grade's, ``flow/lib``, ECO 1's files in ``eco``, the four design descriptions
and sign-off configurations of 1.0 and 1.1 with their limits, ``tools`` and
``models``) ``git diff --stat 8d324a7 dff077e`` shows only::

     tb/pending | 8 --------
     1 file changed, 8 deletions(-)

and ``tb/pending`` held rows of ``dpu_900`` only. The shared make files only
add the grade's steps: the ``Makefile`` includes ``eco/grade900.mk`` (the
grade's bench copy and its two bench checks) and adds ``make signoff-900``;
``scripts/signoff.sh`` gains the grade-only branch, and a run whose list of
failed steps disappears now fails; ``scripts/handoff.mk`` takes each level's
configuration, constraints, sign-off folder and top views script as variables
whose defaults are the names it used before; ``scripts/ci.sh`` adds the
grade's design and bench checks. The floorplan check also traces chains
through clock inverters (``a4f3f2b``), which CI runs on 1.0's partition and
which passes there.

``make signoff-900`` ran in a clean clone of ``dff077e`` with an empty
``build/`` and took 102 min 5 s. It built the 1.0
partition and top, which give the grade its footprint and ``[frozen]``
starts, and the grade's levels from synthesis to GDS, ran the two grade
sign-off runs one after the other, and then every own script on the grade. A
CI run from a clean clone of the same commit shared the machine for its first
20 minutes. Every layout, GDS and view came out byte for byte as in the
``8d324a7`` run, and so did every recorded figure: the sign-off runs rewrote
``runs/signoff.csv`` and left it unchanged.

.. code-block:: text

    signoff: final-dpu done (330 s)
    signoff: final-dpu_900 done (361 s)
    signoff: final-dpu_cluster done (392 s)
    signoff: final-dpu_cluster_900 done (349 s)
    signoff: SIGNOFF PASS dpu_900: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    signoff: SIGNOFF PASS dpu_cluster_900: 30 passed; not applicable: antenna, rebuilt, faults, record

The partition's run took 17 min and the top's 51 min, of which drc took
3,068 s. The partition's bench, coverage, gatesim and mutants now pass with the
grade's bench (times count from the start of the run, whose checks run side by
side)::

    PASS  bench        16 of 16 items passed, 736 s
    PASS  coverage     3 of 3 items passed, 804 s
    PASS  gatesim      24 of 24 items passed, 952 s
    PASS  mutants      2 of 2 items passed, 1000 s

Coverage (99.71% of lines, 98.24% of branches) and the mutants caught (27 of
30, and 19 of 20 in control logic) equal ``dpu_eco1``'s on the same RTL, and the same four mutants survive (*dpu_900:
the counter-clear runs at the grade's clock ratio*). The top's ``levels``
check found the partition's run passed on the same GDS and RTL. Every own
script passed on the grade after the two runs, and the figures of flat
timing, SLVT share, hold buffers, idle power, the drop sum, the clock trees and
clock slew equal the ``8d324a7`` run's line for line (below).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dpu_900``
     - ``dpu_cluster_900``
     - 1.1 (``dpu_eco1``, ``dpu_cluster_eco1``)
   * - Setup, slow corner, func
     - +58.2 ps
     - +54.2 ps
     - +120.2 ps, +48.5 ps
   * - Hold, fast corner
     - +16.7 ps
     - +16.3 ps
     - +18.5 ps, +16.6 ps
   * - Placed cells
     - 24,577
     - 16,552
     - 24,072, 15,858
   * - Power at the workload
     - 53.49 mW
     - 430.33 mW
     - 48.36 mW, 389.02 mW
   * - Static drop VDD at the workload (bar)
     - 0.205% (0.4%)
     - 1.349% (2.0%)
     - 0.318% (0.6%), 1.599% (1.8%)
   * - DRC markers judged
     - 0
     - 0
     - 0, 0

The grade's worst paths
-----------------------

The top's worst setup path in func, slow corner, from sign-off's report: the
host input stage, where repair had put the decode in SLVT and three hold
buffers on each side of it::

    Startpoint: host_req_dpu[5] (input port clocked by clk)
    Endpoint: u_host_west.u_input.out_data[149]$_DFFE_PP_
       0.6250    1.2350 v input external delay
       0.0207    1.2583 v input690/Y (BUFx3_ASAP7_75t_SL)
       0.0403    1.2986 v hold6415/Y (BUFx4_ASAP7_75t_R)
       0.0365    1.3758 v hold6417/Y (BUFx2_ASAP7_75t_R)
       0.0356    1.4114 v _13545_/Y (OA331x1_ASAP7_75t_SL)
       0.0222    1.4335 v _13546_/Y (AO21x1_ASAP7_75t_SL)
       0.0409    1.5443 v hold7058/Y (BUFx4_ASAP7_75t_R)
                 1.5443   data arrival time
                 1.5985   data required time      slack +0.0542

The partition's worst is a scan input into the ring stop (+58.2 ps), and its
worst output the BIST status (+137.6 ps); its worst hold is a host input
register (+16.7 ps). The top's global route before the detailed router left
23 gcells over capacity by one or two tracks in the central channel around
column 0's stage; the router finished clean (*dpu_cluster_900: the top laid out
again at 1.111 ns*).

Own scripts
-----------

Every own script passed on each release. The grade's figures:

.. list-table::
   :header-rows: 1

   * - Script
     - 1.2
   * - Flat timing, worst over every mode
     - setup +54 ps (0.0 ps in shift), hold +16 ps; status hops +434 ps setup
       (DPU 5 to 4) and +77 ps hold; DRAM ports +57 ps setup (DPU 3) and
       +19 ps hold
   * - SLVT share, partition / top / cluster
     - 6.69% / 3.09% / 6.41%
   * - Hold buffers, partition / top / cluster
     - 2.28% / 5.44% / 2.52%
   * - Idle power against full load
     - 4.90% (2.073 mW of 42.271 mW)
   * - Static drop at 1.25 times full load, partition / top / sum, VDD
     - 0.256% / 1.687% / 1.943% (shares 0.5%, 2.5%, 3%)
   * - ``clk`` skew and insertion, slow, partition / top
     - 31.2 ps, 261.8 ps / 26.0 ps, 580.9 ps
   * - Scan shift, reset, BIST, TAP
     - pass on both levels; BIST done after 3,036 cycles and each of the 96
       planted faults named; TAP 47 checks
   * - Scan chains (``g900-scan-chains``)
     - partition 16 chains of 213 to 214 flops, cluster 1,851 to 1,860

Release runs
------------

The grade's figures were committed as ``c419470``, which differs from
``dff077e`` only in documents and run records. ``signoff run --release`` ran
from a fresh clone of ``c419470``, with a copy of the ``make signoff-900``
run's ``build/`` (``cp -a``, 17 s), one level after the other at eight jobs:

.. code-block:: text

    SIGNOFF PASS dpu_900: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dpu_cluster_900: 31 passed; not applicable: antenna, rebuilt, faults

The partition's release run took 16 min 5 s and the top's 55 min 5 s (drc
3,294 s). Both held their figures to those that ``make signoff-900`` had
recorded (``record``, 19 of 19 items each), passed ``frozen`` (4 of 4) and
their goals again, and the top's ``levels`` check found the partition's own
run passed::

    PASS  bench        16 of 16 items passed, 400 s
    PASS  mutants      2 of 2 items passed, 957 s
    PASS  slack        72 of 72 items passed, 443 s      (dpu_900)
    PASS  slack        96 of 96 items passed, 126 s      (dpu_cluster_900)
    PASS  drc          3 of 3 items passed, 3294 s       (dpu_cluster_900)
    PASS  record       19 of 19 items passed, 0 s

Release 1.2 is commit ``c419470``.

Hand-off
--------

``make handoff-900`` in the same clone built ``build/handoff-1.2/`` in 45 s:
15 files a level (database, DEF, GDS, LEF, Liberty at slow, typical and fast,
netlist, SPEF at SS, TT and FF, and the four modes' constraints), each
manifest naming ``c419470`` as clean. The top's Liberty was written with the
grade's constraints (``constraints/dpu_cluster_900``), each mode's SDC matched
sign-off's effective constraints with no difference, and the check of the top's
views passed::

    manifest: build/handoff-1.2/dpu/manifest.tsv, 15 files, commit c4194700eb9a (clean)
    manifest: build/handoff-1.2/dpu_cluster/manifest.tsv, 15 files, commit c4194700eb9a (clean)
    slow: worst setup slack in func, this session 54.2 ps, sign-off 54.2 ps  ok
    slow: worst hold slack in func, this session 40.9 ps, sign-off 41.4 ps  ok
    views: PASS (0 failures, tolerance 2.0 ps)

Not checked
-----------

The DRC deck samples windows of the die, and the kit has no LVS deck, as the
runs note. Power and drop rest on the SRAM macros' typical-only views and are
estimates. 1.0's and 1.1's hand-offs were not built again in this clone;
they stand on their own release runs.
