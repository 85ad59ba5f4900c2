Swamphen-DPU interface
======================

This document specifies what is seen at the ports and registers of the two
levels, the partition ``dpu`` and the cluster top ``dpu_cluster``. It is the
reference for the testbenches and the reference model. Timing budgets, the
floorplan and the clocking are derived in the plan (*Swamphen-DPU plan*).

All handshakes are valid/ready: a transfer happens on a rising edge of the
port's clock where both are high. A valid, once raised, stays high with its
payload unchanged until the transfer. Ready may change freely. Every register
is reset synchronously unless a section says otherwise. The exceptions are the
TAP and the reset synchronizers, which reset asynchronously, the payload
registers of the host link's channel stages, which have no reset and are read
only under their valid, and the BIST sequencer's 96 fail bits, which have no
reset and are read as 0 while done is clear (section Memory BIST).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Reset (active low)
     - Minimum reset length
   * - ``clk``
     - 800 MHz
     - ``rst_n``
     - 64 ``clk`` cycles
   * - ``ring_clk``
     - 100 MHz
     - ``ring_rst_n``
     - 8 ``ring_clk`` cycles
   * - ``tck``
     - 25 MHz
     - ``trst_n``
     - 2 ``tck`` cycles

The three clocks are asynchronous to each other in functional use. At the
cluster pins each reset may be asserted asynchronously. It is released
synchronously inside the cluster (two flip-flops on its own clock), reaches the
partitions through one more register stage, and at the partition pins
``rst_n`` and ``ring_rst_n`` are synchronous to their clocks. ``trst_n`` resets
the TAP asynchronously, and its release is synchronized to ``tck`` by two
flip-flops. The TAP therefore ignores ``tms`` on the first two rising edges of
``tck`` after the pin rises, or on three if the pin rises close to an edge.
Hold ``tms`` high for three edges after ``trst_n`` rises. This is stricter than
IEEE 1149.1, which asks for ``tms`` high only while ``trst_n`` changes.

The minimum lengths cover the following, with margin:

* ``rst_n``: two synchronizer stages and the distribution stage (3 cycles); the
  ring stop's ``ring_clk`` side seeing the reset through its two-stage
  synchronizer and dropping its request (3 ``ring_clk`` cycles, 30 ns, 24
  ``clk`` cycles); that dropped request crossing back into ``clk`` (3 cycles);
  and the root and partition clock gates opening (2 cycles). This is 32
  cycles, doubled to 64 (80 ns).
* ``ring_rst_n``: two synchronizer stages and the distribution stage, and the
  ``clk`` side of every ring stop seeing its request drop and lowering its
  acknowledge (3 ``clk`` cycles, less than one ``ring_clk`` cycle). This is 5
  cycles, rounded up to 8 (80 ns).
* ``trst_n``: the TAP's asynchronous reset and the toggle that starts BIST
  reaching ``clk`` (two ``clk`` cycles). Two ``tck`` cycles (80 ns).

What a reset of one domain alone does:

.. list-table::
   :header-rows: 1

   * - Reset
     - Logic reset
     - Seen from the other domains
   * - ``rst_n``
     - Every DPU's ``clk`` logic (threads halted with PC 0, DMA idle, pipeline empty,
       host interface empty, error causes and counters cleared), the host link
       pipeline and order FIFOs, the BIST sequencer and its status, the idle
       control. The BIST fail bits and memory contents are kept.
     - The host link drops every request and response in flight, and
       ``host_req_ready`` and ``host_rsp_valid`` are low during reset. A ring
       access to a DPU whose ``clk`` logic is in reset, or whose access was cut
       by that reset, is answered with status ``RESET``. The DRAM bank ports
       drop every command and beat; the bank side must do the same while
       ``rst_n`` is asserted (an integration requirement). A BIST run stops and
       reads as not done.
   * - ``ring_rst_n``
     - The ring master and the ``ring_clk`` side of every ring stop.
     - The master drops the access in flight, ``ring_req_ready`` and
       ``ring_rsp_valid`` are low during reset. ``ring_req_ready`` rises at the
       sixth or seventh rising ``ring_clk`` edge that samples the pin high,
       once the BIST hold-off has come through its synchronizer, and stays low
       until done during a BIST run. A register write whose request
       had reached the ``clk`` side takes effect; its answer is discarded. The
       wake requests of the master are withdrawn.
   * - ``trst_n``
     - The TAP: state Test-Logic-Reset, instruction IDCODE.
     - A BIST run that has started goes on; its result is read after the reset.
       Neither ``trst_n`` nor ``rst_n`` starts a run: the start toggle's change
       that a reset causes, and the synchronizer refilling after ``rst_n``, are
       not taken as a start
       by BIST_STATUS.

