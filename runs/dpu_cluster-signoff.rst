dpu_cluster: sign-off
=====================

The top's whole sign-off runs from the project's root on the routed layout
(``build/dpu_cluster/6_final.def`` and the merged ``6_final.gds``), with the
signed-off partition's LEF, timing views and GDS, in four modes at the slow,
typical and fast corners::

    make signoff/dpu_cluster.toml                          # the bumps into [power]
    signoff run signoff/dpu_cluster.toml -j 10 --record    # the recorded run

The partition's own run (*DPU: sign-off runs*, run 6) had ended in SIGNOFF
PASS on the same GDS and RTL before it.

Earlier runs
------------

Six whole runs were started on the first routed layout, and each of the first
five was stopped once it had shown a fault, which was mended in the flow before
the next. The first had no power sources yet. In the second the final netlist
could not be read back (a net named like an instance). A run of rtl, structure
and crossings alone then found the chain hops joining two drivers on the
``scan_out`` ports. In the third the south row of partitions lay below the die
in the GDS, and in the fourth and fifth the static drop was 3.76% and 2.23%
(*dpu_cluster: scan, clock trees and routing on the final partition views*).
The sixth judged every check but drc and those after it, and was stopped in
drc. It failed rtl and equiv on the 16 scan inputs of DPU 0, which the top's
segments drove.

Seventh run
-----------

The seventh run was taken on the layout with the top's segments at the chain
end (*dpu_cluster: top segments at the chain end*) and the testbench with the
``bist_reset`` run. It took 32 minutes at 10 cores, of which 1,898 s in drc::

    SIGNOFF OPEN dpu_cluster (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Result
     - Checks
   * - PASS
     - lock, placement, size, structure, design, equiv, crossings, parasitics,
       electrical, slack (96 of 96), corners, grid, bench (16 of 16), rtl,
       macros, power, coverage, gatesim, routing, clocks, constrained,
       exceptions, sdc, lvs, ir, drc, levels
   * - OPEN
     - mutants, on the pending list as a fault of the command
   * - N/A
     - frozen, antenna, rebuilt, goals, faults, record (written by
       ``--record``)

.. code-block:: text

    PASS  drc          3 of 3 items passed, 1898 s
            note: the deck ran on 617 of the die's 3081 windows; --seed draws others
    PASS  ir           drop/VDD 1.5986 % (at most 1.6), 11.2 mV at g_dpu[1].u_dpu (311.661, 284.397)
                       drop/VSS 1.5 % (at most 1.6), 10.5 mV at g_dpu[4].u_dpu (120.717, 93.447)
    OPEN  mutants      with no mutant on, run test=workload of dpu_cluster_tb does not pass on the RTL as Yosys reads it:
                       BENCH FAIL: 24 errors in test workload, after: [43124000] ERROR: ring read DPU 0 register 01:
                       000000ff, expected 0000ffff under ffffffff

The mutants check was also run alone on sign-off 1.6d before the layout
changed, and failed the same way, so its pending row stands.

.. list-table:: Slack by mode and corner (ps)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func, capture, bist
     - +90.2
     - +253.0
     - +337.8
     - +52.7
     - +32.6
     - +16.8
   * - shift
     - 0.0
     - 0.0
     - 0.0
     - +52.7
     - +32.6
     - +16.8

The shift figure of 0.0 is the segments' start latches, which take the hop from
DPU 4 while they are open and pass the borrowed time on to the segment's first
flop. The binding func setup path runs from ``host_req_dpu[3]`` to the west input
stage, and the binding hold path from ``ring_req_data[4]`` to the ring master.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die, core
     - 786.078 x 380.16 um (298,835 um2), core 783.918 x 378.0 um
   * - Top's placed cells, cell area
     - 15,627 cells, 2,095.1 um2 (partitions 262,267 um2)
   * - Power on the workload, typical
     - 388.9 mW, of which 386.8 mW in the eight partitions
   * - Clock latency, skew, port skew
     - 613 ps at the slow corner, 53.9 ps, 21.4 ps
   * - Clock slew at register pins
     - 38.7 ps
   * - Wire, vias
     - 385.8 mm, 201,639
   * - Router and DRC markers
     - 0 and 0 (569,549 markers in rules that stock blocks break are not
       judged)

Not checked
-----------

The DRC deck ran on a fifth of the die's windows. LVS traced metal and vias to
the cells' and partitions' pins and extracted no device. The static drop on VDD
passes with 0.0014 points to spare, so any growth in the partitions' power
will fail it. The slack check times the partitions by their Liberty views,
not flat; flat timing is *dpu_cluster: flat timing*.

Eighth run: make signoff
------------------------

The eighth run was the top's part of ``make signoff`` in a clean clone of
commit ``26958f4``, with ``--record``, after the partition's run 7 had passed
on the same GDS and RTL. The layout has the ring master's ``case`` form, the
shift muxes at the partitions' ``ring_clk`` pins and the staggered supply
stacks of the central channel. It took 44 minutes at 8 jobs, 2,663 s of them
in drc::

    SIGNOFF PASS dpu_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Seventh run
     - Eighth run
   * - Setup, slow corner, func
     - +90.2 ps
     - +48.5 ps (``host_req_dpu[3]`` into the west stage)
   * - Hold, fast corner
     - +16.8 ps
     - +16.6 ps
   * - Top's placed cells, cell area
     - 15,627, 2,095.1 um2
     - 15,858, 2,117.4 um2
   * - Static drop VDD / VSS (bar 1.6% in the seventh run, 1.8% in the eighth)
     - 1.599% / 1.50%
     - 1.599% / 1.500%
   * - Mutants
     - open, the command's fault
     - 28 of 30, 19 of 20
   * - Clock latency, skew, port skew at the slow corner
     - 613 ps, 53.9 ps, 21.4 ps
     - 577 ps, 60.7 ps, 10.9 ps
   * - Power on the workload, typical
     - 388.9 mW
     - 389.0 mW
   * - Wire, vias
     - 385.8 mm, 201,639
     - 384.5 mm, 190,807
   * - Router and DRC markers
     - 0 and 0
     - 0 and 0

The drop is set by the partitions' feed and stays where it was, now 11% under
the top's new bar. The DRC deck ran on 617 of the die's 3,081 windows.
