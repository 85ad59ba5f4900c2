Spare partition: metal-only trial
=================================

Before release 1.4 goes out, one metal-only change uses its spares on a
scratch copy of the routed partition, without changing the function, and is
signed off against the 1.4 database. Nothing of it is released.
``make spare-trial`` copies ``build/dpu_spare/6_final.*`` to
``build/spare_trial/start`` and runs ``flow/dpu_spare/metal_trial.tcl`` on the
copy; ``make signoff-spare_trial`` streams its GDS and runs the sign-off
command on it (``signoff/dpu_spare_trial.toml``). The script is the starting
point for the first real change. The figures below are from ``make spare-trial
signoff-spare_trial`` on the working build of commit ``5f83bfb``, whose
``build/dpu_spare/6_final.def`` is byte for byte the one that ``make
signoff-spare`` rebuilt from a clean clone (*Sign-off of release 1.4*); a run
at four threads before it picked the same spares and passed the same checks.

The change
----------

.. list-table::
   :header-rows: 1

   * - Use
     - Spares
     - Place (um)
     - Nets
   * - An inverter pair put into a net
     - ``spare_g13_inv0``, ``spare_g13_inv1``
     - (24.7, 152.8), in the pair gap of the north band's first bank pair
     - ``_06293_`` (driven by a NOR2x1) now feeds only ``inv0``; its eight
       loads, the A1 inputs of AO331 cells on the write data of the pair's
       bank 1, hang on ``inv1``
   * - A spare flop as a register's clone
     - ``spare_g53_flop0``, on ``clk``
     - (65.9, 54.0), in the instruction memories' gap in the south band
     - the spare's D moves from its tie net to the D net of
       ``u_host_if.queue_count[0]``, on the same clock leaf 1.2 um away, and
       two of that register's three functional loads (``_29910_/A``,
       ``_29911_/B3``) move to the spare's QN net, which still feeds the
       spare's scan successor

Both groups lie in crowded pair gaps. The tie cells stay; the used pins leave
their tie nets. The script checks before the edit that the spares are still on
their tie nets and that the flop and the register share a clock branch and a
cell, and after routing that every one of the 60,929 instances has its master,
place and status of the start database. Eight nets were routed again, with an
incremental global route and a detailed route that ended with no violation.

Sign-off
--------

``make signoff-spare_trial`` runs the checks that a metal-only change can
break: ``frozen`` against ``build/dpu_spare/6_final.def`` keeping
``base_layers``, ``ports``, ``pins``, ``pin_order`` and ``outline``; ``rtl`` and
``equiv``; ``structure``; ``drc``, ``lvs`` and ``routing``; ``parasitics``,
``slack``, ``clocks`` and ``electrical``.

.. code-block:: text

    PASS  structure    7 of 7 items passed, 49 s
    PASS  frozen       5 of 5 items passed, 98 s
    PASS  lvs          7 of 7 items passed, 141 s
    PASS  routing      6 of 6 items passed, 189 s
    PASS  electrical   25 of 25 items passed, 425 s
    PASS  parasitics   3 of 3 items passed, 427 s
    PASS  slack        72 of 72 items passed, 428 s
    PASS  rtl          6 of 6 items passed, 436 s
    PASS  equiv        6 of 6 items passed, 574 s
    PASS  clocks       32 of 32 items passed, 891 s
    PASS  drc          3 of 3 items passed, 934 s
    SIGNOFF PARTIAL dpu_spare_trial (not signed off): 11 passed; not run: lock, design, ...

The frozen check counted no cell added, removed, resized or moved, and 8 nets
rerouted. The rtl check proved the next state of all 3,481 registers, the
clone among them.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - 1.4
     - Trial
   * - Sign-off setup, func SS
     - +95.9 ps
     - +95.9 ps
   * - Sign-off hold, func FF
     - +17.5 ps
     - +17.5 ps
   * - Setup at the pair's loads
     - +337.6 ps
     - +308.7 ps
   * - Hold at the moved loads
     - +103.1 ps
     - +97.9 ps
   * - Router markers
     - 0
     - 0

The NOR gate drives one input instead of eight and gets 24.5 ps faster, and
the two inverters take 57.7 ps, so the pair's loads lose 28.9 ps of their
337.6 ps.

Not checked
-----------

The sign-off DRC deck runs on a sample of the die's windows (54 of 266), which
need not hold the change. The same deck was run by hand on three 10 um
windows around the two groups, cut from the 1.4 and the trial GDS: every
marker there is of a rule that sign-off leaves unjudged for stock blocks, and
the trial adds two M4.S.5 markers in one window (54 against 52). Crossings,
power, drop, gate-level simulation and a scan flush were not run on the copy.
The project's own equivalence hook (``tools/equiv.sh``) proves the 1.4 netlist
and the trial with the clone taken back, but ends without a proof (exit 2) on
the clone, which it cannot pair with its original; the sign-off ``rtl`` and
``equiv`` checks prove it. The net and register names in the script fit this
layout only, and the script stops before any edit if they do not.
