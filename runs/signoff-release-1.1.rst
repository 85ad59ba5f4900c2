Sign-off of release 1.1
=======================

``make signoff`` ran in a clean clone of commit ``5b8055e``, with an empty
``build/``. It rebuilt release 1.0 from the RTL to GDS, made ECO 1 on the
routed 1.0 partition, and ran the four sign-off configurations and every own
script on both releases' layouts. It took 146 min 44 s on 15 cores, and every step passed. The flows
took 13 min together (partition 5 min 24 s, ECO 1 stage and views 1 min 59 s,
top 5 min 11 s beside the partition's sign-off, the top's 1.1 GDS 26 s). The
four whole sign-off runs went one at a time: ``dpu`` 14 min 40 s, ``dpu_eco1``
14 min 40 s, ``dpu_cluster_eco1`` 46 min 7 s (drc 2,758 s) and ``dpu_cluster``
43 min 54 s (drc 2,628 s), with the 1.1 scripts beside the last. 1.0's scripts
followed. A CI run from a clean clone shared the machine for 22 minutes during
``dpu_cluster``'s run. The 1.0 layouts of both levels equal,
byte for byte, those of release 1.0 (``26958f4``), and the ECO's layout equals
that of the working build.

.. code-block:: text

    signoff: final-dpu done (324 s)
    signoff: final-dpu_eco1 done (119 s)
    signoff: final-dpu_cluster done (311 s)
    signoff: final-dpu_cluster_eco1 done (26 s)
    signoff: SIGNOFF PASS dpu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: SIGNOFF PASS dpu_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    signoff: SIGNOFF PASS dpu_cluster_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
    signoff: SIGNOFF PASS dpu_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    signoff: eco1-scan-shift-dpu done (2 s)
    signoff: eco1-scan-shift-dpu_cluster done (5 s)
    signoff: eco1-reset-xcheck-dpu done (1 s)
    signoff: eco1-reset-xcheck-dpu_cluster done (2 s)
    signoff: eco1-bist-sim done (31 s)
    signoff: eco1-tap-sim done (5 s)
    signoff: eco1-flat-timing done (751 s)
    signoff: eco1-slvt-share done (3 s)
    signoff: eco1-hold-buffers done (2 s)
    signoff: eco1-idle-power done (455 s)
    signoff: eco1-ir-sum done (1 s)
    signoff: eco1-clock-tree done (6 s)
    signoff: eco1-clock-slew done (1 s)
    signoff: scan-shift-dpu done (1 s)
    ...
    signoff: clock-slew done (1 s)
    signoff: eco1-scan-chains done (3 s)
    signoff: every step passed

