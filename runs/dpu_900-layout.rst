dpu_900: the partition laid out again at 1.111 ns
=================================================

The grade's partition is synthesized from ECO 1's patched copies with the grade's
constraints and laid out by ``flow/dpu_900``, a copy of the 1.0 stages with two
changes: the floorplan takes the die and all 525 signal pins from the 1.0 final
DEF (``flow/dpu_900/footprint.tcl``), and the first placement no longer moves
pins. Macros, grid, scan chains, trees and repair are as in 1.0. Every stage
ran at eight threads, and the whole flow takes about 4.5 minutes.

The first run (A) started while the timing study (*900 MHz grade: timing of
the 1.1 layouts at 1.111 ns*) was still being written, with the provisional
budgets that the study timed against. Run B took the budgets that the study
measured, and run C a denser M5 grid.

Runs
----

.. list-table:: Flow's own timing, slow corner setup and fast corner hold (ps)
   :header-rows: 1

   * - Run
     - Change
     - Placement
     - Clock tree
     - Final setup
     - Final hold
   * - A
     - provisional budgets (400 ps south, 776 ps BIST status, 600 ps DRAM)
     - +49.9
     - +21.2
     - +63.4
     - +18.1
   * - B
     - budgets from the study: host_req_valid 500 ps in, host_rsp_valid and
       host_req_ready 660 ps out, idle and response data 450 ps out
     - +59.1
     - +36.7
     - +69.1
     - +11.0
   * - C
     - M5 straps every 2.7 um
     - +63.6
     - +46.4
     - +52.6
     - +16.8

Synthesis at 1.111 ns gave 19,363 cells before scan (19,171 for 1.1 at
1.25 ns). The study's worst classes on the 1.1 layout, the execute stage
(-18.8 ps) and the replay counter (-15.3 ps), did not come back: synthesis
built those cones for the shorter clock and repair closed what was left, so we
added no SLVT step of our own.

Sign-off
--------

Run B's whole sign-off passed timing (setup +74.8 ps, hold +10.4 ps) but read a
static drop of 0.387% on VDD at the workload against the bar of 0.4%::

    ir drop/VDD pass 0.38671 % (at most 0.4), 2.71 mV at clkbuf_leaf_11__04827_ (70.092, 179.01)

At 1.25 times full load that is 0.483%, inside the partition's share of 0.5%
but over the 10% margin that the IR sum keeps under each share (0.45%). The
worst point is a clock leaf buffer in a bank pair's logic at the north edge,
where the banks block M1 to M4 and the rails reach the grid only through the
M5 straps that cross the column. Run C puts an M5 strap every 2.7 um instead of
5.4 um. The M6 straps, which are the partition's supply pins, are unchanged, so
the abstract that the top sees keeps its pins.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - Run B
     - Run C
   * - Setup, slow (ps)
     - +74.8
     - +62.7
   * - Hold (ps)
     - +10.4
     - +17.3
   * - Static drop VDD at the workload (bar 0.4%)
     - 0.387%
     - 0.19% (the analysis's own log; report below)
   * - Power at the workload (mW)
     - 53.39
     - 53.49
   * - Synthesized cells
     - 19,336
     - 19,336

Run C's sign-off run ended ``SIGNOFF FAIL`` on ``record`` alone (the run had
no ``--record``); bench, coverage, mutants and gatesim were open on the rows
of ``tb/pending``. The locked bench's counter-clear runs count 8 clk cycles to a
ring_clk cycle, which holds at 1.25 ns only::

    fail run/test=clear: BENCH FAIL clear: 33 errors, after: ERROR 8078000 cycle 7265: one thread:
        CYCLES read 16 ring_clk cycles after a clear is 143, expected 127 with an event every cycle

At 1.111 ns a ring_clk cycle holds 9 clk cycles, so 16 of them give 143 events.
Coverage and mutants stop at that run, and gatesim repeats it on both
netlists. Every other check passed, ``frozen`` with no change to ports, pins,
pin order or outline.

A mishap
--------

The first grade top run named the 1.0 partition's final DEF as a make
prerequisite. The top's stages run at four threads, and make passed that count
on to the 1.0 partition's stages, whose stamps then differed and which began to
rebuild at four threads. We stopped the run, took the 1.0 DEFs out of the
grade's prerequisites (they stay inputs of the floorplan stamps), and rebuilt
1.0 at eight threads; its DEF, netlist, views and GDS equal the release 1.0
build byte for byte again.

Not checked
-----------

Run C's drop on VDD comes from the analysis log of the sign-off run; the own
scripts on the grade (IR sum, SLVT share, hold buffers, idle power, flat
timing) had not run when this record was written.
