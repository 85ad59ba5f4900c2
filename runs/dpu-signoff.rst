DPU: sign-off runs
==================

The partition's whole sign-off runs from the project's root on the routed
layout (``build/dpu/6_final.def`` and ``6_final.gds``) and the synthesized
netlist, in four modes at the slow, typical and fast corners::

    make signoff-dpu                                   # signoff run signoff/dpu.toml -j 8
    signoff run signoff/dpu.toml -j 8 --record         # the recorded run

All runs below used the same RTL (19,015 cells from synthesis). The fourth
was run with ``--record`` and wrote ``runs/signoff.csv``, and the fifth, by
``make signoff-dpu`` on the same layout, held its figures to that record. The
sixth ran with ``--record`` on the frozen RTL (only a comment in the DMA engine
changed, and synthesis gave the same netlist) and the testbench with the
``dma_store`` run, on the same layout and GDS, and wrote the record again with
``bench_dma_store_cycles`` added.

Verdicts
--------

.. code-block:: text

    run 1: SIGNOFF FAIL dpu (not signed off): 18 passed; failed: bench, coverage, mutants, gatesim, structure, crossings, power, ir, electrical, goals, record
    run 2: SIGNOFF FAIL dpu (not signed off): 20 passed; failed: bench, coverage, mutants, gatesim, power, ir, electrical, goals, record
    run 3: SIGNOFF FAIL dpu (not signed off): 27 passed; failed: mutants, record
    run 4: SIGNOFF PASS dpu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    run 5: SIGNOFF PASS dpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    run 6: SIGNOFF PASS dpu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Failing items
-------------

Run 1:

.. code-block:: text

    ERROR bench        error run: the bench does not build: %Error: tb/dpu_tb.sv:9:10: Import package not found: 'dpu_tb_programs_pkg'
    FAIL  structure    fail latch: 22 latches not listed under [[allow]] what = "latch": scan_lockup_0_end, ...
                       fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": scan_mode
    FAIL  crossings    fail unlisted/func: 229 crossings with no [[crossing]] entry: dpu_id[2] (clk) to u_ring_stop.ring_state[2] (ring_clk), ...
    FAIL  electrical   fail slew/func/SS: 18 pins over; worst u_execute.ma_cause[1]$_SDFF_PP0_/SE 0.3328 ns (at most 0.32)
    ERROR record       error run: runs/signoff.csv has no row for dpu: run once with --record, and commit it

Coverage, mutants, gatesim, power, ir and goals failed with the bench, since
all of them run it. The configuration then got its ``[[allow]]`` entries for
the scan lockup latches and the unread ``scan_mode``, and a ``[[crossing]]``
entry for each crossing of the ring stop, for ``dpu_id`` (tied at the top) and
for the ends of the scan chains.

Run 2:

.. code-block:: text

    FAIL  electrical   fail slew/func/SS: 28 pins over; worst rebuffer3933/A 0.4046 ns (at most 0.32), rebuffer123/A 0.4028 ns (at most 0.32)

The bench was still being brought up. The scan enable's buffer tree and the
hold after routing were mended in the flow (*DPU: routing, fill and hold after
extraction*).

Run 3:

.. code-block:: text

    FAIL  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
    ERROR record       error run: runs/signoff.csv has no row for dpu: run once with --record, and commit it

By run 4 the testbench caught enough mutants (both items passed), and nothing
stands in the list of open items for the partition.

Figures of the recorded run
---------------------------

Runs 4 and 6 gave the same figures, since the layout is the same.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS (ps)
     - Setup TT (ps)
     - Setup FF (ps)
     - Hold SS (ps)
     - Hold TT (ps)
     - Hold FF (ps)
   * - func, capture, bist
     - +64.3
     - +167.3
     - +225.4
     - +32.2
     - +25.4
     - +15.1
   * - shift
     - +712.2
     - +779.1
     - +820.6
     - +32.2
     - +21.6
     - +15.0

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Clock latency, worst mean over modes and corners
     - 235.8 ps
   * - Clock skew over all registers
     - 32.0 ps
   * - Port registers off the mean arrival, worst
     - 27.9 ps (limit 62.5 ps for clk)
   * - Slew at registers' clock pins, typical
     - 40.4 ps (limit 60 ps)
   * - Static IR drop, VDD and VSS
     - 0.36% and 0.22% (limit 0.8%)
   * - Power on the workload
     - 48.4 mW, of which 43.9 mW macros
   * - Cell area, placed cells
     - 3,328.4 um2, 23,950 cells
   * - Utilization
     - 56.5%
   * - Wire, vias
     - 477.7 mm, 362,836
   * - Router and DRC markers
     - 0 and 0 (31,411 markers in the rules that stock blocks break are not judged)

The binding setup path is from ``scan_in[6]`` to the first flop of chain 6 in
the ring stop, a crossing bounded by 1,250 ps in func. The binding hold path
is the same path in shift at the fast corner.

Not checked
-----------

Paths through the SRAM macros, and the macros' power, rest on their
typical-only views and are estimates. The DRC deck ran on 73 of the die's 361
windows. LVS traced metal and vias to the cells' pins and extracted no device.
Runs 4 and 5 took the testbench as it stood in the working tree at the time,
and run 6 the committed one.
Run 5 read a GDS streamed again, without time stamps, from the same DEF as
run 4.

Run 7: make signoff
-------------------

Run 7 was the partition's part of ``make signoff`` in a clean clone of commit
``26958f4``, with ``--record``, on the layout rebuilt with the shift skew
budget and the scan inputs' earliest arrival
(*dpu_cluster: shift clocks at the partitions' pins*)::

    SIGNOFF PASS dpu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 6
     - Run 7
   * - Setup, slow corner, func
     - +64.3 ps
     - +120.2 ps (``u_regfile.rs2_value[1]`` to ``u_execute.ma_result[31]``)
   * - Hold, fast corner
     - +15.0 ps
     - +18.5 ps
   * - Placed cells, cell area
     - 23,950, 3,328.4 um2
     - 23,938, 3,328.9 um2
   * - Static drop VDD / VSS (bar 0.8% in run 6, 0.6% in run 7)
     - 0.36% / 0.22%
     - 0.318% / 0.261%
   * - Clock skew, port skew, slew at register pins
     - 32 ps, 27.9 ps, 40.4 ps
     - 34.6 ps, 27.7 ps, 41.0 ps
   * - Mutants caught, all / control
     - 27 of 30 / 19 of 20
     - 27 of 30 / 19 of 20

The binding path is no longer the scan input's crossing: ``scan_in`` now
arrives at 40% of the period at the earliest, so its hold needs no buffers.
