Swamphen-DPU memory BIST
========================

The memory BIST tests all 96 SRAM macros of the cluster at once, 12 in each
DPU. The sequencer sits in the top on ``clk`` and is started and read through
the TAP. It broadcasts March C- commands along the central channel to a collar
in every DPU. The collar registers each command and hands it to the wrappers of
its 12 macros, and each wrapper holds the macro's BIST multiplexer and a
comparator. A read that does not match the expected background sets the
macro's sticky fail bit in the collar. After the last element the collars form
one 96-bit chain that the sequencer shifts into its status register, and the
TAP reads that register as BIST_STATUS.

Running a test from the TAP
---------------------------

A run takes four TAP scans: load BIST_START, shift a 1 into it, load
BIST_STATUS, and read the status once done is set. The instruction codes and
registers are in *Swamphen-DPU TAP instructions*. The counts below are rising
edges of ``tck`` from the TAP state machine, starting and ending in
Run-Test/Idle, and the scans are those that the netlist testbenches drive. The
wait in Run-Test/Idle is derived below from the sequencer's count and has not
been simulated, since the testbenches poll instead.

.. list-table::
   :header-rows: 1

   * - Step
     - States
     - ``tck``
   * - Leave reset (``tms`` high for three edges after ``trst_n`` rises,
       then low)
     - Test-Logic-Reset, Run-Test/Idle
     - 4 (the testbench uses 6)
   * - Load BIST_START (``1000``)
     - Select-DR, Select-IR, Capture-IR, Shift-IR for 4 bits, Exit1-IR,
       Update-IR, Run-Test/Idle
     - 10
   * - Shift a 1 into the Start register
     - Select-DR, Capture-DR, Shift-DR for 1 bit, Exit1-DR, Update-DR,
       Run-Test/Idle
     - 6
   * - Load BIST_STATUS (``1001``)
     - as for BIST_START
     - 10
   * - Wait in Run-Test/Idle
     - Run-Test/Idle
     - at least 77 at 25 MHz, 100 to be safe
   * - Read the status, 100 bits
     - Select-DR, Capture-DR, Shift-DR for 100 bits, Exit1-DR, Update-DR,
       Run-Test/Idle
     - 105

The start toggles on the falling edge of ``tck`` in Update-DR, half a cycle
before the Start scan ends. Done must then be set and pass the two-flop
synchronizer into ``tck`` before the Capture-DR edge of the read, which comes
13.5 ``tck`` cycles after the toggle plus the wait. The sequencer takes 2,827
``clk`` cycles (88.3 ``tck`` cycles at 25 MHz) and the synchronizer two more
``tck`` cycles, so the wait must be at least 77 cycles. With a 100-cycle wait a
whole run from ``trst_n`` takes 235 ``tck`` cycles (9.4 us at 25 MHz). A
slower ``tck`` needs fewer cycles of wait.

Instead of waiting, the host can poll. A poll reads only the four flags
(9 ``tck`` cycles), and when done is set the host shifts on through all 100
bits of the same capture. ``bist-sim`` and the cluster testbench poll this
way. The first poll after the start should show busy, or refused. If it shows
only the done of an earlier run, the start did not reach the sequencer.

Sequence
--------

The sequencer runs the phases below. The cycles count rising edges of ``clk``
from the first one after the start toggle, as read from the sequencer's RTL.

.. list-table::
   :header-rows: 1

   * - Phase
     - ``clk`` cycles
     - Work
   * - Start detection
     - 5
     - Two synchronizer flops, two delay flops and the move out of idle. The
       delay flops let a toggle caused by ``trst_n`` meet the TAP's reset
       first, so that it never counts as a start
   * - Hold-off
     - 48
     - The host link and the ring master stop taking requests. At the end the
       start is accepted if every DPU is idle and the host link and the ring
       are empty, otherwise refused is set and the sequencer goes back to idle
   * - Clock gates open
     - 8
     - ``bist_active`` and busy are set, which opens every root clock gate and
       every memory clock gate
   * - Clear
     - 1
     - The collars clear their fail bits
   * - March C-
     - 2,560
     - One operation per cycle, in the elements below
   * - Drain
     - 8
     - The last compare reaches the fail bits
   * - Status shift
     - 191
     - 96 shifts, one every second cycle, so that a collar that acts one cycle
       late still shifts once for every bit taken
   * - Finish
     - 6
     - The last bit reaches the status register, then done is set, busy and
       ``bist_active`` are cleared and the hold-off ends
   * - Total
     - 2,827
     - 3.53 us at 800 MHz

Every write puts the same value in every bit of the word, and every read
compares every bit of the word with it. Down elements walk the same count with
the address inverted. The register file macros have 128 words, so their
wrappers drop the operations on addresses 128 to 255.

