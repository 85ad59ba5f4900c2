Swamphen-DPU plan
=================

Swamphen-DPU is a processing-in-memory cluster of eight DPUs for the logic die
under a DRAM stack, one DPU per DRAM bank. Each DPU is a barrel-threaded RV32E
processor with 16 hardware threads, its own 8 KB instruction memory, a 32 KB
working memory in eight banks, a register file in two macros and a DMA engine
on its DRAM bank port. The DPU is hardened once as the partition ``dpu`` and
placed eight times in the top ``dpu_cluster``, in two rows of four. The top
carries the 128-bit host link to every DPU, the register ring master, an IEEE
1149.1 TAP, scan mode control, the memory BIST sequencer and the idle control
that stops each DPU's clock at its root. Everything is ASAP7 at 800 MHz.

Ports, registers, the instruction set and every collision are specified in the
*Swamphen-DPU interface* document, and the TAP in *Swamphen-DPU TAP
instructions*. This document gives the structure, the sizes and margins, the
clocking and the floorplan.

The DPU
-------

Pipeline
~~~~~~~~

Each cycle the dispatcher picks one eligible thread, round robin. A thread is
eligible when it is running, is not asleep on its DMA, and its countdown is
zero. Picking a thread loads its countdown with 10, so it is eligible again 11
cycles later. The pick is one 16-input round-robin arbiter on registered state.
A completing DMA clears its thread's wait bit at the clock edge, and the thread
is picked in the next cycle ahead of the round robin. Under plain round robin
with 16 running threads the woken thread waited up to 15 cycles, which took a
2 KB transfer to 271 cycles in the testbench's workload run.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle
     - Work
   * - PK
     - 0
     - Pick a thread, read its PC from the dispatcher's table
   * - F1
     - 1
     - Instruction memory address registered into both macros
   * - F2
     - 2
     - Instruction memory data, word select, instruction register
   * - DE
     - 3
     - Decode, register file read addresses registered
   * - RR
     - 4
     - Register file read, half select by ``rs[0]``, operands registered
   * - EX
     - 5
     - ALU, branch compare, effective address, bank select, next PC, fault
       checks
   * - MA
     - 6
     - Working memory arbitration and macro read, next PC written to the
       dispatcher, DMA start
   * - MD
     - 7
     - Load data through the eight-bank mux, lane select and sign extension; a
       store's merged word written to its bank
   * - WB
     - 8
     - Register file write

Cycles 9 and 10 are spare. The next instruction of a thread reads the register
file at cycle 15 at the earliest, seven cycles after its predecessor wrote, so
there is no bypass. The reissue distance cannot absorb four paths, and each of
them has a whole cycle: the pick (countdown and wait bits to the arbiter to the
PC table read), the instruction memory read, the register file read, and the
load return through the eight-bank mux. At the slow corner the SRAM macros give
their data about 240 ps after the clock (218 ps in their typical-only view,
plus the 10% derate), which leaves about 900 ps for the bank mux, lane select,
sign extension and setup.

A core access that loses its bank, and a fetch that loses the instruction
memory to a host write, is replayed: it writes nothing, the thread's PC stays
and the thread runs the instruction again at its next pick. With eleven or more
ready threads and no replays the pipeline retires one instruction per cycle.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Memory
     - Macros
     - Organisation
   * - Register file
     - 2 fakeregfile_128x64
     - One macro per read port, written together through the bit mask. Word
       ``{thread, reg[3:1]}`` holds a register pair
   * - Instruction memory
     - 2 fakeram_256x128
     - 512 words of four instructions, macro ``word[8]``. Loaded by the host
   * - Working memory
     - 8 fakeram_256x128
     - 32 KB, bank ``addr[6:4]``, interleaved on 16-byte words

Every macro sits behind a wrapper that holds its BIST multiplexer and
comparator. The working memory macros have no write mask, so a store of a byte,
halfword or word reads its 128-bit word at MA and writes the merged word at MD.
The merge sits beside the bank, in the logic between each facing pair, so the
write follows the read by exactly one cycle and the bank is reserved for that
one cycle.

The bank arbitration and its priority order are in the interface document.
Three rules were added after the plan's review. A core access that lost to the
host or to a store's write marks its thread, and the marked access wins over
the host at its next attempt, so a host that polls in step with a thread's
store cannot starve it. While a marked load or store is in EX, a store at MA
whose thread is not marked and that goes to the same bank is refused, replayed
and marked, so a thread picked right behind a run of stores to its bank cannot
lose to their writes at every attempt. EX finds that bank from a seven-bit add
of the address's low bits, in the cycle in which MA arbitrates the store. A
host request that lost to a marked core access is marked at its bank and wins
over marked core accesses, and a marked access that loses to it becomes urgent
and wins over the host at its next attempt. The host's wait on a bank is then
bounded, also while an odd number of threads store to it, where every bank
cycle would otherwise go to a write or a marked store's read. The mark and the
urgent bit travel with the thread down the pipeline like its other state.

DMA
~~~

The engine holds one descriptor per thread and serves one at a time, round
robin over the threads that wait. It splits a transfer into DRAM commands of at
most 256 beats and keeps a two-word buffer on each side of the working memory.
A 128-bit word is two 64-bit beats, so the engine needs one bank cycle in two,
and a cycle lost to a store's write is made up in the next free bank cycle.

The 270-cycle budget for a 2 KB transfer, from the ``dma`` instruction's pick to
the thread's next pick, with the DRAM side at one beat per cycle:

.. list-table::
   :header-rows: 1

   * - Part
     - Cycles
   * - Pick to MA, where the descriptor reaches the engine
     - 6
   * - Command issue and DRAM handshake
     - 2
   * - 256 beats
     - 256
   * - Last beat to last word written (read direction)
     - 2
   * - Completion to the thread's next pick
     - 1
   * - Total without conflicts
     - 267
   * - Margin for bank conflicts the buffer cannot absorb
     - 3

