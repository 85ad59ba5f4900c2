Swamphen-DPU scan test
======================

The cluster is tested through 16 scan chains. Every flip-flop of the design is
an SDFHx1 scan flop on one of them, apart from the TAP and the reset block,
which are listed below. Cluster chain ``k`` enters at ``scan_in[k]``, runs
through chain ``k`` of DPU 0, 1, 2, 3, 7, 6, 5 and 4, then through a segment
of the top's own flops, and leaves at ``scan_out[k]``. The chains are stitched
by placement inside each clock branch. Where a chain moves from one clock
branch or clock to another, a lockup latch (DLLx1, open while its clock is
low) holds the bit for half a cycle, so the latches add no shift cycle. A
chain of ``n`` flops takes ``n`` shift cycles to load.

SDFHx1 has only an inverting output (QN), and nothing else on the scan path
inverts, so each flop receives the complement of what its neighbour nearer
``scan_in`` held. The chain descriptions give every flop's polarity, so the
tester program does not have to work it out.

Test pins
---------

.. list-table::
   :header-rows: 1

   * - Pin
     - Shift
     - Capture
     - Notes
   * - ``scan_mode``
     - 1
     - 1
     - Held high for the whole test, from before the first shift edge
   * - ``scan_en``
     - 1
     - 0
     - Changed only while the clocks are stopped
   * - ``scan_in[15:0]``
     - chain data
     - don't care
     - Taken at the rising edge, by a ``ring_clk`` flop on chain 6 and a
       ``clk`` flop on the others
   * - ``scan_out[15:0]``
     - chain data
     - not strobed
     - Driven from the last flop of each top segment, on ``clk``
   * - ``clk``
     - 100 MHz, in phase with ``ring_clk``
     - two pulses at 800 MHz, or held low
     - Idles low between shift and capture
   * - ``ring_clk``
     - 100 MHz, in phase with ``clk``
     - held low, or two pulses at 100 MHz
     - Idles low between shift and capture
   * - ``tck``
     - low
     - low
     - Not used in test
   * - ``trst_n``
     - 0
     - 0
     - Holds the TAP in reset for the whole test
   * - ``tms``, ``tdi``
     - any known value
     - any known value
     - The TAP is in reset
   * - ``rst_n``, ``ring_rst_n``
     - 1
     - any value from the pattern
     - In scan mode they reach the synchronous resets directly
   * - Host, ring and DRAM inputs
     - any known value
     - any value from the pattern, steady across launch and capture
     - Must never float

The scan shift simulation drives the pins as in the shift column, with
``tms`` high, ``tdi`` low and every functional input at an idle value (see
*Swamphen-DPU simulation checks*, section "Scan shift").

What scan mode does
-------------------

``scan_mode`` acts in the top only. The partition has the pin but does not use
it, so inside a DPU nothing changes in scan mode except through the pins that
the top drives. In the top it does the following:

* It bypasses the reset synchronizers and the reset distribution registers, so
  ``rst_n`` and ``ring_rst_n`` go straight from the pins to the synchronous
  resets of the top and of every partition, and ``trst_n`` goes straight to
  the TAP and to the BIST sequencer's copy of the TAP reset. In capture,
  ``rst_n`` and ``ring_rst_n`` act like any other synchronous input.
* It forces every DPU's root clock enable on, so each partition's clock gate
  in the channel columns passes every edge, whatever the idle control holds.

``scan_en`` drives the test enable of every clock gate and the scan enable of
every flop. In shift all gates are open and every flop takes its SI input. In
capture (``scan_en`` at 0) the gates follow their functional enables, which
the shifted state sets. These gates are the channel gate of each column and the
five gates inside each DPU (pipeline, DMA, working memory, instruction memory
and register file). Each enable includes ``rst_n`` asserted and
``bist_active``, as in functional use. The pattern generator must therefore
model each integrated clock gate as a latch on the enable, open while ``clk``
is low, and an AND with the clock.