No port accepts a transfer while the logic behind it is in reset. The
handshake outputs are driven from registers with no path from a reset pin, so
they fall at the first clock edge at which the logic behind them is reset, and stay low until the reset is released. At
the cluster pins that is within four cycles of the reset's assertion (the
synchronizer, the distribution stages and the port register): from then on
``host_req_ready``, ``host_rsp_valid``, ``dramN_cmd_valid``, ``dramN_wr_valid``
and ``dramN_rd_ready`` are low during ``rst_n``, and ``ring_req_ready`` and
``ring_rsp_valid`` during ``ring_rst_n``. A transfer that completes in those
first cycles is dropped by the reset like any other in flight, and a memory
write that was under way when ``rst_n`` was asserted may or may not reach the
memory. At a partition's pins, where ``rst_n`` is synchronous, the outputs fall
at the first edge that samples it low.

DPU ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, already gated at the cluster's root gate
   * - ``rst_n``
     - in
     - 1
     - clk
     - Synchronous reset
   * - ``ring_clk``
     - in
     - 1
     -
     - Register ring clock
   * - ``ring_rst_n``
     - in
     - 1
     - ring_clk
     - Synchronous reset of the ring stop's ``ring_clk`` side
   * - ``dpu_id``
     - in
     - 3
     -
     - Identity, tied at the top
   * - ``host_req_valid``, ``host_req_ready``
     - in, out
     - 1, 1
     - clk
     - Host request handshake
   * - ``host_req_op``
     - in
     - 1
     - clk
     - 0 read, 1 write
   * - ``host_req_addr``
     - in
     - 12
     - clk
     - 16-byte word address (see Host link)
   * - ``host_req_data``
     - in
     - 128
     - clk
     - Write data
   * - ``host_rsp_valid``, ``host_rsp_ready``
     - out, in
     - 1, 1
     - clk
     - Read response handshake
   * - ``host_rsp_data``
     - out
     - 128
     - clk
     - Read data
   * - ``ring_in_valid``, ``ring_in_last``, ``ring_in_data``
     - in
     - 1, 1, 8
     - ring_clk
     - Ring flits from the previous stop
   * - ``ring_out_valid``, ``ring_out_last``, ``ring_out_data``
     - out
     - 1, 1, 8
     - ring_clk
     - Ring flits to the next stop
   * - ``dram_cmd_valid``, ``dram_cmd_ready``
     - out, in
     - 1, 1
     - clk
     - DRAM command handshake
   * - ``dram_cmd_write``
     - out
     - 1
     - clk
     - 1 write to DRAM, 0 read from DRAM
   * - ``dram_cmd_addr``
     - out
     - 29
     - clk
     - DRAM address of the first 64-bit beat
   * - ``dram_cmd_len``
     - out
     - 8
     - clk
     - Beats minus one (1 to 256 beats)
   * - ``dram_wr_valid``, ``dram_wr_ready``
     - out, in
     - 1, 1
     - clk
     - Write data handshake
   * - ``dram_wr_data``, ``dram_wr_last``
     - out
     - 64, 1
     - clk
     - Write beat, last beat of its command
   * - ``dram_rd_valid``, ``dram_rd_ready``
     - in, out
     - 1, 1
     - clk
     - Read data handshake
   * - ``dram_rd_data``, ``dram_rd_last``
     - in
     - 64, 1
     - clk
     - Read beat, last beat of its command
   * - ``bist_active``
     - in
     - 1
     - clk
     - High from BIST start to done
   * - ``bist_cmd_valid``
     - in
     - 1
     - clk
     - A March operation this cycle
   * - ``bist_cmd_write``
     - in
     - 1
     - clk
     - 1 write, 0 read and compare
   * - ``bist_cmd_addr``
     - in
     - 8
     - clk
     - Word address (register file macros take addresses below 128 only)
   * - ``bist_cmd_data``
     - in
     - 1
     - clk
     - Data background: every bit of the word written, or expected, is this
       value
   * - ``bist_cmd_shift``
     - in
     - 1
     - clk
     - Shift the status chain one bit
   * - ``bist_cmd_clear``
     - in
     - 1
     - clk
     - Clear the fail bits
   * - ``bist_status_in``, ``bist_status_out``
     - in, out
     - 1, 1
     - clk
     - Status chain
   * - ``idle``
     - out
     - 1
     - clk
     - The DPU has nothing to do (see Idle and wake)
   * - ``scan_mode``, ``scan_en``
     - in
     - 1, 1
     -
     - Test mode, scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - clk
     - One bit per chain

