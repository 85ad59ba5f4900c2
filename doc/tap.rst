Swamphen-DPU TAP instructions
=============================

The cluster's test access port is an IEEE 1149.1 controller with a 4-bit
instruction register. The cluster has no pads, so there is no boundary
register, and the instructions that need one are not implemented. ``trst_n``
resets the controller asynchronously to Test-Logic-Reset with IDCODE selected.
Its release is synchronized to ``tck``, so the controller leaves
Test-Logic-Reset no earlier than the third rising edge of ``tck`` after
``trst_n`` rises; ``tms`` is held high until then.
Data registers shift least significant bit first: ``tdi`` enters at the most
significant end and bit 0 leaves on ``tdo``, which changes on the falling edge
of ``tck``.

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
     - Update-DR with a 1 asks the BIST sequencer to start. Captures 0
   * - ``1001``
     - BIST_STATUS
     - Status
     - 100
     - Capture-DR loads the status below. Update-DR changes nothing
   * - ``1111``
     - BYPASS
     - Bypass
     - 1
     - Captures 0
   * - any other
     - BYPASS
     - Bypass
     - 1
     - Captures 0

The instruction register captures ``0001`` in Capture-IR.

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
       idle or the host link or ring was not empty
   * - 3
     - Fail: any of bits 99 to 4 is set
   * - ``4 + 12 * d + m``
     - Fail bit of macro ``m`` of DPU ``d`` (macro numbers as in the
       interface document's Memory BIST section)

Done, busy and refused are cleared by ``rst_n``. An accepted start clears
done, refused and the fail bits. A start asked for while a run is busy is
refused.

A run from the TAP goes as follows: load BIST_START, shift in 1 and pass
Update-DR; load BIST_STATUS and poll it until bit 0 is set, which takes about
2,700 ``clk`` cycles (3.4 us) after the start reaches ``clk``; then read the
fail bits from the same capture.