The BIST logic has no test mode. The sequencer and the collars are ordinary
scanned logic, and a pattern can load any state into them, ``bist_active``
included. Their start request comes from the TAP's toggle, which stays 0 while
``trst_n`` is low, and the TAP reset that the sequencer synchronizes is the
``trst_n`` pin itself in scan mode.

The SRAM clocks come from the three memory gates, which ``scan_en`` opens. The
macros are therefore clocked at every shift edge, with enables and addresses
that change as the chains shift, so any word may be overwritten. After a scan
test the cluster needs ``rst_n`` and fresh memory contents before functional use,
as after a BIST run (see *Swamphen-DPU interface*, section "Memory BIST").

Shift
-----

``clk`` and ``ring_clk`` are one 100 MHz tester clock, with a 50% duty cycle
and both rising together. At the cluster's pins they must rise within 50 ps of
each other, either way. Inside the cluster every partition's ``ring_clk`` pin
is fed from the net of its ``clk`` pin while ``scan_en`` is high, through one
mux beside the pins, so there ``ring_clk`` follows ``clk`` by at most 40 ps at
every corner (*Swamphen-DPU plan*, "Shift clocks at the pins"). The shift
constraints of both levels carry these budgets as hold uncertainty between the
two clocks. A skew beyond them is not covered by timing, and a chain can then
lose a bit. Because the mux switches clocks, ``scan_en`` must change only while
``clk`` and ``ring_clk`` are both low.

Every rising edge moves each chain by one flop. The cluster's scan port
constraints give the tester's timing, counted from the clock's arrival at the
port registers:

.. list-table::
   :header-rows: 1

   * - Port
     - Window
   * - ``scan_in[k]``
     - Driven 4 ns (40% of the period) after a rising edge, as the port
       constraints assume, and taken at the next rising edge
   * - ``scan_out[k]``
     - Settled from 6 ns after a rising edge until the next rising edge.
       The strobe goes inside this window

The clock reaches the port registers later than its edge at the ``clk`` pin,
by the insertion delay of the top's clock tree (see *Swamphen-DPU target
measurements*, section "Utilization, skew and insertion delay"). The tester's
edge placement must allow for it.

Bit order and polarity
~~~~~~~~~~~~~~~~~~~~~~

A chain of length ``L`` has its flops at positions 0 (next to ``scan_in``) to
``L - 1`` (next to ``scan_out``). Count the shift edges of a load from 1. The
bit applied at ``scan_in`` before edge ``c`` ends in position ``L - c``, so
the bit for position ``p`` goes in before edge ``L - p``.

Unload runs the same way. Right after capture, ``scan_out`` shows position
``L - 1``, and the value captured in position ``p`` is at ``scan_out`` before
shift edge ``L - p``. Load and unload overlap: the strobe before edge ``c``
reads position ``L - c`` of the last capture, while the bit applied for edge
``c`` is meant for the same position of the next pattern.

Polarity follows from two columns of the descriptions. ``inverted`` is 1 where
a flop holds the complement of the bit applied at ``scan_in``, and
``scan_out_inverted`` is 1 where a bit applied at ``scan_in`` leaves
``scan_out`` complemented. To load value ``v`` into a flop, apply ``v`` XOR
``inverted``. A value ``v`` captured in it is read at ``scan_out`` as ``v``
XOR ``inverted`` XOR ``scan_out_inverted``.

A partition's flops are listed in the partition's own description. Its
position and polarity in a cluster chain are the partition line's
``position`` plus the flop's own, and the partition line's ``inverted`` XOR
the flop's own.

For example, cluster chain 5 is 1,852 flops long and its ``scan_out`` does not
invert. DPU 7 is on it at position 852 with ``inverted`` 0. In the partition's
chain 5, ``u_ring_stop.ring_out_valid`` is at position 189 with ``inverted``
1. In DPU 7 this flop is therefore at cluster position 1,041, with ``inverted``
1. To load a 1 into it, apply 0 at ``scan_in[5]`` before edge 1852 - 1041 =
811 of the load. Its captured value shows, complemented, at ``scan_out[5]`` in
the strobe before edge 811 of the unload.