.. list-table:: March C- elements
   :header-rows: 1

   * - Element
     - Order
     - Operations at each address
     - ``clk`` cycles
   * - 0
     - up
     - write 0
     - 256
   * - 1
     - up
     - read 0, write 1
     - 512
   * - 2
     - up
     - read 1, write 0
     - 512
   * - 3
     - down
     - read 0, write 1
     - 512
   * - 4
     - down
     - read 1, write 0
     - 512
   * - 5
     - up
     - read 0
     - 256

The commands pass through one register stage per column, and each column
stage adds its own delay so that every collar receives each command in the
same cycle. A solid background finds stuck-at, transition and address decoder
faults and coupling between words. It does not find coupling between bits of
the same word.

Status map
----------

Each collar chains its fail bits from ``bist_status_in`` through macro 0 up
to macro 11, so macro 11 leaves first. The cluster chains the collars in ring
order (DPU 0, 1, 2, 3, 7, 6, 5, 4), and the sequencer reorders the chain by
DPU number as it loads the status register. Macro ``m`` of DPU ``d`` lands in
BIST_STATUS bit ``4 + 12 * d + m``.

.. list-table:: Macros of a DPU
   :header-rows: 1

   * - ``m``
     - Memory
     - Instance in ``dpu``
     - Bit in DPU 0
   * - 0
     - Working memory bank 0
     - ``u_wmem.g_pair[0].u_pair.g_bank[0].u_bank.u_macro``
     - 4
   * - 1
     - Working memory bank 1
     - ``u_wmem.g_pair[0].u_pair.g_bank[1].u_bank.u_macro``
     - 5
   * - 2
     - Working memory bank 2
     - ``u_wmem.g_pair[1].u_pair.g_bank[0].u_bank.u_macro``
     - 6
   * - 3
     - Working memory bank 3
     - ``u_wmem.g_pair[1].u_pair.g_bank[1].u_bank.u_macro``
     - 7
   * - 4
     - Working memory bank 4
     - ``u_wmem.g_pair[2].u_pair.g_bank[0].u_bank.u_macro``
     - 8
   * - 5
     - Working memory bank 5
     - ``u_wmem.g_pair[2].u_pair.g_bank[1].u_bank.u_macro``
     - 9
   * - 6
     - Working memory bank 6
     - ``u_wmem.g_pair[3].u_pair.g_bank[0].u_bank.u_macro``
     - 10
   * - 7
     - Working memory bank 7
     - ``u_wmem.g_pair[3].u_pair.g_bank[1].u_bank.u_macro``
     - 11
   * - 8
     - Instruction memory, words 0 to 255
     - ``u_fetch.g_macro[0].u_imem.u_macro``
     - 12
   * - 9
     - Instruction memory, words 256 to 511
     - ``u_fetch.g_macro[1].u_imem.u_macro``
     - 13
   * - 10
     - Register file, read port 1
     - ``u_regfile.g_port[0].u_rf.u_macro``
     - 14
   * - 11
     - Register file, read port 2
     - ``u_regfile.g_port[1].u_rf.u_macro``
     - 15

.. list-table:: DPUs
   :header-rows: 1

   * - ``d``
     - Instance in ``dpu_cluster``
     - Column
     - Place in the chain
     - BIST_STATUS bits
   * - 0
     - ``g_dpu[0].u_dpu``
     - 0
     - 0
     - 4 to 15
   * - 1
     - ``g_dpu[1].u_dpu``
     - 1
     - 1
     - 16 to 27
   * - 2
     - ``g_dpu[2].u_dpu``
     - 2
     - 2
     - 28 to 39
   * - 3
     - ``g_dpu[3].u_dpu``
     - 3
     - 3
     - 40 to 51
   * - 4
     - ``g_dpu[4].u_dpu``
     - 0
     - 7
     - 52 to 63
   * - 5
     - ``g_dpu[5].u_dpu``
     - 1
     - 6
     - 64 to 75
   * - 6
     - ``g_dpu[6].u_dpu``
     - 2
     - 5
     - 76 to 87
   * - 7
     - ``g_dpu[7].u_dpu``
     - 3
     - 4
     - 88 to 99

The instance names are those of the final netlists, where they are escaped flat
names (``\g_dpu[5].u_dpu`` in the top, and
``\u_wmem.g_pair[1].u_pair.g_bank[1].u_bank.u_macro`` in the partition). For
example, bit 67 is macro 3 of DPU 5, which is working memory bank 3 at
``g_dpu[5].u_dpu`` / ``u_wmem.g_pair[1].u_pair.g_bank[1].u_bank.u_macro``.

Reading a result
----------------

