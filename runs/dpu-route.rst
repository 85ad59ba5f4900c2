DPU: routing, fill and hold after extraction
============================================

The route stage (``make route-dpu``, ``flow/dpu/route.tcl``) takes the clocked
partition through global routing on M2 to M6, a repair in all four modes at
both corners on the global routes, fill, detailed routing and the antenna
check. The final stage (``make final-dpu``) saves the database, DEF and netlist,
extracts the wires, times every mode again, and writes the GDS, the LEF, the
three timing views and the picture. Four whole sign-off runs on the same
netlist (19,015 cells from synthesis) decided the present form. The figures
below are sign-off's.

.. list-table::
   :header-rows: 1

   * - Sign-off run
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Slew limit
     - Hold buffers
     - Cell area (um2)
   * - 1: first complete flow
     - +84.8
     - +6.8
     - 18 pins over, worst 332.8 ps
     - 991
     - 3,342.0
   * - 2: hold margin 35 ps on global routes
     - +52.2
     - +21.3
     - 28 pins over, worst 404.6 ps
     - 3,951 inserted
     - 3,550.3
   * - 3: estimates by the extraction rules, hold round on extracted wires
     - +64.3
     - +15.0
     - met
     - 987
     - 3,322.4
   * - 4: port budgets read again once the wires are valued
     - +64.3
     - +15.0
     - met
     - 1,069
     - 3,328.4

Hold after routing
------------------

Run 1 met every check of timing, but with 6.8 ps of hold at the fast corner in
shift, on the path from ``scan_in[6]`` to the first flop of chain 6 in the ring
stop. The global routes had shown 19.7 ps there after a repair with a 20 ps
margin. The difference lay in the wire from the input buffer at the pin to the
hold buffer beside the flop, about 80 um long:

.. code-block:: text

    estimate (global route):  hold6682/Y (BUFx4_ASAP7_75t_R)  40.86 ps   slack  24.77
    extraction:               hold6682/Y (BUFx4_ASAP7_75t_R)  24.43 ps   slack  -0.27

The estimates give such long wires up to 20 ps more at the fast corner than
extraction does, so a hold repair on them leaves these paths short. In func the
same path is the partition's tightest for setup, so it cannot simply take more
delay than it needs. Run 2 raised the hold margin on the global routes to
35 ps. That mended the path, but added hold buffers at some 2,700 endpoints
that did not need them.

Run 3 has the wire estimates of every stage follow the kit's extraction rules,
brings the margins back to 20 ps, and adds a round after detailed routing: the
layout is extracted, hold is repaired once more with a margin of 10 ps while
the standing cells are locked, and only the nets of the new cells are routed
again. In the last build that round added 150 hold buffers and rerouted 300
nets in 2 s without a marker.

The port budgets count from a reference register that ``at_mean_arrival``
picks as the one nearest the mean clock arrival. Sign-off reads the
constraints after extraction, while the flow had read them before any wire
was valued in the route and final stages. Run 4 reads them again after each
new valuation of the wires (global routes, extraction), so that the flow picks
its reference registers as sign-off does. The figures came out the same.

Slew on the scan enable
-----------------------

Runs 1 and 2 broke the 320 ps slew limit at the slow corner on the buffer tree
of ``scan_en``. Every mode holds ``scan_en`` by case analysis, and the flow's
timer gives a constant net no slew, so neither ``repair_design`` nor its
``-case_ports`` option saw the tree's inner nets:

.. code-block:: text

    with case analysis:     rebuffer143/Y ^ 0.00:0.00 v 0.00:0.00
    without:                rebuffer143/Y ^ 380.28:408.64 v 282.27:303.46

The repair of slew and load now runs with the case analysis on ``scan_en`` and
``scan_mode`` lifted in every mode, and a tenth of each limit in hand, and the
constraints are read again after it.

Fill
----

Filler cells put in after detailed routing took 368,082 instances of one and
two sites, which would have made the DEF, the GDS and sign-off's decks much
slower. Fill now goes in ahead of detailed routing, with decap cells of up to
ten sites first and fillers in the gaps that remain, in all three flavours:
56,630 cells. Since the router sees them, their metal causes no marker.

Routing figures
---------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Global route, M2 to M6, layer adjustment 0.25
     - No gcell edge short of tracks from the 7th round on. After 16 rounds,
       736 edges run over the adjusted capacity by 751 tracks, all within the
       real tracks. The tightest area, 111% at (67.3, 87.8) um, is where the
       middle band meets the instruction memory pair
   * - Detailed route
     - 0 markers after 8 iterations in 23 s, 477.5 mm of wire, 362,226 vias
   * - Antennas
     - 0 violations (the kit's LEF gives no antenna rules)
   * - Sign-off's routing and drc checks
     - 0 router violations, and 0 markers beyond the stock blocks' rules

Not checked
-----------

Sign-off's DRC deck ran on 73 of the die's 361 windows. The SRAM macros have no
layout, so the GDS holds them as empty cells.