Capture
-------

Capture is launch-on-capture on ``clk``. ``scan_en`` is held by case analysis
in every mode's constraints and is not timed at speed, so it cannot launch a
transition. The design has no on-chip clock control, so the tester delivers
the capture pulses at the ``clk`` pin.

.. list-table:: At-speed capture on clk
   :header-rows: 1

   * - Step
     - Pins
   * - Load
     - Shift ``L`` edges as above, ``scan_en`` at 1
   * - Stop
     - ``clk`` and ``ring_clk`` low. Set ``scan_en`` to 0 and the pattern's
       functional inputs, then wait at least one shift period (10 ns)
   * - Launch
     - Rising edge of ``clk``: every enabled flop takes its D input
   * - Capture
     - Rising edge of ``clk`` 1.25 ns after the launch edge (800 MHz, 50% duty
       cycle)
   * - Stop
     - ``clk`` low. Strobe the functional outputs if the pattern asks for it,
       set ``scan_en`` to 1 and wait at least one shift period
   * - Unload
     - Shift the next load, strobing ``scan_out``

``ring_clk`` stays low through the launch and capture on ``clk``, and ``tck``
stays low with ``trst_n`` at 0. The capture constraints time ``clk`` at
1.25 ns and ``ring_clk`` at 10 ns, as asynchronous clocks. Every crossing
between them only has a bound and no hold check, so a capture window must
pulse one clock only. The ``ring_clk`` flops (ring master and the ``ring_clk``
side of each ring stop) are captured in a window of their own: two
``ring_clk`` edges 10 ns apart, with ``clk`` low. In either window the other
clock's flops do not move, so what crosses into the pulsed domain is the
shifted state.

The capture constraints time the functional ports against the design's own
port budgets (see *Swamphen-DPU plan*, section "Budgets"), not against a
tester. Inputs therefore stay steady from before the launch edge until after
the capture edge, and outputs are only read after the capture edge, as a slow
observation.

The wait of one shift period around each ``scan_en`` change is the protocol's
choice. No timing mode checks the ``scan_en`` tree, so this wait is not backed
by a measured delay.

Flops on no chain
-----------------

The top's flops with an asynchronous clear cannot be SDFHx1, which has no
reset pin, and the flow keeps every flop of the TAP (``u_tap``) and of the
reset block (``u_reset``) as it is. The generator lists them from the final
layout, each with the clock its pin was traced to:

.. list-table:: Flops on no chain, dpu_cluster
   :header-rows: 1

   * - Flops
     - Count
     - Cell
     - Clock
     - Why they are off the chains
   * - ``u_tap.state[3:0]``, ``u_tap.ir_shift[3:0]``,
       ``u_tap.dr_shift[99:0]``
     - 108
     - DFFASRHQNx1
     - ``tck``, rising
     - TAP, reset asynchronously by ``trst_n``
   * - ``u_tap.ir[3:0]``, ``u_tap.bist_start_toggle``, ``u_tap.tdo``
     - 6
     - DFFASRHQNx1
     - ``tck``, falling
     - TAP, reset asynchronously by ``trst_n``
   * - ``u_tap.u_done_sync``, ``u_busy_sync``, ``u_refused_sync``
       (stage1 and stage2 each)
     - 6
     - DFFHQNx1
     - ``tck``, rising
     - In the TAP, on ``tck``, which does not shift
   * - ``u_reset.u_clk_sync.stage1``, ``stage2``
     - 2
     - DFFASRHQNx1
     - ``clk``
     - Reset synchronizer, bypassed in scan mode
   * - ``u_reset.u_ring_sync.stage1``, ``stage2``
     - 2
     - DFFASRHQNx1
     - ``ring_clk``
     - Reset synchronizer, bypassed in scan mode
   * - ``u_reset.u_tck_sync.stage1``, ``stage2``
     - 2
     - DFFASRHQNx1
     - ``tck``
     - Reset synchronizer, bypassed in scan mode
   * - ``u_reset.clk_stage_n``, ``u_reset.ring_stage_n``
     - 2
     - DFFHQNx1
     - ``clk``, ``ring_clk``
     - Reset distribution registers, bypassed in scan mode

