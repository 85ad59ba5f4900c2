dpu_cluster: sign-off
=====================

The whole sign-off of the cluster top (``make signoff-dpu_cluster``, which runs
``signoff run signoff/dpu_cluster.toml -j 4``) was run on the routed layout of
*dpu_cluster: scan, clock trees and routing on the final partition views*, with
the signed-off partition's LEF, timing views and GDS. The partition's own
sign-off had ended in SIGNOFF PASS on the same GDS.

Six whole runs were started, and each of the first five was stopped once it
had shown a fault, which was mended in the flow before the next. The first had
no power sources yet, because make had not written them into the
configuration. In the second the final netlist could not be read back (a net
named like an instance). A run of rtl, structure and crossings alone then found
the chain hops joining two drivers on the ``scan_out`` ports, and drafted the
``[[crossing]]`` entries. In the third the south row of partitions lay below the
die in the GDS, and in the fourth and fifth the static drop was 3.76% and 2.23%.
The layout record gives the causes and fixes.

Last run
--------

The sixth run, on the layout with the dense M8 and M9 grid, had judged every
check but ``drc`` and the checks that follow it when this record was written.
Its DRC runs on 617 windows of the merged GDS, eight partitions included, at
about three to four windows a minute with four cores, so it needs some three
hours. The run was stopped after 39 of the 617 windows, and the verdict was
not reached.

.. list-table::
   :header-rows: 1

   * - Result
     - Checks
   * - PASS
     - lock, placement, size, structure, design, grid, crossings, power, macros,
       parasitics, electrical, slack (96 of 96), corners, bench, coverage,
       routing, lvs, ir, clocks, constrained, exceptions, sdc, gatesim
   * - FAIL
     - rtl, equiv
   * - OPEN
     - mutants, on the pending list as a fault of the command
   * - N/A
     - frozen, rebuilt, antenna
   * - not reached
     - drc, levels, goals, faults, record

The static drop passed at the bar::

    PASS  ir           2 of 2 items passed, 743 s
    VDD: worst-case IR drop 1.12e-02 V, 1.60 %
    VSS: worst-case IR drop 1.05e-02 V, 1.50 %

VDD has no margin left, so any growth of the partitions' power or of the top's
load will fail it.

Failing items
-------------

.. list-table::
   :header-rows: 1

   * - Check and item
     - Figure
     - Cause
   * - rtl: macros
     - 16 of 2,088 partition inputs differ
     - ``g_dpu[0].u_dpu/scan_in[0..15]`` are driven by the top's scan segments,
       not by the ``scan_in`` ports as in the RTL. With ``scan_en`` at 0 they
       reach only scan inputs inside the partition, but ``[[inserted]]`` takes
       only ports, so the rewired partition pins cannot be listed.
   * - equiv: macros
     - 16 of 2,088 partition inputs differ
     - The same pins, against the synthesized netlist, which has no scan.

The two macro items follow from the chain order, which puts the top's segment
ahead of DPU 0. A segment at the other end of each chain, between DPU 4 and the
``scan_out`` ports, would leave every partition input as in the RTL, since
``scan_out`` is already listed as inserted. That order was not tried.

Not run or not finished
-----------------------

DRC was not finished in any run, so the layout's DRC, and with it the checks
levels, goals, faults and record, are unjudged. The runs before the last one
show that the router's own check and the sign-off routing check found no
marker. The slack figures by mode and corner are in the run's report, which is
written only at the end of a run, so this record gives the flow's own figures
instead (the layout record). The mutants check fails before any mutant runs,
for the reason in the pending list of the testbench, and is counted as open.