Cluster ports
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     -
     - Core clock, its reset (asynchronous assertion)
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - 1, 1
     -
     - Ring clock, its reset (asynchronous assertion)
   * - ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``
     - in, in, in, in, out
     - 1 each
     - tck
     - IEEE 1149.1 test access port (``tdo`` changes on the falling edge)
   * - ``host_req_valid``, ``host_req_ready``
     - in, out
     - 1, 1
     - clk
     - Host request handshake
   * - ``host_req_dpu``
     - in
     - 8
     - clk
     - Target mask, bit ``d`` for DPU ``d``
   * - ``host_req_op``, ``host_req_addr``, ``host_req_data``
     - in
     - 1, 12, 128
     - clk
     - As at the DPU
   * - ``host_rsp_valid``, ``host_rsp_ready``
     - out, in
     - 1, 1
     - clk
     - Read response handshake
   * - ``host_rsp_data``
     - out
     - 128
     - clk
     - Read data, zero with an error
   * - ``host_rsp_dpu``
     - out
     - 3
     - clk
     - The DPU that the read named (0 for a refused read)
   * - ``host_rsp_error``
     - out
     - 1
     - clk
     - The read was refused (see Host link)
   * - ``ring_req_valid``, ``ring_req_ready``
     - in, out
     - 1, 1
     - ring_clk
     - Register access handshake
   * - ``ring_req_write``, ``ring_req_dpu``, ``ring_req_addr``, ``ring_req_data``
     - in
     - 1, 3, 8, 32
     - ring_clk
     - Write, target DPU, register address, write data
   * - ``ring_rsp_valid``, ``ring_rsp_ready``
     - out, in
     - 1, 1
     - ring_clk
     - Answer handshake
   * - ``ring_rsp_data``, ``ring_rsp_status``
     - out
     - 32, 2
     - ring_clk
     - Read data (zero for writes and errors), status
   * - ``dramN_cmd_*``, ``dramN_wr_*``, ``dramN_rd_*`` (N = 0 to 7)
     - as at the DPU
     -
     - clk
     - DPU N's DRAM bank port, unchanged
   * - ``scan_mode``, ``scan_en``
     - in
     - 1, 1
     -
     - Held high for the whole test; shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - clk
     - Cluster scan chains

Instruction set
---------------

Each thread runs RV32E (integer registers ``x0`` to ``x15``, no compressed
instructions, no multiply) with these differences.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Encoding
     - Effect
   * - ``dma rs1, rs2``
     - opcode ``0001011``, funct3 ``000``, rd 0
     - Starts the thread's DMA descriptor from ``rs1`` and ``rs2`` and puts the
       thread to sleep until it completes (see DMA). Bits 31:25 are ignored
   * - ``halt``
     - opcode ``0001011``, funct3 ``001``, all other fields 0
     - Stops the thread with cause NONE. Its PC register then holds the
       address after the ``halt``, so that START resumes there
   * - ``csrr rd, mhartid``
     - ``csrrs rd, 0xf14, x0``
     - ``rd`` = ``dpu_id * 16 + thread``
   * - ``fence``, ``fence.i``
     -
     - No operation
   * - ``ecall``, ``ebreak``, every other CSR access, a register number above
       15, every other encoding
     -
     - Illegal instruction

Faults stop the thread. The faulting instruction writes no register and no
memory, and the thread's cause and PC registers hold the cause and the
instruction's own address.

