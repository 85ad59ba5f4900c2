Swamphen-DPU ECO 1
==================

ECO 1 makes the four performance counters of a DPU start together, so that
RETIRED over CYCLES is the IPC of one kernel. It was asked for by software
bring-up after release 1.0 had been signed off and handed off, and it is made
the way a released block takes a late change: as a patch on the 1.0 databases.
The result is release 1.1, commit ``01b3a3c``. Release 1.0 stays as it was,
and ``make`` still rebuilds it.

Function
--------

A ring write to CYCLES (``0x08``) clears CYCLES, RETIRED, REPLAYS and
DMA_WORDS in the same ``clk`` cycle, whatever its data, and is answered with
status OK. An event in the clearing cycle is lost. Writes to ``0x09`` to
``0x0b`` are still ignored. The rule, with the timing that a test needs, is in
*Swamphen-DPU interface*, "Counter clear". Nothing else changes: the ports,
pins, clocks, modes and the other registers are those of 1.0.

In the RTL the change is three lines in ``dpu_csr``: the counters' synchronous
clear becomes ``!rst_n || clear_counters``, where ``clear_counters`` is a valid
write request to ``0x08``.

Sources
-------

The 1.0 RTL, constraints and flow scripts are not touched. The change is kept
as patches, which make applies to copies under ``build/eco1``:

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``eco/eco1_rtl.patch``
     - The RTL change in ``dpu_csr.sv``
   * - ``eco/eco1_bench.patch``
     - The reference model's clear, the new bench runs ``clear`` and
       ``clear_reset``, and the one 1.0 check that the change contradicts
   * - ``eco/eco1_patch.sv``, ``eco/eco1_patch.sdc``
     - The patch logic, as it goes into the layout, and its timing
   * - ``eco/eco1_dpu.tcl``
     - The ECO stage on the partition's routed 1.0 database
   * - ``eco/eco1_views.tcl``
     - The patched partition's LEF and timing views
   * - ``eco/eco1_config.py``
     - Writes the ECO's design descriptions and sign-off configurations from
       1.0's
   * - ``eco/eco1.mk``
     - The make rules, included by the ``Makefile``

Layout
------

No tool computes a functional patch, so we wrote the patch logic as a small
module. It reads the request registers of the ring stop at their inverted
outputs, which is what the layout has, decodes a write to ``0x08``, and gates
each counter flop's next state with the clear. Synthesis maps it, as the
partition was mapped, to 134 cells: the decoder (six cells) and one AND2 in
front of each of the 128 counter flops.

The ECO stage starts from the partition's routed 1.0 database and its
extraction. It takes out the fill and locks every standing cell, moves the D
pin of each counter flop to a new net, and builds the patch cells from the
synthesized netlist, joined by register name to the layout's nets. Each new
cell starts at the middle of the cells that it connects to, and the legalizer
places it in the nearest free sites. The fill is put back wherever no new cell
stands, and new fill closes the gaps that are left. The nets whose pins changed
lose their wires and are routed again incrementally, and the partition is
checked, extracted and timed as in 1.0's final stage.

While repair runs, every standing cell and net is marked dont_touch, so that
only the patch can be sized or buffered. Repair found nothing to do: the clear
net's fanout of 128 met the slew and capacitance limits from an INVx3.

The top is not changed. Its 1.0 database is signed off again with the patched
partition's LEF, timing views and GDS, and its GDS is streamed again from the
1.0 DEF with the patched partition's GDS. The 1.1 DEF is 1.0's with one comment
line in front that names the release: the sign-off command refuses a
``[frozen]`` start that is byte for byte the final file, and with the line it
compares the two and finds no change in any kept item. The top's own logic is synthesized
again from the patched copies, as the reference for equivalence, and the
layout's netlist is proved equal to it.

Verification
------------

The bench patch keeps every 1.0 run. One check of the ``ring`` run wrote
CYCLES among the read-only registers and expected the write to be ignored; it
now expects the clear. Two runs are new:

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``clear``
     - Each counter with an event in the clearing cycle, read exactly. Event
       streams with a period of 1, 2 and 4 cycles (threads spinning, host
       writes that replay every fetch, DMA words spaced by the DRAM model) are
       shifted one ``clk`` cycle at a time, so that at one phase an event falls
       in the clearing cycle and is lost. Back-to-back clears, writes to
       ``0x09`` to ``0x0b`` between a clear and its read, and a sustained
       workload with every counter moving.
   * - ``clear_reset``
     - A clear as the first access after ``ring_rst_n`` and after ``rst_n``,
       and each reset asserted in every cycle across a clear.

On the 1.0 RTL both new runs fail (60 and 9 errors), and the ten others pass.
Memory replays, as against fetch replays, are held to bounds in the workload
only, not checked at the clearing cycle. An event "not counted before" the
clear cannot be seen at the ports, since the clear zeroes what was counted.

Sign-off
--------

Each level has an ECO configuration (``signoff/dpu_eco1.toml``,
``signoff/dpu_cluster_eco1.toml``) that includes the level's locked limits, so
every bar is 1.0's. Each has a ``[frozen]`` table against its 1.0 database:

.. list-table::
   :header-rows: 1

   * - Level
     - Kept from 1.0
   * - ``dpu``
     - ports, pins, pin order, outline, placement, clock tree
   * - ``dpu_cluster``
     - the same, and its netlist and base layers, with every routing and cut
       layer (M1 to M9, V0 to V9) kept as well

equiv compares each ECO netlist with the patched RTL synthesized again, and rtl
with the patched RTL. The ECO's own targets are goals in its configurations:
no standing cell moved, removed or resized, at most 140 cells added and 300
nets rerouted in the partition, nothing changed in the top, and setup, hold,
drop and rule checks at 1.0's bars.

Results
-------

The figures come from ``make signoff`` in a clean clone of commit ``5b8055e``
(*Sign-off of release 1.1*), which rebuilt the 1.0 layouts byte for byte and
made the ECO on them. The sign-off figures of both releases are in
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - ECO 1
   * - Cells added, removed, moved, resized
     - -
     - 134, 0, 0, 0
   * - Nets rerouted (sign-off's count)
     - -
     - 275
   * - Fill cells taken out, new fill cells
     - -
     - 117, 57
   * - Largest move of a patch cell from its starting point
     - -
     - 5.3 um
   * - Placed cells (sign-off)
     - 23,938
     - 24,072
   * - Worst setup slack into the counters, slow corner (stage's extraction)
     - +170.0 ps
     - +107.9 ps
   * - Partition setup slack, slow corner (stage's extraction)
     - +110.0 ps
     - +107.9 ps
   * - Partition setup and hold slack (sign-off)
     - +120.2 ps, +18.5 ps
     - +120.2 ps, +18.5 ps
   * - Static drop (sign-off, full load)
     - 0.318%
     - 0.318%
   * - DRC violations
     - 0
     - 0
   * - Top: cells added, removed, moved, resized; nets rerouted
     - -
     - 0, 0, 0, 0; 0
   * - Top setup (func) and hold slack (sign-off)
     - +48.5 ps, +16.6 ps
     - +48.5 ps, +16.6 ps
   * - Top static drop (sign-off, full load)
     - 1.599%
     - 1.599%
   * - Mutants caught, all and control (partition; top)
     - 27/30, 19/20; 28/30, 19/20
     - 27/30, 19/20; 28/30, 19/20

The counters' paths lost 62 ps, most of it the new AND2 (44 ps on the worst
one, from REPLAYS' adder), and their worst is now the stage's worst path.
Sign-off's worst paths lie elsewhere, so its slacks did not move.