In the write direction the engine reads the working memory ahead into its
buffer, and the transfer completes when the last beat is accepted. A length of
zero completes at once with no DRAM command.

Host interface, ring stop, BIST collar and idle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The host interface serves 128-bit writes to instruction or working memory and
128-bit reads of working memory in order, with one response per read. The ring
stop forwards 8-bit flits in the ``ring_clk`` domain and reaches the DPU's
registers through a four-phase request and acknowledge handshake into ``clk``,
with the address and data held stable across it. The BIST collar registers the
sequencer's commands, drives the twelve wrappers, keeps a sticky fail bit per
macro and shifts them out through the status chain.

Inside the DPU five clock gates sit next to the clock entry: pipeline, DMA,
working memory, instruction memory and register file. Each is open while its
unit has work, while ``rst_n`` is asserted and during BIST. The dispatcher, the
register block, the host interface, the ring stop's ``clk`` side and the BIST
collar run on the DPU's clock directly. The partition drives ``idle`` high when
every thread is stopped and the pipeline, DMA, host interface and ring stop are
empty.

The top
-------

Host link
~~~~~~~~~

Inputs are registered at the west edge and carried east along the central
channel with one register stage per partition column in each direction. Each
column stage serves the DPU above it (north row) and below it (south row). A
broadcast write stays in a stage until every target there and the next stage
east have accepted it.

Each stage holds one transfer in each direction and takes the next only when it
is empty, so its ready is a register of its own. The link therefore carries one
128-bit transfer every two cycles in each direction, 6.4 GB/s at 800 MHz. No
requirement sets the host link's rate, and a second entry in every stage would
double the channel's registers. Payload registers have no reset and follow
their input while the stage is empty. Their load enables, and the selects of the
response multiplexer, are kept as separate registers for each 16-bit slice, so
that no enable net spans the word and each bit's logic sits under its own
partition pins.

The west input stage answers every read that does not name exactly one DPU or
that names an instruction memory address, with zero data and
``host_rsp_error``. Every other read is answered by exactly one DPU. The west
stage's own order FIFO holds, for every outstanding read, whether it answers
the read itself or the link does, and the DPU number for ``host_rsp_dpu``, so a
refused read's answer waits its turn behind earlier reads. Each stage
keeps its own read-order FIFO, written when a read passes the stage (entry
*east*) or leaves it for its north or south DPU. The westward response stage
takes its next response from the source that the FIFO names, so responses merge
in request order at every stage and carry no tag. For example, a read of DPU 3
followed by a read of DPU 0 leaves column 0's FIFO with *east* then *north*, so
DPU 0's answer, although it is ready several cycles earlier, waits in its DPU
until DPU 3's answer has passed.

A column's FIFO holds eight reads. At one read every two cycles that covers 16
cycles from a read leaving column 0 to its answer passing column 0 again. The
trip to column 3 and back takes about nine of them, so reads keep the full rate
while a DPU answers within about seven cycles of taking the read.

Register ring and idle control
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ring master runs on ``ring_clk`` and sends one access at a time around the
ring (master, DPU 0, 1, 2, 3, 7, 6, 5, 4, master). From issue until the answer
returns it raises the target's wake request, which the idle control
synchronizes into ``clk``. Each DPU has a root clock gate in the channel next to
its ``clk`` pin. The gate closes after the DPU's ``idle`` has been high for 16
cycles with no host request, ring access or BIST run pending for it, and opens
again for any of those and while ``rst_n`` is asserted. A host request reaches a
stopped DPU at least two cycles after its column stage has opened the gate.
Each column stage decodes its own two DPUs' enables. The master takes the BIST
hold-off through a synchronizer that resets to the held-off value, so a
``ring_rst_n`` during a run cannot open ``ring_req_ready``.

TAP and BIST
~~~~~~~~~~~~

The TAP runs on ``tck`` with an asynchronous ``trst_n``. BIST_START toggles a
request that a synchronizer carries into ``clk``. The sequencer accepts it only
when every DPU is idle and the host link and ring are empty. It then drives
``bist_active``, which opens every root gate and every memory gate and holds off
the host link and the ring, and broadcasts the March C- commands. Each column
stage delays the commands by three minus its column number, so every collar
receives each command in the same cycle. This matters for the status chain:
with unequal delays a collar would shift one cycle before its neighbour, and a
bit would be lost at each hop.

.. list-table:: BIST run length
   :header-rows: 1

   * - Part
     - ``clk`` cycles
   * - Start detection and hold-off of the host link and ring
     - 53
   * - Clock gates open, fail bits cleared
     - 9
   * - March C-, 10 operations on each of 256 words
     - 2,560
   * - Drain of the last compare
     - 8
   * - Status chain, 96 shifts at one every second cycle
     - 191
   * - Last bit into the status register, done
     - 6
   * - Total, from the start toggle to done
     - 2,827

The phases are counted from the sequencer's RTL in the *Swamphen-DPU memory
BIST* document. The requirement is 20,000 cycles, so a run finishes with a
factor of seven in hand.

The sequencer's register of the 96 fail bits has no reset. ``rst_n`` clears
done, and the TAP takes the fail bits only while its two-flop copy of done is
high, so the bits must stay still until that copy has fallen. A run rewrites
all 96 in its shift phase, long after its start has cleared done.

Resets
~~~~~~