Each sign-off run wrote its figures with ``--record`` into
``runs/signoff.csv``. ``make signoff`` also rewrote the scan chain
descriptions under ``doc/scan/`` and the top's power sources in
``signoff/dpu_cluster.toml``, equal to the committed ones, and the ECO's
configurations from them, so ``runs/signoff.csv`` was the one file that the
run changed. It is committed from this run.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dpu``
     - ``dpu_eco1``
     - ``dpu_cluster``
     - ``dpu_cluster_eco1``
   * - Setup, slow corner, func
     - +120.2 ps
     - +120.2 ps
     - +48.5 ps
     - +48.5 ps
   * - Setup in shift
     - +682.4 ps
     - +683.3 ps
     - 0.0 ps (start latches borrow)
     - 0.0 ps (the same)
   * - Hold, fast corner
     - +18.5 ps
     - +18.5 ps
     - +16.6 ps
     - +16.6 ps
   * - Placed cells (the top's own)
     - 23,938
     - 24,072
     - 15,858
     - 15,858
   * - Static drop VDD at full load (bar)
     - 0.318% (0.6%)
     - 0.318% (0.6%)
     - 1.599% (1.8%)
     - 1.599% (1.8%)
   * - Lines / branches covered
     - 99.7% / 98.2%
     - 99.7% / 98.2%
     - 99.5% / 97.3%
     - 99.5% / 97.3%
   * - Mutants caught, all / control
     - 27 of 30 / 19 of 20
     - 27 of 30 / 19 of 20
     - 28 of 30 / 19 of 20
     - 28 of 30 / 19 of 20
   * - DRC markers judged
     - 0
     - 0
     - 0
     - 0

ECO goals
---------

The ECO configurations hold these goals; the 1.0 run's figures stand beside
them.

.. list-table::
   :header-rows: 1

   * - Goal
     - Bound
     - 1.0
     - ``dpu_eco1``
     - ``dpu_cluster_eco1``
   * - Cells added (partition; top)
     - at most 140; 0
     - -
     - 134
     - 0
   * - Cells removed, moved, resized
     - 0
     - -
     - 0, 0, 0
     - 0, 0, 0
   * - Nets rerouted (partition; top)
     - at most 300; 0
     - -
     - 275
     - 0
   * - Setup slack (sign-off's worst, all modes)
     - at least 0
     - +120.2 ps; 0.0 ps
     - +120.2 ps
     - 0.0 ps
   * - Hold slack
     - at least 0
     - +18.5 ps; +16.6 ps
     - +18.5 ps
     - +16.6 ps
   * - Static drop at full load
     - at most 0.6%; 1.8%
     - 0.318%; 1.599%
     - 0.318%
     - 1.599%
   * - DRC violations
     - 0
     - 0; 0
     - 0
     - 0

The ``frozen`` check of ``dpu_eco1`` kept ports, pins, pin order, outline,
placement and clock tree with 0 changes; that of ``dpu_cluster_eco1`` kept
those, the netlist, the base layers and every routing and cut layer, 27 items
with 0 changes. A setup slack of 0.0 ps at the top is the shift mode's, at the
scan segments' start latches, which borrow time.

Own scripts
-----------

Every own script passed on both releases' layouts. The figures of 1.1 and,
where they differ, of 1.0 from the same run:

.. list-table::
   :header-rows: 1

   * - Script
     - Release 1.1
     - Release 1.0
   * - Flat timing, worst over every mode
     - setup +29 ps (0.0 ps in shift), hold +17 ps
     - setup +30 ps
   * - SLVT share, partition / top / cluster
     - 2.43% / 0.76% / 2.30%
     - 2.44% / 0.76% / 2.31%
   * - Hold buffers, partition / top / cluster
     - 2.66% / 3.83% / 2.75%
     - 2.67% / 3.83% / 2.76%
   * - Idle power against full load
     - 4.67%
     - the same
   * - Static drop at 1.25 times full load, summed VDD / VSS
     - 2.396% / 2.202%
     - the same
   * - Partition ``clk`` skew and insertion, slow
     - 38.6 ps, 237.8 ps
     - 38.6 ps, 237.6 ps
   * - Scan shift, reset, BIST, TAP
     - pass on both levels; BIST done after 2,984 cycles and each of the
       96 planted faults named; TAP 47 checks
     - the same

``eco1-scan-chains`` traced the chains from the 1.1 layouts and found them
equal to 1.0's committed descriptions past their comment lines.

Release runs
------------

The run's figures were committed as ``01b3a3c``, which differs from
``5b8055e`` only in documents and ``runs/signoff.csv``. ``signoff run
--release`` ran from a fresh clone of ``01b3a3c``, with a copy of this run's
``build/`` (``cp -a``, 30 s), so that the release was judged on exactly the
committed files and the layouts that they build:

.. code-block:: text

    SIGNOFF PASS dpu_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dpu_cluster_eco1: 31 passed; not applicable: antenna, rebuilt, faults

The partition's release run took 13 min 30 s and the top's 44 min 51 s (drc
2,681 s). Both held their figures to those that ``make signoff`` had recorded
(``record``, 19 of 19 items each), both passed ``frozen`` and their goals
again, and the top's ``levels`` check found the patched partition's own run
passed on the same GDS and RTL. Release 1.1 is commit ``01b3a3c``.

``make handoff`` in the same clone first failed on the 1.1 partition's
manifest: it matched sign-off's inputs by file name under ``build/dpu``, where
the ECO runs also read the 1.0 DEF as their ``[frozen]`` start. Matching built
files by their whole path (commits ``66dcc8e`` and ``eff7d27``, which change
only ``scripts/handoff/manifest.py``) mended it. At ``eff7d27`` ``make
handoff`` built ``build/handoff/`` and ``build/handoff-1.1/``, every manifest
clean, and the check of the top's 1.1 views passed (worst setup in func
47.0 ps in the views' session against 48.5 ps at sign-off, 2 ps tolerance).

Not checked
-----------

The DRC deck samples windows of the die, and the kit has no LVS deck, as the
runs note. The ECO's patch logic was written for the layout's nets, not
derived by a tool; equiv and rtl prove the patched netlist equal to the
patched RTL. Flat timing still takes its port reference over both levels'
registers (review F7).
