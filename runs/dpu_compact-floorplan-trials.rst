Compact partition: floorplan trials
===================================

The compact partition needs a die of at most 27,860 um2, and the cluster's goal
holds each partition to 151.5 um of width. We kept 1.0's height (two macro
bands of 84 um and an 11 um middle band) and let the wider band set the width:
three facing bank pairs with their 2.16 um back gaps. Each trial ran the
partition's floorplan and placement stages and then a global route of the
placed database (``make trial-dpu_compact``, which runs
``flow/dpu_compact/trial_route.tcl``), with no clock tree and no repair on
the routes. The trials differ in the macro arrangement, the pair gap, the
place of the DRAM pins, the middle band and the router's layer adjustment on
M6.

Cell area by module
-------------------

``make module-areas-dpu_compact`` synthesizes the three modules that share the
middle band on their own, as for the partition:

.. code-block:: text

    dpu_dma: 5352 cells, 1371 registers, 763.2 um2 of standard cells (macros left out)
    dpu_wmem: 5429 cells, 139 registers, 708.2 um2 of standard cells (macros left out)
    dpu_lsu: 383 cells, 90 registers, 50.2 um2 of standard cells (macros left out)

Together they need 1,522 um2 of cells, against 936 to 986 um2 of placeable
middle band, so they can not all stand there. In the first trials the placer
kept the working memory's muxes and arbitration in the middle band and put
the DMA engine, whose registers are mostly the sixteen descriptors, into the
free region beside the macros: in the south band for six banks north and two
south (six_two), and in the north band beside the register files for four
and four (four_four).

Trials
------

Overflow counts the tracks over the adjusted capacity after the router's last
pass. Setup slack is read on the global routes at the slow corner, before
any clock tree or repair. The last four columns are the worst setup slack to
the load return registers (``u_lsu.wb_value``), of the DMA's reads of the
banks (``u_wmem.dma_select`` to ``u_dma.wr_data``), from the DRAM inputs and
to the DRAM outputs. The figures of every trial come from its
``trial_route.log`` in ``build/dpu_compact_trial/``, rerun on the saved
placement at three threads.

.. list-table::
   :header-rows: 1

   * - Trial
     - Arrangement, gap (um)
     - Die (um)
     - Util.
     - DRAM pins
     - M6 adj.
     - Overflow (M6)
     - Die over 100%
     - WNS (ps)
     - Load, DMA, DRAM in, out (ps)
   * - t1
     - six_two, 9.62
     - 135.6 x 181.2
     - 72.3%
     - spread
     - 0.25
     - 2,055 (1,716)
     - 6.1%
     - -50.6
     - -50.6, -1.2, 8.1, 62.4
   * - t2
     - four_four, 9.62
     - 135.6 x 181.2
     - 72.3%
     - spread
     - 0.25
     - 1,692 (890)
     - 5.7%
     - -44.4
     - 68.8, 326.9, 124.5, 300.9
   * - t3
     - six_two, 12.01
     - 142.8 x 181.2
     - 68.6%
     - spread
     - 0.25
     - 1,391 (884)
     - 3.9%
     - -27.2
     - -27.2, 15.2, 43.0, 49.1
   * - t4
     - six_two, 9.62
     - 135.6 x 181.2
     - 72.3%
     - east
     - 0.25
     - 1,957 (1,235)
     - 6.4%
     - -250.2
     - -25.7, -65.3, -5.9, 65.4
   * - t5
     - six_two, 12.01
     - 142.8 x 181.2
     - 68.6%
     - east
     - 0.25
     - 1,511 (1,046)
     - 4.9%
     - -125.4
     - -37.5, -125.4, 14.3, 112.8
   * - t6
     - four_four, 9.62
     - 135.6 x 181.2
     - 72.3%
     - east
     - 0.25
     - 1,424 (870)
     - 5.0%
     - +35.0
     - 90.0, 176.5, 138.0, 279.6
   * - t7
     - six_two, 12.01, middle 16.41
     - 142.8 x 186.6
     - 66.6%
     - east
     - 0.10
     - 45 (1)
     - 9.3%
     - +3.0
     - 3.0, 95.6, 130.5, 144.4
   * - t8
     - four_four, 12.01, middle 16.41
     - 142.8 x 186.6
     - 66.6%
     - east
     - 0.10
     - 3 (0)
     - 9.4%
     - -32.3
     - 199.2, -32.3, 60.2, 265.9
   * - t9
     - six_two, 12.01
     - 142.8 x 181.2
     - 68.6%
     - east
     - 0.10
     - 15 (0)
     - 12.7%
     - -79.8
     - -17.2, -79.8, -5.8, 83.7
   * - t10
     - four_four, 9.62
     - 135.6 x 181.2
     - 72.3%
     - east
     - 0.10
     - 13 (3)
     - 14.6%
     - +15.9
     - 102.5, 176.2, 134.0, 279.3
   * - t11
     - four_four, 12.01
     - 142.8 x 181.2
     - 68.6%
     - east
     - 0.10
     - 86 (11)
     - 17.5%
     - -50.3
     - 71.8, -50.3, 101.9, 292.8