That is 128 flops, 120 in the TAP and 8 in the reset block. Every flop of the
partition is on a chain. The outputs of the reset block's flops are not used in
scan mode, and with ``trst_n`` held low every TAP flop holds its reset value,
so none of them is an X source in a pattern.

X sources
---------

The pattern generator must treat the following as unknown:

.. list-table::
   :header-rows: 1

   * - Source
     - Where
     - When
   * - Read data of the SRAM macros
     - 10 ``fakeram_256x128`` and 2 ``fakeregfile_128x64`` in each DPU, 96 in
       the cluster
     - Always in capture. The macros are not scanned, have no bypass, and
       may be written during shift
   * - TAP outputs into ``clk`` logic (the BIST start toggle)
     - ``u_bist_seq``, first synchronizer stage
     - Only if ``trst_n`` is not held low
   * - Crossings between ``clk`` and ``ring_clk``
     - First stages of the synchronizers, and held words, in either direction
     - Only if one capture window pulses both clocks
   * - Functional inputs that are not driven
     - Host link, ring and DRAM ports
     - Whenever an input floats or is driven by logic the tester does not
       control

Each flop whose D input depends on one of these captures X unless the logic
blocks the path in that pattern.

The lockup latches drive SI pins only, so they play no part in capture. The
clock gates' latches follow their enables, which depend only on the loaded
state and the inputs.

Chain descriptions
------------------

The descriptions are generated from the final layouts by ``make scan-chains``,
which reads each level's DEF and the LEFs of its cells, macros and partition.
It traces each chain along the nets from its ``scan_in`` port: through the SI
pins of the scan flops, their QN outputs, the D and Q pins of the lockup
latches, buffers and inverters, and, at the cluster, through each partition's
``scan_in`` and ``scan_out`` pins. It does not rely on instance names. Each
clock pin is traced back through buffers and clock gates to its root port.
The run fails if a chain cannot be followed to a ``scan_out`` port, if a flop
on it has no traced clock or is on a clock other than ``clk`` or ``ring_clk``,
or if a layout or view is missing. ``make scan-chains-bad`` runs it on a copy of
the partition's layout with one SI pin cut and requires that failure.

Each level has three tab-separated files in ``doc/scan/``. Lines starting
with ``#`` are comments. The first names the script and the layout, the
second gives the layout's SHA-256, and in the cluster's files a third names
the partition description that was used. The next line holds the column
names.

.. list-table:: Files
   :header-rows: 1

   * - File
     - One line for each
   * - ``dpu_chains.tsv``, ``dpu_cluster_chains.tsv``
     - Chain
   * - ``dpu_order.tsv``, ``dpu_cluster_order.tsv``
     - Flop, lockup latch or partition on a chain, in shift order
   * - ``dpu_unscanned.tsv``, ``dpu_cluster_unscanned.tsv``
     - Flop or latch on no chain

.. list-table:: Columns of the chain files
   :header-rows: 1

   * - Column
     - Content
   * - ``chain``
     - Chain number, from its ``scan_in`` port
   * - ``scan_in``, ``scan_out``
     - Ports where the chain enters and leaves
   * - ``flops``
     - Length in flops, partitions' flops included
   * - ``lockup_latches``
     - Lockup latches of this level on the chain
   * - ``partitions``
     - Partition lines on the chain
   * - ``all_lockup_latches``
     - Lockup latches with those inside the partitions
   * - ``scan_out_inverted``
     - 1 if a bit leaves ``scan_out`` complemented
   * - ``clocks``
     - Clocks of the flops on the chain
   * - ``unlatched_crossings``
     - Neighbouring flops of this level on different clock branches with no
       lockup latch between them (0 on both layouts)