Each reset is synchronized once at the top (asynchronous assertion,
synchronous release) and reaches the partitions through one register stage.
For ``rst_n`` that stage is a register in each column, next to the column's two
partitions, so no reset wire runs the length of the channel into a partition's
first logic. Each column registers the reset once more for its own logic.
The minimum lengths and what each reset alone does are in the interface
document. Every clock gate opens while ``rst_n`` is asserted. Without that, a
DPU stopped at its root gate, or a pipeline gate closed at power-up, would see
no clock edge during the reset, and a random store valid or an old error cause
would survive it.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``ring_clk``
     - ``tck``
     - Held by case analysis
   * - func
     - 1.25 ns
     - 10 ns
     - 40 ns
     - ``scan_mode`` 0, ``scan_en`` 0
   * - shift
     - 10 ns
     - 10 ns, in phase with ``clk``
     - 40 ns
     - ``scan_mode`` 1, ``scan_en`` 1
   * - capture
     - 1.25 ns
     - 10 ns
     - 40 ns
     - ``scan_mode`` 1, ``scan_en`` 0
   * - bist
     - 1.25 ns
     - 10 ns
     - 40 ns
     - ``scan_mode`` 0, ``scan_en`` 0, ``bist_active`` 1

Uncertainty is 35 ps for setup and 8 ps for hold on every clock. Setup closes at
SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV on cells and nets and
10% on the SRAM macros, whose views are typical only. Figures that rest on
those SRAM views are estimates.

In func, capture and bist the three clocks are asynchronous. Every crossing is
a two-flop synchronizer or data held stable under a synchronized handshake,
and its path is bounded by a maximum delay of one period of the faster clock
with the hold check removed. In shift, ``clk`` and ``ring_clk`` are one tester
clock and are timed together, so the scan paths between them through lockup
latches are checked for setup and hold.

Shift clocks at the pins
~~~~~~~~~~~~~~~~~~~~~~~~

In shift every path between the two clocks is timed, the functional ones into
the ring stops' synchronizers and word registers included, so the skew between
the two clock pins counts for hold. Two trees that start at two pins share no
wire, and 5% OCV on each of about 230 ps of top tree at the fast corner is
already 23 ps, before the trees' unlike stages drift apart between corners.
Inside the partitions we therefore take ``ring_clk`` from ``clk``'s net in
shift. Beside each partition's pins a mux, switched by ``scan_en``, feeds the
``ring_clk`` pin from the net of the ``clk`` pin in shift and from the
``ring_clk`` tree in every other mode. The two pins then share that net, and
``ring_clk`` follows ``clk`` by one mux delay at every corner.

.. list-table:: Shift-mode skew budgets
   :header-rows: 1

   * - Where
     - Budget
     - Held by
   * - Partition pins, ``ring_clk`` after ``clk``
     - 0 to 40 ps at every corner
     - The partition's shift constraints add 40 ps to hold from ``clk`` into
       ``ring_clk``; the top's muxes deliver it
   * - Cluster pins, between ``clk`` and ``ring_clk``
     - 50 ps either way
     - The top's shift constraints add 50 ps to hold between the two clocks;
       in shift the cluster's ``ring_clk`` pin clocks only the top's own ring
       registers

The top's flow reports the arrival at both partition pins in shift after the
tree and after extraction, and flat timing of both levels checks the result.

Scan
~~~~

Scan uses SDFHx1 flip-flops, which have no asynchronous reset, so every
register except the reset synchronizers and the TAP resets synchronously. The
payload registers of the host link's stages have no reset at all. The
cluster has 16 chains. Chain ``k`` runs through chain ``k`` of DPU 0, 1, 2,
3, 7, 6, 5 and 4 and ends in a segment of the top's flip-flops, so all chains
have the same length and each hop is between neighbours. The segment comes
last, so every partition input is wired as in the RTL and only the
``scan_out`` ports differ from it. A lockup latch ends every DPU chain and
starts every top segment, because each DPU's clock is a branch of its own, and
sits wherever a chain crosses from one clock
gate's branch or domain to another inside a level. No chain ends on a
synchronizer's first stage.

Floorplan
---------

The DPU
~~~~~~~

.. list-table:: DPU area at 54% utilization
   :header-rows: 1

   * - Item
     - Planned (um2)
     - Measured (um2)
   * - 10 fakeram_256x128, 16.72 by 84 um each
     - 14,045
     - 14,045
   * - 2 fakeregfile_128x64, 8.36 by 33.6 um each
     - 562
     - 562
   * - Standard cells
     - 3,400 (26,000 cells at about 0.13 um2)
     - 2,635 at synthesis (19,015 cells); 3,329 placed with scan, trees and
       repair (23,938 cells)
   * - Total at synthesis
     - 18,000
     - 17,242
   * - Core at 54%
     - 33,400
     - 32,006 (178.794 x 179.01 um)