.. list-table::
   :header-rows: 1

   * - Cause
     - Code
     - When
   * - NONE
     - 0
     - ``halt``, or stopped through the ring
   * - ILLEGAL
     - 1
     - An illegal instruction
   * - MISALIGNED
     - 2
     - A halfword access at an odd address, a word access at an address not a
       multiple of 4
   * - RANGE
     - 3
     - A load or store at an address of ``0x8000`` or above (the sum
       ``rs1 + imm`` is taken as an unsigned 32-bit number)
   * - JUMP
     - 4
     - A taken branch, ``jal`` or ``jalr`` whose target is not a multiple of 4
       or is ``0x2000`` or above
   * - DMA
     - 5
     - A ``dma`` with a bad descriptor

When MISALIGNED and RANGE both apply, the cause is MISALIGNED.

A thread's PC runs over its 8 KB of instruction memory. Sequential execution
past ``0x1ffc`` continues at ``0x0000``. The link of ``jal`` and ``jalr`` is
the instruction's address plus 4, ``0x2000`` at ``0x1ffc``. ``jalr`` clears
bit 0 of the target as usual before the check.

Loads and stores address the 32 KB working memory from ``0x0000``. The
instruction memory cannot be read by loads.

Timing seen by a program
~~~~~~~~~~~~~~~~~~~~~~~~

Each cycle the dispatcher picks one eligible thread. A thread woken by its DMA
is picked first, in the cycle after the completion. Otherwise the pick is
round robin from the thread after the last picked. (Only one DMA completes in a
cycle, so at most one thread is woken at a time.) A thread is eligible when it is running, is not
asleep on its DMA, and was not picked in the previous 10 cycles. A thread's
result is in the register file before its next instruction reads it, so no
program sees a hazard. A thread picked in cycle ``t`` writes its next PC in
cycle ``t + 6`` and can next be picked in cycle ``t + 11``.

Working memory
~~~~~~~~~~~~~~

The working memory has eight banks of 256 words of 128 bits. Byte address
``a`` is in bank ``a[6:4]``, row ``a[14:7]``, 32-bit lane ``a[3:2]``.
Byte ``a[3:0]`` is bits ``8*a[3:0]+7 : 8*a[3:0]`` of its 128-bit word at every
port (``host_req_data``, ``host_rsp_data``, and the word that DRAM beats ``2k``
and ``2k + 1`` carry), so lane ``l`` is bits ``32l+31 : 32l``.
Each bank serves one access a cycle. The requesters are, in priority order:

1. the write of a store whose read this bank served in the previous cycle;
2. the DMA engine;
3. an urgent core load or store, one that lost to a marked host request at an
   earlier attempt and has not won since;
4. a marked host request, one that lost to a marked core access at this bank
   and has not won since;
5. a core load or store whose thread is marked, because the same instruction
   lost to the host or to a store's write, or was refused, at an earlier
   attempt and has not won since;
6. the host interface;
7. any other core load or store.

A store reads its 128-bit word in one cycle and writes the merged word in the
next, and no other requester can reach the bank between the two. A core access
that loses is replayed: it changes no register and no memory, the thread's PC
stays, and the thread runs the instruction again at its next pick. A thread
whose access lost to the host or to a store's write is marked, and at its next
attempt it wins over a host request that is not marked. The mark is cleared
when an instruction of the thread leaves MA without a replay, which for a load
or store means that it won, and when the thread stops. A loss to the DMA keeps
it.

The host is marked in the same way, per bank. A host request that loses to a
marked or urgent core access is marked and wins over marked core accesses
until it is served. A core access that then loses to it, marked or not,
becomes urgent and wins over every host request at its next attempt. The
urgent bit is cleared with the mark. The host's mark keeps the stores of an
odd number of threads from holding a bank for ever, as each store that loses
to the write before it is marked in turn and every cycle of the bank would
otherwise go to a write or a marked store's read.

A store whose thread is not marked is refused at MA while the load or store in
EX, picked one cycle after it, is marked and goes to the same bank: the store
does not request the bank, is replayed and is marked. Its write would otherwise
take the bank in the marked access's MA cycle. A marked store is never refused,
because two marked stores that follow each other around a full round of picks
would then refuse each other at every attempt. A store is therefore refused at
most once. A core access loses to the host at most twice, once before it is
marked and once to a marked host request, after which it is urgent. While the
threads picked next to it stay the same, it loses to the host and to stores'
writes together at most four times. The losses can grow by one for every DMA
word on its bank, and by one for every change of the threads picked next to
it.

