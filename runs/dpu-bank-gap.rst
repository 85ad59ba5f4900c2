DPU: spacing of the bank pairs and placement density
====================================================

The first placement's routability estimate called the die crowded, with the
hot spots in the gaps of the bank pairs, in the middle band and at the pin edge
of the register file macros. The gap of a pair (9.6 um) is what remains of the
core width after eight macros and three back-to-back spaces of 2.16 um, so we
tried two changes: the pairs abutting back to back, which widens every gap to
11.2 um, and that together with a lower global placement density (0.50 in
place of 0.62). Each variant ran ``make place-dpu`` and then a global route of
its placed database on M2 to M6 (``global_route -allow_congestion``). These
runs came before the cluster's pin plan, with the south edge pins placed by
the placer.

.. list-table::
   :header-rows: 1

   * - Variant
     - Setup WNS (ps)
     - Die above 100%
     - Tightest area
     - Global route usage
     - Wire (mm)
   * - Back gap 2.16 um, density 0.62
     - +98.5
     - 10.0%
     - 123%, register file pins
     - 20.9%
     - 556
   * - Back gap 0, density 0.62
     - +120.1
     - 14.9%
     - 121%, bank gap
     - 20.3%
     - 544
   * - Back gap 0, density 0.50
     - +103.8
     - 13.4%
     - 121%, fetch gap
     - 20.6%
     - 553

Lines from the global routes, in the order of the table:

.. code-block:: text

    tightest area (119.7, 74.1) (122.0, 76.4) um at 123% of the detailed router's capacity, 10.0% of the die above 100%
    tightest area (118.6, 95.8) (120.8, 98.0) um at 121% of the detailed router's capacity, 14.9% of the die above 100%
    tightest area (95.8, 82.1) (98.0, 84.4) um at 121% of the detailed router's capacity, 13.4% of the die above 100%

Every variant routed globally without overflow in the end, and none was
clearly better: the wider gaps shortened the wire by 2% and gained 22 ps of
setup, but left more of the die crowded. We kept the first floorplan (pairs
2.16 um apart, density 0.62), which leaves the least of the die above 100%.

Not checked
-----------

No variant was routed in detail, so the figures are estimates from global
routing. One placement seed was tried for each.