The plan took the requirement's estimate of 26,000 cells. With ``THREADS`` at
16, the top of its accepted range, the partition places 23,938 cells, 92% of
that, and the cluster 207,362 (eight partitions and the top's 15,858), 93% of
the requirement's 222,000. The core was sized at the freeze from the measured
area, a near-square of about 179 um, with the macros 85% of the placed area.
Nothing was added to reach the estimate. The DPU's north edge faces its DRAM
bank.

* North band, 84 um high (the macro height): the eight working memory banks as
  four facing pairs. The left macro of each pair is mirrored (MY) with its pins
  east, the right one is R0 with its pins west, and the pair's bank logic
  (arbitration, store merge) sits between them. The macros block M1 to M4, so
  the DRAM port's wires cross them on M5 and M6.
* Middle band, about 14 um: the DMA engine, the store merge and the load mux,
  across the full width.
* South band, 84 um: the instruction memory pair facing each other near the
  centre with the fetch logic between, the register file macros beside the
  decode logic, the pipeline, and along the south edge the host interface, ring
  stop, BIST collar and clock entry.

DRAM pins are on the north edge. Every other pin is on the south edge, which
faces the central channel in both rows. The ring, scan and status chain pins
sit at the ends of the south edge (inputs at the west end, outputs at the east
end), so that a hop to the neighbouring partition is short.

The cluster
~~~~~~~~~~~

.. list-table:: Cluster outline
   :header-rows: 1

   * - Direction
     - Parts
     - um
   * - Width
     - West strip 30, four partitions of 182, three column channels of 10
     - 788
   * - Height
     - Two partitions of 182, central channel 12, edge margins 3 and 3
     - 382

DPUs 0 to 3 form the north row in R0 and DPUs 4 to 7 the south row, mirrored
(MX) so that their DRAM edges face south. The west strip holds the host link's
I/O registers, the ring master, the TAP, the BIST sequencer, the idle control
and the reset synchronizers. The host link, ring, TAP, clock, reset and scan
pins are on the west edge, and each DRAM port's pins on the die edge next to
its partition.

Central channel track budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Only M2, M4 and M6 run east to west in the 12 um central channel (M7 is
vertical). With pitches of 36, 48 and 64 nm that is 333, 250 and 187 tracks,
770 in all. The router's layer adjustment takes a share of these: at 0.25 (the
platform's setting) 578 remain, at 0.5 about 385.

.. list-table:: East-west wires in the channel
   :header-rows: 1

   * - Group
     - Wires
   * - Host request: valid, op, address 12, data 128, remaining target mask
       (at most 8), ready
     - 151
   * - Host response: data 128, valid, ready
     - 130
   * - BIST commands and ``bist_active``
     - 14
   * - Ring wake requests, as a target number and a valid
     - 4
   * - Resets and test controls (``rst_n``, ``ring_rst_n``, ``scan_mode``,
       ``scan_en``)
     - 4
   * - Subtotal along every column
     - 303
   * - Ring and scan hops in the channel at one cut (ring 10 and scan 16
       wires a hop): at column 0's west end the master's hop into DPU 0 and
       DPU 4's hop back to the master
     - 52
   * - Worst, at column 0's west end
     - 355

Along a column this is 52% of the tracks at an adjustment of 0.25 and 79% at
0.5. At column 0's west end it is 61% and 92%. The north row's hops (0 to 1, 1
to 2, 2 to 3) are short and cross one column boundary each, and the hop from
DPU 3 to DPU 7 runs along column 3, each adding 26 wires where it lies. In the
south row the partitions are mirrored, so a hop from a partition's output end
to the next one's input end (7 to 6, 6 to 5, 5 to 4) would run two partitions
long. Those hops, 52 wires at every cut, run instead through two buffers each in
the die's north and south margins, in line with their pins, and leave the
channel. The status chain stays in the channel because it shifts at the full
clock rate. BIST results return through the one-bit status chain and root
enables are decoded in each column, so neither adds wires here. The top's
global route must show the channel under 80% full with no overflow; the run
records give the measured fill.

Supply in the central channel
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's grid runs M7 straps of each net every 10.8 um across the whole die.
A via stack from a strap down to an M1 and M2 rail takes the horizontal tracks
of M2, M4 and M6 around that rail, and with a stack on every rail under every
strap, each strap became a stripe of overflow where it crossed a column's bit
slices and control logic. The channel's cells need little current. The top's
own cells draw about 2 mW at full load, some 3 mA, or about 70 uA in each rail
over the die's width. A rail of M1 and M2 has about 28 ohm/um, so a rail fed
every 32.4 um drops about 0.3 mV between two feeds.

Over the partitions' spans each strap therefore feeds only every third rail,
and the choice moves by one rail from one strap to the next. Every rail is
then fed from every third strap of its net, 32.4 um apart, and each strap's
stacks take a third of the tracks that they took before. Over the west strip,
the column channels and the east margin every strap feeds every rail. The
partitions take their current from the M7 straps through their M6 pins, never
through the channel's rails, so this leaves their supply as it was.

Budgets
-------

Ports
~~~~~

The top's ports count from the mean clock arrival at the port registers: host
link 625 ps input and output delay, DRAM ports 500 ps, ring 45% of the
``ring_clk`` period (4.5 ns).

The partition's own port budgets follow from the top's paths. Host, BIST, idle
and reset ports are driven by, and feed, registers in the column stage next to
the DPU's south edge. About 150 ps of that path is the top's (clock-to-output,
a buffer and up to 40 um of wire), so the partition gets 500 ps of input and
output delay (40% of the period) and keeps 750 ps for itself. The DRAM ports
run straight from the die edge to the partition's north edge, so the partition
sees the cluster's 500 ps plus about 100 ps of top wiring, 600 ps, and keeps
650 ps for its first and last register stage. Ring ports are on ``ring_clk``
between neighbouring ring stops and get 4 ns on each side. The status chain hop
between two collars gets half a period on each side.

IR drop
~~~~~~~

The requirement allows a static drop of 3% per rail at 1.25 times full load.
The partition takes 0.75% and the top 2.25%, since their drops add. The split
follows the drops measured on the first routed layouts, 0.44% in the partition
and 2.0% at the top at 1.25 times full load, where the first split of 1.0% and
2.0% had left the top no margin. Sign-off runs the workload at full load, so
its bars are 0.6% in the partition and 1.8% at the top. Macros count 2.5 mW for each fakeram_256x128 and 1.2 mW for each
fakeregfile_128x64, which is 27.4 mW per DPU and 219 mW for the cluster.

Other targets
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
   * - SLVT cells
     - At most 32% of cells, at each level
   * - Hold buffers
     - Under 10% of cell area
   * - Idle power, standard cells, all threads halted and DMA and host idle
     - At most 15% of full load
   * - Scan chains
     - Balanced within 5%, ordered by placement, with lockup latches
   * - Memory BIST
     - March C- on all 96 macros within 20,000 cycles
   * - Throughput
     - One instruction per cycle with eleven ready threads; 2 KB DMA within
       270 cycles

Budgets at 1.111 ns
-------------------

The 900 MHz grade runs ``clk`` at 1.111 ns in func, capture and bist (shift,
``ring_clk`` and ``tck`` as above). The top's ports keep their absolute
budgets, because the chip's side of each interface does not speed up with the
block: host link 625 ps input and output delay, DRAM ports 500 ps, ring 45% of
``ring_clk``. At 1.111 ns the host link therefore leaves 486 ps inside the top
where it left 625 ps.

Partition ports
~~~~~~~~~~~~~~~

The partition's budgets are not carried over as percentages of the period. Each
is derived again from the top's absolute paths, measured on the routed 1.1 top
at the slow corner. An input's figure is its worst arrival over the eight
copies, counted from that copy's mean register clock. An output's figure is
what the top needs after the pin (its wire, setup and the clock offset of the
column stage's register). The partition keeps the period less the top's side
and the 35 ps of setup uncertainty.

.. list-table:: Partition port budgets at 1.111 ns (ps)
   :header-rows: 1

   * - Interface
     - Top's side
     - Partition keeps
     - Measured figure it rests on (1.1 layouts, slow corner)
   * - ``dpu_id``, ``host_req_data``, ``host_req_op``, ``host_req_addr``,
       ``host_rsp_ready``, ``bist_active``, ``bist_cmd_*`` (in)
     - 400
     - 676
     - 324 at worst (``bist_active`` at DPU 7, ``host_req_data`` 323 at
       DPU 2)
   * - ``host_req_valid`` (in)
     - 500
     - 576
     - 446 at DPU 7 and 431 at DPU 3, since the column stage decodes it from
       the target mask; at most 348 at the other six
   * - ``host_rsp_valid``, ``host_req_ready`` (out)
     - 660
     - 416
     - the top needs 621 and 600, because both run on into the column stage's
       merge logic
   * - ``host_rsp_data``, ``idle`` (out)
     - 450
     - 626
     - the top needs 209 and 402
   * - ``rst_n`` (in)
     - 360
     - 716
     - 274 at DPU 7. In the 1.1 netlist ``rst_n`` reaches only synchronous
       resets and has no path to a DRAM output
   * - ``bist_status_in``, ``bist_status_out``
     - 776 each side
     - 300 each side
     - 298 from the collar to the pin in the sender and 299 from the pin to
       the collar in the receiver; the top's longest hop wire 375 (below)
   * - ``dram_*``, in and out
     - 600
     - 476
     - the top's wiring between the partition's pins and the die edge, port
       buffers included: 88 on the inputs, 51 on the outputs
   * - ``ring_in_*``, ``ring_rst_n``, ``ring_out_*``
     - 40% of ``ring_clk`` (4 ns)
     - 5.965 ns
     - unchanged from 1.0
   * - ``scan_in*``, ``scan_out*`` (shift, 10 ns)
     - 65% in, 40% out
     - as in 1.0
     - unchanged from 1.0

The ``rst_n`` budget replaces the 40% of 1.0. The top bounds the pin by one
``clk`` period in func and bist. In capture and shift ``scan_mode`` bypasses
the reset synchronizer, so the pin reaches the partitions' synchronous resets
directly, and there the tester's 10 ns period bounds it, as it does the scan
inputs. The tester holds ``rst_n`` still through the whole test there. A bound
of 1,111 ps in those modes failed flat timing by 85.4 ps in the timing study.

BIST status hop
~~~~~~~~~~~~~~~

The status chain hops from one collar to the next partition's collar with no
register between, so one ``clk`` period covers the sender, the top's wire and
the receiver. At 800 MHz each side took half the period, which left the wire
only the uncertainty. At 1.111 ns the split gives the wire its own share,
sized from the longest hop of the 1.1 top (DPU 5 to DPU 4 along the south row):

.. list-table:: Status hop at 1.111 ns (ps)
   :header-rows: 1

   * - Part
     - Budget
     - Measured on 1.1
   * - Sender, collar register to ``bist_status_out``
     - 300
     - 298.1
   * - Top's wire between the two partitions
     - 476
     - 375.4 (DPU 5 to 4), 334.8 (6 to 5), 269.2 (7 to 6), 167.7 (3 to 7),
       about 1 in the north row
   * - Receiver, ``bist_status_in`` to the collar register
     - 300
     - 298.5
   * - Setup uncertainty
     - 35
     -
   * - Total
     - 1,111
     -

The partition's SDC gives each status port 776 ps of external delay
(1,111 less 300 less 35), so a partition that meets its own budget leaves the
wire its 476 ps at any copy.

DRAM ports
~~~~~~~~~~

The DRAM pins run straight from the die edge to the partition's north edge, so
the partition sees the cluster's 500 ps plus the top's wiring. We keep the
1.0 allowance of 100 ps for that wiring, which the 1.1 top meets with 88 ps on
the inputs and 51 ps on the outputs. The partition's DRAM budget is therefore
600 ps each way, 54% of the period, and its first and last DRAM register
stages keep 476 ps after uncertainty. Carrying 1.0's 48% over would give
533 ps, so a DRAM stage of 540 ps would pass the partition's own run and miss
the cluster's 500 ps by about 64 ps on every DRAM pin of all eight copies.

IR drop
~~~~~~~

The requirement's 3% per rail at 1.25 times full load is split again in
proportion to the 800 MHz drops at 1.25 times full load scaled by 9/8: the
partition's 0.397% becomes about 0.447% and the top's 1.999% about 2.249%. The
partition takes 0.5% and the top 2.5%, so the bars at sign-off's workload run
are 0.4% and 2.0%, and each level expects about 10% headroom before the extra
SLVT leakage and upsizing. The first grade split (0.5625% and 2.4375%) was
not in proportion and left the top 92% of its share. Macros count 2.8125 mW
for each fakeram_256x128 and 1.35 mW for each fakeregfile_128x64, which is
30.8 mW per DPU and 246.6 mW for the cluster.

The compact outline
-------------------

Release 1.3 lays out release 1.1's function (the RTL with ECO 1's patch) at
800 MHz on smaller outlines, under the sign-off names ``dpu_compact`` and
``dpu_cluster_compact``. Clocks, modes, port budgets and every target are
1.0's. The area goals are 27,860 um2 for the partition and 254,000 um2 for
the cluster, both 15% under 1.0.

Outline
~~~~~~~

The cluster's goal binds first. At 1.0's height of 380.16 um it allows a die
668.1 um wide, and after the west strip (30.24 um), three column channels
(about 10 um each) and the east margin (about 2 um) each partition can be at
most 151.5 um wide. The partition's own goal alone would allow 153.9 um at
181.17 um of height.

The partition keeps 1.0's height: two macro bands of 84 um and the middle band
of 11.01 um between them, 179.01 um of core inside the 1.08 um pin ring. Its
width is set by the wider band, which holds three facing bank pairs back to
back: six macros of 16.72 um, three pair gaps and two back gaps of 2.16 um.
With a pair gap of 10.0 um the core is 134.676 um wide and the die
136.836 x 181.170 um.

.. list-table:: Compact partition area
   :header-rows: 1

   * - Item
     - um2
   * - 10 fakeram_256x128 and 2 fakeregfile_128x64
     - 14,607
   * - Standard cells at synthesis (19,171 cells)
     - 2,661
   * - Standard cells placed, with scan, trees and repair (24,582 cells)
     - 3,374
   * - Core, 134.676 x 179.010 um
     - 24,108
   * - Die, 136.836 x 181.170 um
     - 24,791 (24.4% under 1.0)

The synthesized cells and macros fill 71.6% of the core, and the placed
layout 75.1%. The requirements start a partition at 54% and near square, but
54% of the placed area is more than 1.0's whole die, so the compact levels
have their own floorplan figures: 65% to 73% of the core at synthesis and a
die 0.75 to 0.84 as wide as it is tall. The compact partition is 0.755.
``scripts/check_floorplan_compact.tcl`` holds the placed partition to these
figures, and ``scripts/check_floorplan_cluster_compact.tcl`` the top's
floorplan to the cluster's goal, its rows, channels, pins and bumps. 1.0 to
1.2 keep 54% and near square.

Macro arrangement
~~~~~~~~~~~~~~~~~

Four bank pairs stand in each band. The north band holds pairs 0 and 1 from
the west and then the two register files, stacked from the middle band up
with their pins east. The rest of the north band, about 35 um wide at the
east end, holds the DMA engine under its DRAM pins, beside decode, execute and
the dispatcher. The south band holds bank pair 2, the instruction memory pair
at the centre and bank pair 3. As in 1.0, the left macro of every pair is
mirrored so that both pin edges face the pair's logic in its gap.

The three modules that 1.0 kept in the middle band need more than it holds:
synthesized alone, the DMA engine has 763 um2 of cells, the working memory's
arbitration, store merge and load mux 708 um2 and the load-store unit 50 um2,
1,522 um2 against 944 um2 of placeable band inside the halos. The working
memory's logic takes the band, and the DMA engine, which is mostly its sixteen
descriptors, stands in the north band's free region. Six banks north and two
south would give the same width, but put the DMA engine in the south band,
about 100 um from its pins. The floorplan trials (*Compact partition:
floorplan trials*) compared both.

Pins
~~~~

The partition keeps 1.0's ports and the order of its pins along each edge,
which the sign-off's ``[frozen]`` table holds against the 1.0 layout. The
south edge follows the cluster's pin plan, 351 pins evenly over the edge, now
0.380 um apart. The 174 DRAM pins keep the order of the 1.0 layout
(``flow/dpu_compact/north_pins.txt``, written from it by ``make
pin-tables-compact``) but stand six M5 tracks (0.288 um) apart at the east end
of the north edge, from x = 85.0 um to 134.8 um, over the DMA engine. Spread over the edge
as in 1.0, their wires ran east and west over the banks on M6, the only free
horizontal layer there, and overflowed.

Each DRAM input drives one BUFx4 just inside its pin, held there through
every repair (``flow/dpu_compact/place.tcl``), and the final stage fails if
any input lacks one within 10 um. Timing-driven placement had put a third of
these buffers next to the DMA engine, up to 80 um inside, and the partition's
timing view then lumps that wire at the pin, which the top times up to 19 ps
differently from flat timing. Pins over the east bank's edge have their
buffer just past its halo.

Routing
~~~~~~~

Over a macro only M5 and M6 are free, and M6 carries every east-west wire
there, the working memory's 128-bit buses beyond the middle band included.
An M6 track over a macro has no cell pins and few vias, so the partition's
router reserves 10% of M6 (``layer_adjustments`` in
``flow/dpu_compact/setup.tcl``) and 25% of M2 to M5, as before. At 25% on M6
the trials overflowed by 1,400 to 2,000 tracks; at 10% the chosen outline's
global route leaves 27 gcell edges one track over the adjusted capacity, all
with free tracks, and the detailed route is clean.

The cluster
~~~~~~~~~~~

.. list-table:: Compact cluster outline
   :header-rows: 1

   * - Direction
     - Parts
     - um
   * - Width
     - West strip 30.24, four partitions of 136.836, three column channels of
       9.612, east margin 2.052
     - 608.472
   * - Height
     - Two partitions of 181.17, central channel 11.88, edge margins 2.97 and
       2.97
     - 380.16

The die is 231,317 um2, 22.6% under 1.0. The column pitch is 146.448 um, in
place of 190.9 um. The west edge keeps its height, so the host link, ring,
TAP, clock, reset and scan pins keep 1.0's places
(``flow/dpu_cluster_compact/west_pins.txt``, from the 1.0 layout). Each DRAM
pin stands on the die edge straight out from its partition's pin, so the
cluster's DRAM pins sit in four groups of 174 at the east end of each
partition, on both edges.

The central channel carries the same wires as in 1.0, and its east-west
tracks do not change with its length: 740 on M2, M4 and M6 in 11.88 um.
The top's router keeps its 25% adjustment on M2 to M5 and, as in the
partition, reserves 10% of M6 and M7. The partitions' south pins stand
0.380 um apart, so the bit slices' wires that cross the channel need nearly
every vertical track: the grid's stacks down to the channel's rows are one cut
wide and stand on every sixth rail under each strap, which feeds each rail
every 32.4 um, as in 1.0. Where a column channel meets the central channel,
placement blockages keep repair buffers out of the junction, which every wire
from one column to the next crosses. The channel's fill at the top's last
global route is 59.2% at worst, against 1.0's 59.5%, with no gcell over
capacity (*Compact cluster: layout*).

Grid and drop
~~~~~~~~~~~~~

The cluster draws 1.0's current from 84 bumps of each net instead of 112,
since the bumps stand on the same 50 um pitch over a smaller die. The top's
grid takes the grade's M7 straps every 5.4 um, which double the landings on
the partitions' M6 pins. The partition keeps 1.0's M6 straps (its supply
pins) and the grade's M5 straps every 2.7 um.

The 3% static drop at 1.25 times full load is split 0.5% to the partition and
2.5% to the top, because the top's drop grows as the bumps thin out. On 1.0's
grid 1.1's top drop of 2.0% would become about 2.35% to 2.65%, and about 1.8%
to 2.0% with straps every 5.4 um. The bars at sign-off's workload run are
0.4% and 2.0%, and ``make compact-ir-sum`` holds the sum to the split.

Spare cells
-----------

Release 1.4 is the compact outline with spare cells at both levels, so that a
late logic change after the base layers are made can be done in metal alone.
Its function, clocks, modes, port budgets, targets, outlines, ports and pins
are 1.3's, and the sign-off names are ``dpu_spare`` and
``dpu_cluster_spare``. The layouts are built again from synthesis: every
stage but placement is the compact outline's own script, run on the spare
build (``flow/dpu_spare/stage.tcl`` for the partition, the environment of
``flow/dpu_cluster_spare.mk`` for the top).

Groups
~~~~~~

A group covers one late change of the usual kinds: a term added to an enable
or a decode, an inverted polarity, a mux on a data bit or a flag held for a
cycle.

.. list-table:: Spare group
   :header-rows: 1

   * - Role
     - Cell
     - Use
   * - ``inv0``, ``inv1``
     - INVx1
     - polarity, or a pair as a delay or buffer
   * - ``buf0``
     - BUFx2
     - a split load
   * - ``nand0``, ``nand1``, ``nor0``, ``nor1``
     - NAND2x1, NOR2x1
     - a term added to an enable or decode
   * - ``aoi0``, ``oai0``
     - AOI22x1, OAI22x1
     - two terms at once
   * - ``xor0``
     - XOR2x1
     - a conditional inversion
   * - ``ao0``
     - AO22x1
     - a mux on a data bit, with ``inv0`` for the select's complement
   * - ``flop0``, ``flop1``
     - SDFHx1
     - a flag held for a cycle, or a register copy
   * - ``tie0``, ``tie1``
     - TIELOx1
     - ties every gate input and each flop's D

All fifteen cells are at the kit's regular threshold (``_R``), so they add
nothing to the SLVT share, and take 1.92 um2. The regular library has no
MUX2, which is why the AO22 is there. Every gate input is tied low by its
group's tie cells, every gate output is open, and the gates, the tie cells
and their nets are dont_touch, so that no repair removes or resizes them.
Instances are named ``spare_gNN_ROLE`` and the tie nets ``spare_gNN_low0``
and ``spare_gNN_low1``. The cells of a group stand in four rows about 1.9 um
long, so a group covers few gcells.

Flip-flops and clock branches
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A spare flop helps only logic on its own clock branch. A flop on the
pipeline's gated clock sees no edge while that gate is closed, so it could
never delay a DMA completion whose thread is asleep. Each group therefore
holds one flop (``flop0``) on the clock that reaches the level ungated,
``clk`` at the partition's pin and the top's free-running ``clk``, and one
(``flop1``) on the branch that its site needs. The insertion connects both
clock pins before the clock tree, which only buffers the net a pin is already
on. Both flops are the level's scan cell with D tied low and SE on
``scan_en``, and the chain stitching takes them like any other flop, in the
order of place within their branch, so a later change that uses one keeps
scan. Their D never changes, so they cost only clock power: about 1 uW each
on the free-running clocks.

The top's TAP registers (122 flops on ``tck``) are on no chain: ``tck`` keeps
its own 40 ns period in shift, where the chains run on the 10 ns tester clock,
and the TAP is tested by its own run. A spare flop on ``tck`` has no chain of
its branch to join, and stitched into a ``clk`` segment it broke the shift
timing (-2,894.9 ps at the first clock stage). The three groups whose local
flop is on ``tck`` therefore get it after the scan segments are stitched, with
SI tied low as well as D, on no chain (``spare_insert_unscanned``). A change
that uses one is tested as the TAP's own registers are.

The branches are those of the level's flops, traced from each clock pin
through the tree's buffers to a clock gate or a port:

.. list-table:: Flops by clock branch (1.3's final layouts)
   :header-rows: 1

   * - Level
     - Branch
     - Flops
   * - partition
     - ``clk`` (ungated)
     - 1,256
   * - partition
     - ``u_cg_dma`` / ``u_cg_pipe`` / ``u_cg_wmem``
     - 1,371 / 550 / 139
   * - partition
     - ``ring_clk``
     - 87
   * - partition
     - ``u_cg_imem`` / ``u_cg_rf`` (the memories' BIST compare registers)
     - 6 / 6
   * - top
     - ``clk`` (free-running)
     - 780
   * - top
     - the four columns' channel gates
     - 366 / 364 / 362 / 342
   * - top
     - ``ring_clk`` / ``tck``
     - 147 / 122

Sites and bounds
~~~~~~~~~~~~~~~~

Every standard cell of a level must lie within 25 um (partition) or 50 um
(top), Manhattan, of a spare of each kind, and every flop within that
distance of a spare flop on its own branch. ``scripts/targets/spare_check.py``
measures both on a layout and fails over the bound.

The sites follow the cells, not strips. ``flow/spare/sites.py`` reads 1.3's
final layout of the level (``flow/spare/dump.tcl``: each cell's place and each
flop's branch, and the global route's guides) and picks sites greedily until
every cell lies within a cover radius of a group and every flop within it of
a group whose ``flop1`` is on its branch. Each pick is the site that serves
the most cells and flops not yet served, and the branch of its ``flop1`` is
the one with the most flops around it that no group serves yet. The radius is
20 um in the partition and 42 um at the top, about 5 and 8 um under the
bounds, since the cells are placed again around the spares.

A site must take the group on four free rows, clear of macros by their 2 um
halo (partition) and of placement blockages, and the congestion map must read
no more than 95% on the tiles under it. The map counts the guides of 1.3's
last global route that cross each gcell edge against the tracks left after
the router's adjustments, summed over tiles of four by four gcells, which is
the unit of the router's own tightest-area report. On 1.3's partition it
reads 104% at worst, at (98.0, 95.8) um, against the router's 123% on its
own measure of what detailed routing can fill, and both put the tightest
spot at the lower register file's pin edge. No site is taken there: the
band from that edge 6 um east (100.6 to 106.7 um, from y = 95.8 to 165.3 um)
is left out. Among the sites that serve at least 90% of the best, the least
crowded is taken, so groups inside the pair gaps go to their least crowded
tiles.

Flops move between layouts: from 1.3's final layout to the first placement
with the spares, the median flop of a branch moved 3.5 to 11 um and some
moved more than 90 um.
The first 48 partition sites passed on every kind but left three branches
over the bound (DMA 31.4 um, working memory 52.9 um, instruction memory
25.4 um), so the site choice was run twice more, each time keeping the
earlier sites and adding groups for what the latest placement left out,
until a placement held every distance under 23 um (``make spare-sites-dpu``
repeats the first round and compares it with the committed file; the two
later rounds read placements made during the work, one of them with an
earlier form of the insertion's search). The partition has 61
groups (915 cells, 117 um2, against about 2,950 um2 of free placeable area),
and the top 48 (720 cells). The plan's first estimate of about 20 and 30
groups counted the cells alone; the branch rule needs the rest, since each
group carries one local flop.

Placement
~~~~~~~~~

The groups are inserted after the first global placement and before the
scan chains (partition) or after global placement and before the scan
segments (top), legal and FIRM at the nearest free place to their site
within 10 um across and 12 rows, so that the chains, the tree, repair and the
router take them as they take every other cell. ``flow/spare/spare.tcl``
holds the group's contents and the insertion.

Routing
~~~~~~~

The partition's router keeps 1.3's adjustments: 0.25 on M2 to M5 and 0.10
on M6 for the whole layer. The 0.10 was chosen because M6 over a macro has no
pins and few vias, which does not hold over the cell regions. The detailed
routes of 1.3 and 1.4 show that the cell regions need it too: they use more
than 75% of the M6 tracks left after the straps in about 2,700 cell-region
gcells (mostly in the middle band) and route clean, and at 0.25 the global
route's demand would exceed the capacity in about 2,750 to 3,000 of them
(``scripts/layer_use.py``; *Spare partition: layout*). Only the east region
stays under 75%, so a region setting of its own would change little.

ECO 2
-----

Release 1.5 is release 1.4 with ECO 2, three mends of the function that 1.1
to 1.4 share: the store rules of the working memory (section Memories), the
ring master's hold-off through ``ring_rst_n`` (section Register ring and idle
control) and the fail bits through ``rst_n`` (section TAP and BIST). Sign-off
names the levels ``dpu_eco2`` and ``dpu_cluster_eco2``, with 1.4's limits,
constraints, clocks, modes and port budgets, and the modules keep their names.
Chip integration sees 1.4's outlines, ports, pin shapes and pin order, which a
frozen-design check holds against 1.4's final layouts.

The mend is new logic in the partition: the host's mark of each bank in the
memory stage, a bank decode in EX, and an urgent bit for each thread in the
dispatcher that travels with the thread from the pick to MA beside its mark
(about 30 flops). At the top, 96 flops lose their reset and a synchronizer
resets to 1. 1.4's spare groups
hold tied inputs and one tie cell kind, so a metal-only change could not
remove the flops' reset or add the refusal's bank decode with its timing, and
both levels are built again from synthesis by 1.4's stages on the patched
RTL. The top's clock and route stages may repair hold with the kit's delay
cells, and the partition's timing views time each gate as the sign-off timer
does. The RTL and bench stay as they are, and the mend and its tests are
patches applied after ECO 1's (*Swamphen-DPU ECO 2*).

The top keeps 1.4's 48 spare groups. In the partition, cells move between
layouts, and with 1.4's 61 sites the first placement of the patched design
left one flop of the pipeline branch 25.7 um from a spare flop on its branch.
``flow/spare/sites.py`` added groups on 1.4's final layout and congestion map,
with the cells of three placements of the patched design covered at the 20 um
radius, so the partition has 74 groups (``flow/dpu_eco2/spare_sites.txt``).
