Spare partition: layout
=======================

The spare partition is the compact partition built again from synthesis with
spare groups inserted after the first placement (the plan's "Spare cells").
Synthesis and the floorplan are the compact outline's, and gave the same
netlist and floorplan DEF byte for byte. Only the placement stage differs
(``flow/dpu_spare/place.tcl``); the clock, route and final stages are the
compact outline's own scripts run on the spare build.

Sites
-----

The first sites came from 1.3's final layout alone: 48 groups, every cell
within 20 um of a group and every flop within 20 um of a spare flop on its
branch, on 1.3's coordinates. Placed with them, the partition passed the
spare check on every kind of gate (20.4 to 21.3 um against 25 um), but three
branches failed:

.. code-block:: text

    TARGET spare_check/dpu/branch/u_cg_dma.u_icg 30.2 25 FAIL
      1371 flops, 17 spare flops, farthest flop u_dma.low_half[7]$_SDFFE_PP0P_ at 30.2 um from spare_g40_flop1
    TARGET spare_check/dpu/branch/u_cg_wmem.u_icg 52.9 25 FAIL
      139 flops, 8 spare flops, farthest flop u_wmem.g_pair[3].u_pair.g_bank[1].u_bank.bist_mismatch$_SDFF_PP0_ at 52.9 um from spare_g22_flop1
    TARGET spare_check/dpu/branch/u_cg_imem.u_icg 25.6 25 FAIL
      6 flops, 1 spare flop, farthest flop u_fetch.g_macro[0].u_imem.compare_valid$_SDFF_PP0_ at 25.6 um from spare_g32_flop1

The cells cover the die densely, so a moved cell still has a group near it,
but a branch's flops are few in places, and the flops moved: between 1.3's
final layout and the spare placement the median flop of a branch moved 3.5 to
11 um and some more than 90 um (a working memory bank's BIST compare
registers among them). The site choice therefore ran again twice
(``flow/spare/sites.py --keep --placed``), each time keeping the earlier
sites and adding groups for the cells and flops of the latest placement that
lay outside the radius, until a placement held every distance under 23 um:

.. list-table:: Site rounds
   :header-rows: 1

   * - Round
     - Groups
     - Worst branch at placement
   * - 1.3's final layout
     - 48
     - working memory 52.9 um (fail)
   * - with the first placement
     - 54
     - DMA 28.9 um (fail), after the groups were placed at the nearest free
       spot instead of the first free one up
   * - with both placements
     - 61
     - working memory 22.4 um, pipeline 22.3 um (pass at 23 um)

The final layout holds the same figures (``make spare-check-dpu``): every kind
of gate within 20.3 to 20.7 um and every branch within 22.4 um.

Global route against 1.3
------------------------

.. list-table:: The route stage's first global route
   :header-rows: 1

   * - Layout
     - Edges over the adjusted capacity
     - Tightest area
     - Die above 100%
   * - 1.3 (``make final-dpu_compact``)
     - 27, then 26 after repair
     - (98.0, 104.9) (100.3, 107.2) um, 123%
     - 14.6% (14.4% in the floorplan trials' run)
   * - 1.4, 48 groups
     - 40, then 38
     - (60.4, 115.1) (62.7, 117.4) um, 123%
     - 16.6%
   * - 1.4, 61 groups
     - 32, then 30
     - (74.1, 53.6) (76.4, 55.9) um, 122%
     - 14.6%

Every edge over still has free tracks, and the detailed route ends with no
violation in each layout. The groups sit on tiles that the congestion map
(``runs/dpu_spare-congestion.png``) reads at 85% at worst. The 61 groups add
about 4% to the placed cells and move the tightest area from the register
file's pin edge to the instruction memory's pin edge in the south band.

M6 over the cell regions
------------------------

1.3 set M6's adjustment to 0.10 for the whole layer, for the macros' sake.
``make layer-use-dpu_compact`` and ``layer-use-dpu_spare`` read the detailed
route against the global route's demand, per gcell, with the supply straps
taken off the tracks:

.. list-table:: M6 in the cell regions
   :header-rows: 1

   * - Figure
     - 1.3
     - 1.4, 48 groups
     - 1.4, 61 groups
   * - Gcells in cell regions
     - 29,588
     - 29,588
     - 29,588
   * - Detailed use above 75% of the tracks left
     - 2,755
     - 2,708
     - 2,846
   * - Detailed use above 90% of the tracks left
     - 1,134
     - 1,083
     - 1,092
   * - Global demand above 75% (over capacity at 0.25)
     - 2,756
     - 2,998
     - 2,872
   * - Route markers
     - 0
     - 0
     - 0

The middle band fills M6 most (median use 67% to 72% of the tracks left, and
the 90th percentile at 99% to 100%), the pair gaps have about 500 gcells
above 75%, and the east region stays under 75% but for a few dozen gcells.
The detailed route fills the cell regions' M6 beyond what 0.25 would allow
in about 2,700 to 2,850 gcells and routes clean, so the layer-wide 0.10 is borne out
there, and a region adjustment of 0.25 would overflow where the demand is.
It would only suit the east region, which does not need it. We kept the
layer-wide figure. No global route at 0.25 was run; the comparison rests on
the demand of the routes that were run.

Timing
------

.. code-block:: text

    3_place: setup WNS 64.5 ps TNS 0.0 ps (slow), hold WNS 16.0 ps TNS 0.0 ps (fast)
    4_cts: setup WNS 67.8 ps TNS 0.0 ps (slow), hold WNS 20.0 ps TNS 0.0 ps (fast)
    6_final slow          setup WNS    88.6 TNS       0.0  hold WNS    46.3 TNS       0.0
    6_final fast          setup WNS   246.3 TNS       0.0  hold WNS    18.4 TNS       0.0

against 1.3's 63.5 and 16.5 ps at the final stage. The 48-group layout was
signed off once whole, as a working run, with no check failed but
``record`` (no figures recorded yet); it showed the spares through the
structure, equivalence, LVS, gate-level simulation and clock checks.

Not checked
-----------

The site rounds used one placement seed. A later layout that moves flops
again may need another round; the spare check in CI fails when it does. The
M6 reading counts demand and use per gcell with the supply straps taken off;
it is not the router's own accounting.