A host request waits on its bank for at most ``3 + 2u + d`` cycles, where
``u`` counts the urgent core accesses to that bank when the request is first
presented and ``d`` the DMA words on the bank while it waits. The request can
lose once to the write of a store that read the bank the cycle before, once
to a marked core access and then to that store's write, and once to each
urgent access and its write. No core access becomes urgent while the request
waits, because only a host request that is served makes one, and the host
interface presents its requests in order. ``u`` is at most the number of
running threads. With no urgent access and no DMA the host waits at most
3 cycles.

Further rules, settled by the working memory protocol models (*Working memory
protocol models*):

* One thread is picked per cycle, so exactly one core access reaches MA per
  cycle and two core accesses never meet at a bank.
* The host interface presents only its oldest request, so host requests are
  served in order, even to different banks. It presents a read only while its
  response buffer has room for the data, counting reads already served.
* The DMA engine reads a word only while its buffer has room for it, counting
  its read in flight. A store's read cannot win against the DMA, so the DMA
  loses only to a store's write and never twice in a row.
* A core access loses to a store's write when the store, picked in the cycle
  before it, read the same bank. The loss marks the access, so a thread that
  keeps issuing stores to that bank delays it at most once more, as above.

.. list-table:: Requests that meet on one bank in one cycle
   :header-rows: 1

   * - Requests
     - Outcome
   * - A store's write and anything
     - The write; the others wait (DMA, host) or are replayed and marked (core)
   * - A store at MA, not marked, and a marked load or store to the same bank
       in EX
     - The store is refused, replayed and marked; the bank serves the other
       requesters
   * - DMA and host
     - DMA; the host waits
   * - DMA and core
     - DMA; the core access is replayed
   * - Host not marked and core not marked
     - Host; the core access is replayed and marked
   * - Host marked and core not urgent
     - Host; the core access is replayed, marked and urgent
   * - Host not marked and core marked
     - Core; the host waits and is marked
   * - Host and core, the core urgent
     - Core; the host waits and is marked
   * - Two DMA descriptors
     - Cannot meet: the engine serves one descriptor at a time
   * - Host and a core store to the same word in one cycle
     - Resolved by priority as above. The order is then the order of the
       accesses to the bank. A host read between a store's read and write
       cannot happen.

A host write to the instruction memory and a fetch in the same cycle: the host
write takes place, the fetch is replayed (the thread's PC stays and the thread
fetches again at its next pick). A fetch after the write in program order of
the host sees the new word.

DMA
---

A ``dma rs1, rs2`` starts one descriptor:

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - DRAM address
     - ``rs1[31:0]``
     - Byte address in DRAM, a multiple of 16
   * - Working memory word
     - ``rs2[10:0]``
     - First 16-byte word in working memory
   * - Length
     - ``rs2[22:11]``
     - Number of 16-byte words, 0 to 2048
   * - Direction
     - ``rs2[31]``
     - 0 DRAM to working memory, 1 working memory to DRAM

``rs2[30:23]`` are ignored. The descriptor is bad, and the thread stops with
cause DMA, when ``rs1[3:0]`` is not zero, whatever the length, or word plus
length is above 2048. A
descriptor of length 0 completes at once: there is no DRAM command and no
memory access, and the thread does not sleep. Any other descriptor puts the
thread to sleep until the transfer completes, and the thread is eligible in the
cycle after completion.

The engine serves one descriptor at a time, in round-robin order over the
threads that wait. It splits a transfer into commands of at most 256 beats
(2 KB, 128 words), each starting 256 beats after the last. A DRAM-to-memory
transfer completes when its last word is written to working memory, a
memory-to-DRAM transfer when its last beat is accepted on ``dram_wr``. A
2 KB transfer whose descriptor finds the engine empty takes at most 270 cycles
from the ``dma`` instruction's pick to the thread's next pick, with the DRAM
side answering at one beat per cycle. A descriptor that finds the engine busy
waits first for the transfers ahead of it in round-robin order, at most one for
each other thread.