.. list-table:: Columns of the order files
   :header-rows: 1

   * - Column
     - Content
   * - ``chain``
     - Chain number
   * - ``position``
     - Flops between ``scan_in`` and this element. A latch has the position
       of the flop that follows it, or the chain's length at the chain end
   * - ``kind``
     - ``flop``, ``latch`` or ``partition``
   * - ``instance``, ``cell``
     - Instance as in the layout (DEF escapes removed) and its cell
   * - ``clock``
     - Root port of the clock pin. For a partition line, the clocks of the
       partition's chain
   * - ``branch``
     - The clock gate whose output reaches the clock pin through clock
       buffers, or the root port when there is none. For a partition line, the
       gate that drives its ``clk`` pin
   * - ``timing``
     - ``clk rise`` for a flop on the rising edge, ``open clk low`` for a
       latch open while its clock is low, ``-`` for a partition line
   * - ``inverted``
     - 1 if the element holds the complement of the bit applied at
       ``scan_in``. For a partition line, whether its ``scan_in`` pin receives
       the complement
   * - ``partition``
     - For a partition line, the partition's chain and its length

The files in ``doc/scan/`` come from the final layouts of commit ``26958f4``, written by ``make signoff``.
The tables below are taken from them.

Chains of the partition
~~~~~~~~~~~~~~~~~~~~~~~

The partition has 16 chains holding its 3,415 scan flops, 9 of 213 flops and
7 of 214, so the longest is 0.47% above the shortest. Its 22 lockup latches
are one at the end of every chain and six at clock crossings inside chains 5,
6, 12 and 15. 87 flops are on ``ring_clk``, all in chains 5 and 6. In the
partition's own description every chain leaves through its end latch, so its
``scan_out`` changes at the falling edge.

.. list-table:: dpu chains
   :header-rows: 1

   * - Chains
     - Flops
     - Lockup latches
     - ``scan_out_inverted``
   * - 0, 1, 3, 7, 8, 10, 14
     - 213
     - 1
     - 1
   * - 2, 4, 9, 11, 13
     - 214
     - 1
     - 0
   * - 5
     - 213 (24 on ``ring_clk``)
     - 2
     - 1
   * - 6
     - 214 (63 on ``ring_clk``)
     - 2
     - 0
   * - 12
     - 213
     - 3
     - 1
   * - 15
     - 214
     - 3
     - 0

.. list-table:: Lockup latches at crossings inside the partition
   :header-rows: 1

   * - Chain
     - Position
     - Latch
     - Its clock, branch
     - Next flop's branch
   * - 5
     - 189
     - ``scan_lockup_5_5``
     - ``clk``, root
     - ``ring_clk``
   * - 6
     - 63
     - ``scan_lockup_6_7``
     - ``ring_clk``, root
     - ``u_cg_dma.u_icg``
   * - 12
     - 153
     - ``scan_lockup_12_14``
     - ``clk``, ``u_cg_dma.u_icg``
     - ``u_cg_imem.u_icg``
   * - 12
     - 159
     - ``scan_lockup_12_15``
     - ``clk``, ``u_cg_imem.u_icg``
     - ``u_cg_pipe.u_icg``
   * - 15
     - 69
     - ``scan_lockup_15_19``
     - ``clk``, ``u_cg_pipe.u_icg``
     - ``u_cg_rf.u_icg``
   * - 15
     - 75
     - ``scan_lockup_15_20``
     - ``clk``, ``u_cg_rf.u_icg``
     - ``u_cg_wmem.u_icg``

Every crossing latch is on the clock of the flop before it. The end latches
(``scan_lockup_<k>_end``, at position 213 or 214) are on the branch of the
chain's last flop: the ``clk`` root for chains 0 to 4, ``ring_clk`` for chain
5, ``u_cg_dma.u_icg`` for chains 6 to 11, ``u_cg_pipe.u_icg`` for 12 to 14 and
``u_cg_wmem.u_icg`` for 15.

