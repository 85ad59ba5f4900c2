Swamphen-DPU TAP instructions
=============================

The cluster's test access port is an IEEE 1149.1 controller with a 4-bit
instruction register. The cluster has no pads, so there is no boundary
register, and the instructions that need one are not implemented. ``trst_n``
resets the controller asynchronously to Test-Logic-Reset with IDCODE selected,
and so do five rising edges of ``tck`` with ``tms`` high.
The release of ``trst_n`` is synchronized to ``tck``, so the controller leaves
Test-Logic-Reset no earlier than the third rising edge of ``tck`` after
``trst_n`` rises. Hold ``tms`` high until then.

Data registers shift least significant bit first: ``tdi`` enters at the most
significant end and bit 0 leaves on ``tdo``, which changes on the falling edge
of ``tck``. Outside Shift-IR and Shift-DR, ``tdo`` is driven low, because there
is no pad to leave floating. The instruction register captures ``0001`` in
Capture-IR, and a new instruction takes effect on the falling edge of ``tck``
in Update-IR.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
     - Length
     - Behaviour
   * - ``0001``
     - IDCODE
     - Identification
     - 32
     - Captures ``32'h1d8c_0001`` (version 1, part ``16'hd8c0``, manufacturer
       code 0 until chip integration assigns one, bit 0 set)
   * - ``1000``
     - BIST_START
     - Start
     - 1
     - Captures 0. Update-DR with a 1 asks the BIST sequencer to start, and
       with a 0 does nothing
   * - ``1001``
     - BIST_STATUS
     - Status
     - 100
     - Capture-DR loads the status below. Update-DR changes nothing
   * - ``1111`` and every other code
     - BYPASS
     - Bypass
     - 1
     - Captures 0

.. list-table:: BIST_STATUS
   :header-rows: 1

   * - Bits
     - Content
   * - 0
     - Done: the last accepted run has finished and its fail bits are loaded
   * - 1
     - Busy: a run is in progress
   * - 2
     - Refused: the last start asked for was refused, because a DPU was not
       idle, the host link or ring was not empty, or a run was in progress
   * - 3
     - Fail: any of bits 99 to 4 is set
   * - ``4 + 12 * d + m``
     - Fail bit of macro ``m`` of DPU ``d`` (macro numbers as in
       *Swamphen-DPU interface*, section Memory BIST)

Done, busy and refused come into ``tck`` through two-flop synchronizers, so the
status lags the sequencer by up to three ``tck`` cycles. The fail bits are read
as 0 while done is clear, since they are only stable once the run has shifted
them out. Done, busy and refused are cleared by ``rst_n``, but not by
``trst_n``. The fail bits are not cleared by either, so a capture in the
cycles in which the synchronized done still shows a run that ``rst_n`` has
cleared reads that run's whole status, and later captures read all 0.

A start is a toggle that changes on the falling edge of ``tck`` in Update-DR
and reaches the sequencer through a synchronizer on ``clk``. The sequencer
holds off the host link and the ring for 48 ``clk`` cycles and then checks that
the cluster is quiet. An accepted start keeps the hold-off until done, and
clears done and refused, which also makes the fail bits read 0. A refused
start sets refused and leaves done and the fail bits of the last run as they
were. A start during a run is refused, and the run goes on. A second start
within the 48-cycle hold-off joins the start already pending.

The sequencer sets done 2,827 ``clk`` cycles (3.53 us) after the start toggle
changes, for the run described in *Swamphen-DPU memory BIST*, section Sequence.
That document also gives the TAP sequence of a run with its ``tck`` counts.

Check on the netlist
--------------------

``make tap-sim`` runs the cluster's final netlist, with the partition's final
netlist in every DPU, through the TAP pins at 25 MHz. The host link is used
only to hold one read response, which keeps DPU 5 busy for the refused start.
Every value is checked against the tables above, and an unknown bit fails the
check. The netlists are ``TAP_DPU_NETLIST`` and ``TAP_CLUSTER_NETLIST``, which
default to the netlists of the other simulation checks, and the log is
``sim.log`` under ``TAP_BUILD``.

.. list-table:: ``make tap-sim`` on the final netlists of commit ``26958f4``
   :header-rows: 1

   * - Step
     - Result
   * - IDCODE after ``trst_n``, after loading it, after Test-Logic-Reset by
       ``tms`` and after ``trst_n`` during BIST_STATUS
     - ``32'h1d8c0001``, followed by the bits shifted in after 32 bits
   * - Capture-IR and the instruction register's length
     - ``0001``, then the bits shifted in after 4 bits
   * - BYPASS with ``1111`` and each of the 12 other codes
     - 0, then the pattern one ``tck`` later
   * - BIST_START shifted with ``0110``
     - ``1100`` (one bit that captures 0), and the update with 0 starts no run
   * - BIST_STATUS after ``rst_n``
     - all 100 bits 0, then the bits shifted in after 100 bits
   * - Start while DPU 5 holds a host read response
     - refused (flags ``0100``)
   * - Accepted start, then a start during the run
     - flags ``0010``, then ``0110``. After done, ``0101`` with every fail bit 0
   * - Start after that run
     - flags ``0010``. Done is clear at the capture 2,778 ``clk`` cycles after
       the start toggle and set at the one 2,937 cycles after. Then ``0001``
       with every fail bit 0
   * - Start while DPU 5 holds a read response, after a run
     - ``0101``, with the fail bits of the run
   * - ``rst_n`` after the runs
     - all 100 bits 0

All 47 checks pass in about 4 s. ``make tap-sim-bad`` damages a copy of the
top's netlist by tying low the D pin of the data register's bit 28, so that the
bit captures 0 and passes 0 on. The run must then fail with ``FAIL IDCODE after
trst_n: read 32'h0d8c0001``. On the layouts of ``26958f4`` it does, with 14 of
the 47 checks failing: the IDCODE reads, and the register length checks, whose
marker no longer passes bit 28.

The check does not cover a ``trst_n`` during a run or a start cut by
``trst_n``, which the cluster testbench covers on the RTL, and it never uses
Pause-DR or Pause-IR.