DRAM bank port
~~~~~~~~~~~~~~

A command names its first beat address (``rs1[31:3]`` plus 256 for each
earlier command of the transfer) and its length. The DPU sends at most one
read command and one write command before their data is complete. Write beats
follow their command in order, with ``dram_wr_last`` on the last beat. Read
beats come back in order, with ``dram_rd_last`` on the last. The DPU accepts
read beats at one beat per cycle, except while its working memory buffer is
full, which a bank conflict can cause. Beat ``2k`` is the low half
(bits 63:0) of 16-byte word ``k``, beat ``2k + 1`` the high half.

While ``rst_n`` is asserted the bank side must drop the outstanding command and
its beats, and send nothing further for it.

Host link
---------

The host reads and writes whole 16-byte words. Address bit 11 selects the
memory:

.. list-table::
   :header-rows: 1

   * - ``host_req_addr``
     - Memory
   * - ``0x000`` to ``0x7ff``
     - Working memory word (byte address ``addr * 16``)
   * - ``0x800`` to ``0xfff``
     - Instruction memory word ``addr[8:0]`` (bits 10 and 9 are ignored);
       write only

At a DPU, requests are served in order, with one response for each read. A
read to instruction memory is not sent to a DPU by the cluster. A DPU's
``host_req_ready`` is low while its request buffer is full, which a read
response that the host does not take causes: a read is sent to its bank only
when the response buffer has room for its data, so a response that waits for
``host_rsp_ready`` holds the reads behind it, and the request buffer fills.

At the cluster, ``host_req_dpu`` names the targets. A write with several bits
set is a broadcast: every named DPU receives it, and the next request leaves
each channel stage only when all its targets there have accepted it. A write
with no bit set is accepted and dropped. A read must name exactly one DPU and a
working memory word. Any other read (no bit, several bits, or an instruction
memory address) is answered by the cluster with ``host_rsp_error`` set, zero
data and ``host_rsp_dpu`` 0. Responses leave in the order of the reads, whatever
DPUs answer them. Writes have no response and are in order with the reads to the
same DPU.

Register ring
-------------

The ring master accepts one access at a time on ``ring_req_*`` and answers it
on ``ring_rsp_*``. Its message travels master, DPU 0, 1, 2, 3, 7, 6, 5, 4,
master, as 8-bit flits with ``valid`` and ``last``, one flit per ``ring_clk``
cycle. A stop forwards every flit one cycle later, except a request addressed
to it, which it replaces by its answer.

.. list-table:: Request message
   :header-rows: 1

   * - Flit
     - Content
   * - 0
     - ``{3'b000, write, 1'b0, dpu[2:0]}``
   * - 1
     - Register address
   * - 2 to 5 (writes only)
     - Write data, least significant byte first

.. list-table:: Answer message
   :header-rows: 1

   * - Flit
     - Content
   * - 0
     - ``{1'b1, 5'b00000, status[1:0]}``
   * - 1 to 4
     - Read data, least significant byte first (zero for writes and errors)

