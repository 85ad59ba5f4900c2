dpu_cluster: the ring master's byte select and the top's mutants check
======================================================================

Until this change every run of the top's mutants check stopped before its
first mutant. With no mutant switched on, the bench's workload run failed on
the RTL as the check reads it::

    error run: with no mutant on, run test=workload of dpu_cluster_tb does not pass on the RTL as Yosys reads it:
    BENCH FAIL: 24 errors in test workload, after: [43124000] ERROR: ring read DPU 0 register 01: 000000ff,
    expected 0000ffff under ffffffff

The ring master collected an answer's data bytes with
``answer_data[8 * (receive_index - 3'd1) +: 8]``, in its register and in the
combinational copy that serves an answer ending in the current cycle. The base
of that part-select is arithmetic on a 3-bit index. In the check's mutant
netlist it became a select at a negative offset, which the bench's simulator
reads as 0, so bytes 1 to 3 of every ring read came back as 0. The RTL itself
passes every run. The item stood in the pending list as a fault of the
command, with the same draw run on the ring master as written as a stand-in.

Fix
---

A part-select whose base is computed from a narrow index is a construct that
lint rule sets commonly flag. The ring master now writes the byte through a
``case`` on ``receive_index`` (bytes 1 to 4 into bits 7:0 to 31:24), in both
places. Its function is unchanged, and ``tools/equiv_module.sh`` proves it:
the changed module, synthesized as the flow does, is equal to the reference
built from the module at the freeze commit ``b13875c``::

    tools/equiv_module.sh cluster_ring_master b13875c "rtl/cluster_ring_master.sv rtl/sync_bit.sv" ring_clk
    equiv: cluster_ring_master at the working tree equals its RTL at b13875c

The same proof fails, as it must, on a copy that writes the second byte into
bits 23:16 (a difference found at ``answer_data[9]``).

Result
------

``signoff run signoff/dpu_cluster.toml --only mutants`` on the changed RTL:

.. code-block:: text

    PASS  mutants      2 of 2 items passed, 854 s
            note: survivor 12 (all): rtl/cluster_idle_ctrl.sv:39: 'wake || !idle' stuck at 1 in
                  'end else if (wake || !idle) begin', in the logic of g_column[3].u_column.u_north_idle.open
            note: survivor 21 (all): rtl/dpu_fetch.sv:81: bit 8 of a constant inverted in 'if (!rst_n) begin',
                  in the logic of g_dpu[1].u_dpu.u_fetch.f2_pc (Yosys's $mux, pin A, bit 8 of 11)
            note: survivor 100 (control): rtl/dpu_ring_stop.sv:267: the case match for 'if (req_seen) begin'
                  stuck at 1, in the logic of g_dpu[5].u_dpu.u_ring_stop.csr_req_addr
            note: nothing fails under the pending row dpu_cluster:mutants in signoff 1.6d: remove the row if
                  its fault is mended

The pending row ``dpu_cluster:mutants`` and its stand-in are gone. Over the
draw, 28 of 30 mutants and 19 of 20 in control logic are caught, and the check
proves the others equivalent. The partition's own check, with its bench
unchanged, catches 27 of 30 and 19 of 20 (survivors 7, 9, 27 and 102).

Survivors
---------

A survivor gets a better bench run wherever the mutant changes what the
interface document fixes. For none of the seven did we find such a change, so
no run was added. The reasoning for each, from the RTL and from scratch probes
on copies of the bench (no probe became a bench run):

.. list-table::
   :header-rows: 1

   * - Survivor
     - What the mutant changes
   * - 12 (top), DPU 3's root gate never closes
     - Power only. A host read after 200 idle cycles, with the gate closed, is
       answered in exactly as many cycles as one 3 cycles after a write, for
       every DPU, because the gate opens a stage ahead of the request; a ring
       read takes 250.15 ns either way. The bench sees only the ports.
   * - 21 (top), reset value of one bit of ``f2_pc``
     - Nothing: the bit travels beside a cleared valid, and every use is gated
       by that valid until the next pick overwrites it.
   * - 100 (top), ``csr_req_addr`` sampled in every idle cycle
     - Nothing: every use of the address is gated by the request's valid, and
       in the cycle the request is seen it holds the same sample.
   * - 7 (partition), working memory gate always open
     - Power only: the extra edges reload registers that are already quiet.
   * - 9 (partition), ``fetch_replay`` loses its reset
     - Nothing for a legal reset: after the first edge of the 64-cycle minimum
       the pick and the host write are 0, and the next edge clears it.
   * - 27 (partition), the ring stop's ``ack`` falls one ``clk`` cycle late
     - Nothing at the ports: the ring side reads that fall about ten
       ``ring_clk`` cycles later. Bench logs with and without the mutant are
       equal, cycle counts included.
   * - 102 (partition), ``dram_rd_ready`` high while no read beat is owed
     - Visible at the DRAM port, but the interface lets ready change freely,
       and a bank that keeps the protocol sends no beat then. A probe counted
       16,926 such cycles in the ``dma`` run and 152 in ``workload`` with the
       mutant, and none without it.

Survivor 102 stays a weakness of the specification: were ``dram_rd_ready``
required low while no read beat is owed, a check of that rule in the DPU bench
would catch it. The reasoning for 21, 100 and 9 rests on a reading of the RTL,
not on a proof.