A run has passed when BIST_STATUS reads done 1, busy 0, refused 0, fail 0 and
every fail bit 0, that is, bits 3 to 0 read ``0001`` and bits 99 to 4 read 0.
A run has failed when done is 1 and the fail flag (bit 3) is 1. Each fail bit
that is set names one macro by the map above. For example, a cell stuck at 0
in word 171 of DPU 5's bank 3 reads as bits 3 to 0 ``1001`` and fail bits
(99 to 4) ``96'h0000_0000_8000_0000_0000_0000``, which is bit 67.

A fail bit says only that some read of that macro did not match. The run
gives no address, bit or element. Refused set together with done means that a
start after the accepted one was refused, during the run or after it, and the
fail bits are still those of the last run.

Starts that are refused
-----------------------

A start is refused when, at the end of the hold-off, a DPU is not idle or the
host link or the ring is not empty. A DPU is idle when every thread is
stopped, its pipeline is empty, its DMA engine has no descriptor, its host
interface holds no request or response and its ring stop has no access in
flight (*Swamphen-DPU interface*, section Idle and wake). A start during a run
is refused too, and the run goes on to done. A start during the hold-off joins
the pending start.

A refused start sets refused and releases the host link and the ring after the
hold-off. Done and the fail bits keep the values of the last run, and nothing
in the DPUs changes, so the host can stop its traffic and start again. The
next accepted start clears refused.

Resets and BIST
---------------

A run overwrites every word of every macro, in the instruction memories, the
working memories and the register files. After a passing run every word holds
0, since element 4 ends with a write of 0 and element 5 only reads. The
programs, the data and every thread's registers are lost, so the cluster must
be reset with ``rst_n`` before functional use, and the host then loads the
instruction memories and the data again. ``rst_n`` keeps memory contents, so
the words stay 0 through that reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - During a run
     - After a run
   * - ``rst_n``
     - Stops the run. BIST_STATUS reads not done and not busy once the
       synchronizers into ``tck`` have followed, up to three ``tck`` cycles
     - Clears done, busy and refused, and BIST_STATUS reads all 0. The fail
       bits are kept, so a capture that still sees the run's done reads the
       run's whole status
   * - ``trst_n``
     - The run goes on, and its result is read after the reset. ``trst_n``
       within four ``clk`` cycles of the start toggle may cancel that start,
       and then no run begins
     - Done, refused and the fail bits are kept
   * - ``ring_rst_n``
     - The run goes on, and ``ring_req_ready`` stays low until done
     - Nothing changes

No reset starts a run (*Swamphen-DPU interface*, section Clocks and resets),
and the cluster testbench checks this for each reset alone on the RTL. Its
``bist_ring_reset`` run applies ``ring_rst_n`` during runs and in the hold-off
and holds a ring read against it, and its ``bist`` run ends with ``rst_n``
applied while the TAP captures a failed run's status, which ``bist-sim`` also
does on the netlists from release 1.5. No check applies ``rst_n`` during a
run, so that entry comes from the interface and the RTL.

Checks
------

Both checks run on the final netlists of commit ``26958f4``, with the
partition's netlist in every DPU, through the TAP pins at 25 MHz.

``make bist-sim`` polls BIST_STATUS four bits at a time and counts ``clk``
cycles from the rising edge of ``tck`` that leaves Update-DR to the Capture-DR
edge of the first poll that shows done. That count includes the done
synchronizer and up to one 9-cycle poll.

.. list-table::
   :header-rows: 1

   * - Check
     - Runs
     - Result
     - ``clk`` cycles to done seen
     - Time
   * - ``bist-sim``, the project's macro models
     - 1, no fault
     - pass, every fail bit 0
     - 2,984
     - 2.9 s
   * - ``bist-sim``, fault models
     - 98: no fault, a stuck-at cell in each of the 96 macros in turn, no
       fault
     - pass, each fault set exactly its own fail bit
     - 2,984 to 2,985
     - 32.8 s
   * - ``tap-sim``
     - 2 accepted, 3 refused
     - pass, every fail bit 0
     - done clear 2,778 and set 2,937 cycles after the start toggle
     - 4.4 s

The fault sweep is what confirms the status map above on the netlist, because
each fault is planted by the macro's instance path and must set exactly bit
``4 + 12 * d + m``. ``tap-sim`` polls only the done bit, once every five
``tck`` cycles. With the two-cycle synchronizer its result places done between
2,714 and 2,873 cycles after the toggle, around the 2,827 counted from the
RTL. The ``bist-sim`` count starts 16 cycles after the toggle, and 2,984 is the
first poll after done crossed into ``tck``.

The checks plant only stuck-at cells on the read side of the behavioural macro
models, so coupling faults and the macros' timing are not simulated. A
``trst_n`` during a run is covered only by the cluster testbench on the RTL.