Bit 7 of flit 0 marks an answer, which every stop forwards. Status is 0 OK, 1 UNMAPPED (no register at that address), 2 RESET
(the DPU's ``clk`` logic was in reset, or the reset cut the access). The last
flit of every message has ``last`` set.

An access reaches the DPU's ``clk`` logic through a request and acknowledge
handshake, so it works whatever the state of the DPU's clock: the master raises
the target's wake request from issue until the answer returns, and the idle
control keeps that DPU's root clock gate open meanwhile.

DPU registers
~~~~~~~~~~~~~

All registers are 32 bits. Bits for threads ``THREADS`` and above read 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - ``0x00``
     - ID
     - RO
     - ``{16'h5d50, 8'd THREADS, 5'd0, dpu_id}``
   * - ``0x01``
     - RUN
     - RO
     - Bit ``t``: thread ``t`` is running (asleep on DMA counts as running)
   * - ``0x02``
     - START
     - W1
     - Writing 1 to bit ``t`` starts a stopped thread at its PC register, and
       clears its cause. Running threads are not affected. Reads 0
   * - ``0x03``
     - STOP
     - W1
     - Writing 1 to bit ``t`` stops the thread at its next pick with cause
       NONE. An instruction already issued completes; a thread asleep on DMA
       stops when the DMA completes. A stopped thread is not affected, so a
       fault's cause stays. Reads 0
   * - ``0x04``
     - DMA_WAIT
     - RO
     - Bit ``t``: thread ``t`` is asleep on its DMA
   * - ``0x05``
     - ERROR
     - RO
     - Bit ``t``: thread ``t`` stopped with a cause other than NONE
   * - ``0x06``
     - STATUS
     - RO
     - Bit 0 idle, not counting the access that reads it, bit 1 DMA busy,
       bit 2 host interface busy
   * - ``0x08``
     - CYCLES
     - RO, W clears
     - ``clk`` cycles since reset or the last clear in which a thread was
       running. A write clears all four counters (release 1.1)
   * - ``0x09``
     - RETIRED
     - RO
     - Instructions retired since reset or the last clear (replayed and
       faulting instructions not counted, ``halt`` and ``dma`` counted)
   * - ``0x0a``
     - REPLAYS
     - RO
     - Working memory and fetch replays since reset or the last clear
   * - ``0x0b``
     - DMA_WORDS
     - RO
     - 16-byte words moved by DMA since reset or the last clear
   * - ``0x10`` + ``t``
     - PC
     - RW
     - Thread ``t``'s PC (bits 12:2; other bits read 0). Writable only while
       the thread is stopped; a write to a running thread is ignored. After a
       fault, the faulting instruction's address. For ``t`` from ``THREADS``
       to 15 it reads 0 with status OK
   * - ``0x20`` + ``t``
     - CAUSE
     - RO
     - Thread ``t``'s cause in bits 2:0. For ``t`` from ``THREADS`` to 15 it
       reads 0 with status OK

Every other address is UNMAPPED. A write to a read-only register is ignored
with status OK. Counters wrap. A ring access and a thread's own progress on the
same thread: a START or PC write is ordered by the handshake's arrival in
``clk``; a STOP takes effect at the thread's next pick.

Counter clear
~~~~~~~~~~~~~

A write to CYCLES clears CYCLES, RETIRED, REPLAYS and DMA_WORDS together,
whatever its data, and is answered with status OK. The counters are cleared at
the ``clk`` edge that ends the cycle in which the write reaches the DPU's
``clk`` logic, and an event in that cycle is lost: it is not counted before or
after the clear. Writes to RETIRED, REPLAYS and DMA_WORDS are ignored, as are
writes to the other read-only registers. A clear that meets a reset of the
``clk`` logic is answered RESET like any other access.

The stop raises an access's request at the ``ring_clk`` edge after the one
that takes the access's last flit, and the access reaches the ``clk`` logic a
fixed number of ``clk`` edges after that request edge. So if N rising ``clk``
edges come after the clear's request edge and no later than a read's, the read
returns the events of the N - 1 ``clk`` cycles between the clearing cycle and
its own. With a thread running throughout, a read of CYCLES returns N - 1.

N depends on the two clocks, not only on the distance k in ``ring_clk`` cycles
between the two last flits:

* At 800 MHz eight ``clk`` cycles fill a ``ring_clk`` cycle exactly, so N is
  8k. A read of CYCLES 16 ``ring_clk`` cycles after the clear returns 127.
* At 900 MHz nine ``clk`` cycles take 9.999 ns, so the clocks drift by 1 ps a
  ``ring_clk`` cycle and a tenth ``clk`` edge falls into one ``ring_clk`` cycle
  in about 1,100. N is 9k, or 9k + 1 when the span holds such a cycle, and the
  same read returns 143 or 144. A ``clk`` slightly slower than nine times
  ``ring_clk`` gives 9k or 9k - 1 in the same way.

When a rising ``clk`` edge falls within the window of the request
synchronizer's first stage at a request's ``ring_clk`` edge (its setup and hold
time, moved by the difference of the two clocks' insertion delays), whether
that edge takes the request is not determined. At the clear's request edge N
can then be one more than counted above, and at the read's one less, and the
read returns either value. In a simulation without cell delays the window is
the instant of the ``ring_clk`` edge itself.

Release 1.0 ignores a write to CYCLES like one to any read-only register; the
clear is the only change in release 1.1 (*Swamphen-DPU ECO 1*).

Memory BIST
-----------

A BIST run is started from the TAP (see *Swamphen-DPU TAP instructions*). The
sequencer accepts a start only when every DPU is idle and the host link and the
ring are empty, otherwise it sets the sticky refused flag. From start to done it
drives ``bist_active`` high, which opens every DPU's root clock gate and its
memory clock gates, holds ``idle`` low, and makes the host link and the ring
master hold off new requests (``host_req_ready`` and ``ring_req_ready`` low),
through any ``ring_rst_n`` as well.

The sequencer runs March C- over 256 addresses in every macro at once:

.. list-table::
   :header-rows: 1

   * - Element
     - Order
     - Operations at each address
   * - 0
     - up
     - write 0
   * - 1
     - up
     - read 0, write 1
   * - 2
     - up
     - read 1, write 0
   * - 3
     - down
     - read 0, write 1
   * - 4
     - down
     - read 1, write 0
   * - 5
     - up
     - read 0

This is 10 operations a word, 2,560 cycles. A read compares every bit of the
macro's word with the background and sets the macro's sticky fail bit on a
mismatch. The register file macros take only addresses below 128. The commands
reach every collar in the same cycle. After the last operation, and the compare
pipeline's three cycles, the sequencer shifts the status chain 96 times. Every
collar shifts in the same cycle, so no bit is lost or doubled. The 96 fail bits
land in the sequencer's status register, bit ``12 * d + m`` for macro ``m`` of
DPU ``d``:

.. list-table::
   :header-rows: 1

   * - ``m``
     - Macro
   * - 0 to 7
     - Working memory bank ``m``
   * - 8, 9
     - Instruction memory macros 0 and 1 (words 0 to 255, 256 to 511)
   * - 10, 11
     - Register file macros of read ports 1 and 2

A collar's chain order is ``bist_status_in``, macro 0, ..., macro 11,
``bist_status_out``. The cluster chains the collars in ring order (DPU 0, 1,
2, 3, 7, 6, 5, 4) and the sequencer maps positions to DPU numbers. A run takes
2,827 ``clk`` cycles from the start toggle to done (the *Swamphen-DPU memory
BIST* document counts them). The memories' contents are lost, so the
cluster is reset with ``rst_n`` before functional use.

Idle and wake
-------------

A DPU's ``idle`` is high when every thread is stopped, the pipeline is empty,
the DMA engine has no descriptor, the host interface holds no request or
response, the ring stop has no access in its ``clk`` side, and ``bist_active``
is low. Inside the DPU the pipeline, DMA, instruction memory, register file and
working memory each have a clock gate that is open while that unit has work,
while ``rst_n`` is asserted and during BIST.

At the cluster, a DPU's root clock gate closes after its ``idle`` has been high
for 16 cycles with no host request, ring access or BIST run pending for it. It
opens for a host request that names the DPU before the request reaches it, for
a ring access from issue to answer, for BIST, and while ``rst_n`` is asserted.
A stopped clock is invisible at the ports: the request is answered as for a
running DPU, in the same number of cycles, because the gate opens while the
request is still in the channel.

Scan
----

``scan_mode`` is held high for the whole test. It bypasses the reset
synchronizers (the partitions see ``rst_n`` and ``ring_rst_n`` straight from
the pins) and forces every root clock enable on. ``scan_en`` opens every clock
gate through its test enable and selects the scan path. In shift mode ``clk``
and ``ring_clk`` are one 100 MHz clock from the tester: they must rise together
within 50 ps at the cluster pins. Inside the cluster, every partition's
``ring_clk`` is taken from its ``clk`` in shift (*Swamphen-DPU plan*, "Shift
clocks at the pins"). The chains cross between them through
lockup latches, which are timed in shift mode. The TAP and the reset
synchronizers are not scanned. ``tck`` is not used in shift.

Each cluster chain ``k`` runs from ``scan_in[k]`` through chain ``k`` of
DPU 0, 1, 2, 3, 7, 6, 5 and 4, then through a segment of the top's flip-flops,
to ``scan_out[k]``. Each DPU chain ends in a lockup latch, and each top segment
starts with one. Chain
lengths and the order by placement are in the scan description of the
hand-off.