Chains of the cluster
~~~~~~~~~~~~~~~~~~~~~

The cluster's 16 chains hold all 29,675 scan flops (eight times 3,415 and the
top's 2,355). They are 1,851 to 1,860 flops long, so the longest is 0.49%
above the shortest. Each chain's top segment starts at position 1,704 or
1,712, after eight partition chains of 213 or 214 flops. The last element of
every chain is a flop on ``clk``, so ``scan_out`` changes after the rising
edge.

.. list-table:: dpu_cluster chains
   :header-rows: 1

   * - Chains
     - Partition chain
     - Top segment
     - Flops
     - ``scan_out_inverted``
   * - 0, 1, 3, 7, 8, 12, 14
     - 213
     - 147
     - 1,851
     - 1
   * - 5, 10
     - 213
     - 148
     - 1,852
     - 0
   * - 2, 4, 6, 9, 11, 13
     - 214
     - 147
     - 1,859
     - 1
   * - 15
     - 214
     - 148
     - 1,860
     - 0

The top has 21 lockup latches: one at the start of every segment
(``scan_lockup_<k>_start``), on the clock branch of the segment's first flop,
and five at crossings inside segments. The 144 ``ring_clk`` flops of the top
all lie in chain 0's segment, which ends in three ``clk`` flops.

.. list-table:: Top segments
   :header-rows: 1

   * - Chains
     - Branch of the segment's flops
   * - 0
     - ``ring_clk`` (144), then the ``clk`` root (3)
   * - 1 to 5
     - ``clk`` root
   * - 6
     - ``clk`` root, then ``g_column[0].u_column.u_channel_gate.u_icg``
   * - 7, 8
     - ``g_column[0].u_column.u_channel_gate.u_icg``, chain 8 then
       ``g_column[1]``'s
   * - 9 to 11
     - ``g_column[1].u_column.u_channel_gate.u_icg``, chain 11 then
       ``g_column[2]``'s
   * - 12, 13
     - ``g_column[2].u_column.u_channel_gate.u_icg``, chain 13 then
       ``g_column[3]``'s
   * - 14, 15
     - ``g_column[3].u_column.u_channel_gate.u_icg``

.. list-table:: Lockup latches at crossings inside top segments
   :header-rows: 1

   * - Chain
     - Position
     - Latch
     - Its clock, branch
     - Next flop's branch
   * - 0
     - 1,848
     - ``scan_lockup_0_1``
     - ``ring_clk``, root
     - ``clk`` root
   * - 6
     - 1,750
     - ``scan_lockup_6_8``
     - ``clk``, root
     - ``g_column[0]`` channel gate
   * - 8
     - 1,814
     - ``scan_lockup_8_11``
     - ``clk``, ``g_column[0]`` channel gate
     - ``g_column[1]`` channel gate
   * - 11
     - 1,744
     - ``scan_lockup_11_15``
     - ``clk``, ``g_column[1]`` channel gate
     - ``g_column[2]`` channel gate
   * - 13
     - 1,812
     - ``scan_lockup_13_18``
     - ``clk``, ``g_column[2]`` channel gate
     - ``g_column[3]`` channel gate

With the partitions' own latches, a cluster chain passes 9 to 25 lockup
latches. Each partition line names the gate that drives the partition's
``clk``: ``u_north_gate`` of its column for DPUs 0 to 3 and ``u_south_gate``
for DPUs 4 to 7.

The same lengths come out of the scan shift simulation of both final netlists
(see *Swamphen-DPU simulation checks*, section "Scan shift").

Limits
------

* Capture is not simulated, and no pattern has been generated or fault
  simulated, so the fault coverage is not known.
* No timing mode checks the switching of ``scan_en``. The wait around it is
  the protocol's choice.
* The generator does not check that every SE pin is driven from
  ``scan_en``.
