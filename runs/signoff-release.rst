Sign-off of both levels and release 1.0
=======================================

``make signoff`` ran in a clean clone of commit ``26958f4``, with an empty
``build/``, and rebuilt both levels from the RTL to GDS before judging them.
It took 84 min 35 s on 15 cores: the partition's flow and views 4 min, its
whole sign-off 12 min, the top's flow 4 min, the top's whole sign-off 44 min
(drc alone 2,663 s) and the own scripts 20 min, during which a CI run shared
the machine. Both levels' layouts equal,
byte for byte, those that the working tree had built from the same files.

.. code-block:: text

    signoff: final-dpu done
    signoff: SIGNOFF PASS dpu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: final-dpu_cluster done
    signoff: SIGNOFF PASS dpu_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    signoff: scan-shift-dpu PASS
    signoff: scan-shift-dpu_cluster PASS
    signoff: reset-xcheck-dpu PASS
    signoff: reset-xcheck-dpu_cluster PASS
    signoff: bist-sim PASS
    signoff: tap-sim PASS
    signoff: scan-chains PASS
    signoff: flat-timing PASS
    signoff: slvt-share PASS
    signoff: hold-buffers PASS
    signoff: idle-power PASS
    signoff: ir-sum PASS
    signoff: clock-tree PASS
    signoff: clock-slew PASS

Both sign-off runs wrote their figures with ``--record`` into
``runs/signoff.csv``, which is committed from this run. ``make signoff`` also
rewrote the scan chain descriptions under ``doc/scan/`` from the final layouts.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dpu``
     - ``dpu_cluster``
   * - Setup, slow corner, func (shift)
     - +120.2 ps (+682.4 ps)
     - +48.5 ps (0.0 ps, the segments' start latches borrow)
   * - Hold, fast corner
     - +18.5 ps
     - +16.6 ps
   * - Placed cells
     - 23,938
     - 15,858 of the top's own
   * - Static drop VDD / VSS at full load
     - 0.318% / 0.261% (bar 0.6%)
     - 1.599% / 1.500% (bar 1.8%)
   * - Mutants caught, all / control
     - 27 of 30 / 19 of 20
     - 28 of 30 / 19 of 20
   * - DRC markers judged
     - 0
     - 0

The own scripts gave: flat hold +17 ps and flat setup +30 ps at worst over
every mode; SLVT 2.44% in the partition, 0.76% in the top and 2.31% over the
cluster; hold buffers 2.67%, 3.83% and 2.76% of cell area; idle power 4.67%
of full load (1.768 mW against 37.824 mW of standard cells); the static drop
at 1.25 times full load 2.396% VDD and 2.202% VSS summed, each level more than
10% under its share; skew 38.6 ps and insertion 237.6 ps on the partition's
``clk``, 41.3 ps and 584.3 ps on the top's, at the slow corner. The scan
shift simulation passed on all 16 chains of both levels (3,415 and 29,675
flops), the four-state reset check on both, BIST passed clean at 2,984 cycles
and named each of the 96 planted faults, and the TAP run passed its 47
checks.

Hand-off and release
--------------------

In the same clone, ``make handoff`` then built both levels' folders in 43.8 s
and the check of the top's views passed (*dpu_cluster: hand-off views*).
``signoff run --release`` followed on each level:

.. code-block:: text

    SIGNOFF PASS dpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dpu_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The partition's release run took 12 min 18 s and the top's 45 min 25 s
(drc 2,715 s). Both held their figures to the ones that ``make signoff`` had
recorded (``record``, 19 of 19 items each), and the top's ``levels`` check
found the partition's own whole run passed on the same GDS and RTL. Release
1.0 is commit ``26958f4``.

Not checked
-----------

The release runs were made on the tree that ``make signoff`` had left, whose
recorded figures and scan descriptions differ from the commit as described
above; those files are committed after the run. The DRC deck samples windows
of the die, and the kit has no LVS deck, as both runs note.