What the trials showed
----------------------

The first three trials spread the DRAM pins over the north edge in 1.0's
order, scaled to the new width. The congestion map of t1 showed the overflow
in vertical stripes over the north band around the centre, nearly all on M6.
Over the macros only M5 and M6 are free, so every wire that must move east or
west there takes M6, and the DRAM wires did: the DMA engine stood in the free
region to the south-east (six_two) or north-east (four_four), away from most
of its pins. From t4 on the DRAM pins keep 1.0's order but are packed six M5
tracks apart (0.288 um) at the east end of the north edge, above that free
region, so they run straight down on M5. That alone was not enough. The rest
of the overflow sat on M6 over the macros next to the middle band, where the
working memory's 128-bit buses run east and west beyond the band's 11 um.
M6 over a macro has no cell pins and few vias, so the router's 0.25
adjustment there stood for no real blockage. With M6 at 0.10 (t7 to t11),
the overflow fell from 1,391 to 2,055 tracks to between 3 and 86, while the
area above 100% of the detailed router's capacity rose to 9% to 18%, the same
spots that 1.0's first placements showed at 121% to 123%.

A taller middle band (t7, t8) left the least overflow, but it changes the
cluster's height and the west edge's pin places. The six_two trials put the
DMA engine in the south band, about 100 um from its pins, and their worst
paths were the DMA's reads of the banks and the DRAM inputs (t9: -79.8 and
-5.8 ps). In four_four the DMA engine stands right under its pins, beside the
register files and the pipeline, and the DRAM paths kept 100 ps or more.

Choice
------

We took four_four at 1.0's height, with the DRAM pins at the east end and M6
at 0.10. The narrowest outline, 135.6 um (t10), is 0.749 as wide as it is
tall, just under the plan's 0.75, so the pair gap is 10.0 um: the die is
136.836 x 181.170 um (24,791 um2, 0.755, 71.6% of the core at synthesis).
``make final-dpu_compact`` with these settings gave:

.. code-block:: text

    3_place: setup WNS 109.5 ps TNS 0.0 ps (slow), hold WNS 18.6 ps TNS 0.0 ps (fast)
    [INFO GRT-9010] 27 gcell edges exceed the adjusted capacity by 27 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (98.0, 107.2) (100.3, 109.4) um: 123% of what detailed routing can fill; 14.4% of the die is above 100%.
    5_groute_repair slow          setup WNS    20.8 TNS       0.0  hold WNS    49.2 TNS       0.0
    [INFO DRT-0199]   Number of violations = 0.
    6_final slow          setup WNS    62.9 TNS       0.0  hold WNS    37.6 TNS       0.0
    6_final fast          setup WNS   217.9 TNS       0.0  hold WNS    18.6 TNS       0.0

Not checked
-----------

Each trial ran with one placement seed, and no trial was routed in detail but
the chosen one. The trial figures before the clock tree and repair are
estimates from global routing. The first runs of t1 to t6 were at four
threads; the table gives the reruns at three, which read the same overflow
and worst slack where we compared them (t1 and t9).
