Swamphen-DPU simulation checks
==============================

Sign-off simulates the testbenches on RTL and netlists, but three questions
about the netlists are left to the project: do the scan chains shift, is any
control output unknown after reset, and does the memory BIST run from the TAP
and find a planted fault. Each check is a small testbench with a runner that
builds its file list, runs the simulator and reads the verdict. They simulate
the netlists in four states, starting from X, with the kit's cell models and
without cell delays or timing checks. The macros use the project's models of
``fakeram_256x128`` and ``fakeregfile_128x64``, except in the BIST fault runs.

Running the checks
------------------

The checks are make targets. The netlists are variables, so the same targets
run on the final netlists, for example::

    make scan-shift-dpu CHECKS_DPU_NETLIST=build/dpu/6_final.v
    make checks-sim CHECKS_DPU_NETLIST=build/dpu/6_final.v \
        CHECKS_CLUSTER_NETLIST=build/dpu_cluster/6_final.v SCAN_TOP_SEGMENT=required

The same targets with the prefix ``eco1-`` (``make eco1-scan-shift-dpu``) run
on release 1.1, ECO 1's patched partition under the top's 1.0 layout, and write
into ``build/checks-eco1`` (*Swamphen-DPU ECO 1*).

.. list-table::
   :header-rows: 1

   * - Target
     - Netlists
     - Passes when
   * - ``scan-shift-dpu``
     - ``SCAN_DPU_NETLIST``
     - every chain shifts with the expected length and polarity
   * - ``scan-shift-dpu_cluster``
     - ``SCAN_DPU_NETLIST`` in every DPU, ``SCAN_CLUSTER_NETLIST``
     - the same, and the partitions lie along each chain in ring order
   * - ``reset-xcheck-dpu``
     - ``RESET_DPU_NETLIST``
     - no control output is unknown after reset
   * - ``reset-xcheck-dpu_cluster``
     - ``RESET_DPU_NETLIST`` in every DPU, ``RESET_CLUSTER_NETLIST``
     - the same at the cluster pins
   * - ``bist-sim``
     - ``BIST_DPU_NETLIST`` in every DPU, ``BIST_CLUSTER_NETLIST``
     - a run without a fault passes, and a fault in each macro sets exactly
       its own fail bit
   * - ``checks-sim``
     - all of the above
     - every check passes
   * - ``checks-bad-inputs``
     - damaged copies of the netlists
     - every check fails on its damaged input

Each per-check variable defaults to ``CHECKS_DPU_NETLIST``
(``build/dpu/6_final.v``, the routed partition) or ``CHECKS_CLUSTER_NETLIST``
(``build/dpu_cluster/6_final.v``, the routed top), and the cluster checks put
the partition's netlist in every DPU. Outputs go to ``build/checks/``, one folder per check with
its file list and simulation log. A check fails when a netlist is missing, when
the simulation ends with an error or gives no verdict, and when it runs longer
than ``CHECKS_TIMEOUT`` (1,800 s). The simulator runs on four threads.

The kit's cell models name only the RVT flavour, so the build makes renamed
copies for the LVT and SLVT cells in ``build/checks/cells/``. The kit's
``dff.v`` is left out, because it defines the DFFHQN cells a second time
without the UDP tables.

Scan shift
----------

The bench holds ``scan_mode`` and ``scan_en`` high and runs ``clk`` and
``ring_clk`` as one 100 MHz clock, both changing in the same simulation step.
Every other input is tied to an idle value. Into each ``scan_in`` it shifts
``0011`` repeated, for as many cycles as the longest chain it allows and 64
more, then a pseudo-random pattern. It reads every ``scan_out`` just before
each rising edge.

Because every flop starts at X, a chain's output first becomes known exactly
after as many edges as the chain has flops, so that edge gives the length.
The bench then fits the random part of the pattern, and the delay and polarity
that fit must agree with the first known edge. SDFHx1 has only a QN output, so
a chain of ``n`` flops inverts when ``n`` is odd, and the lockup latches do
not invert. A bit that is lost or doubled anywhere along a chain shows as a
sample that disagrees with the fitted delay.

A run passes when all of the following hold:

* Every chain's output becomes known, and every later sample equals the input
  delayed by the chain's length, with the polarity that its length gives.
* The longest chain is at most 5% longer than the shortest.
* The chain lengths add up to the number of scan flops in the netlists.

At the cluster, chain ``k`` must run through chain ``k`` of DPU 0, 1, 2, 3, 7,
6, 5 and 4 and then through the top's segment. The bench also watches each
DPU's own ``scan_out`` pins. Every DPU runs the same netlist, so the edge at
which they become known must grow by the same step from one DPU to the next in
that order, starting with one step at DPU 0, and what the chain holds beyond
the last DPU is the top's segment. The runner counts the top's
flops. While the top has plain flops, it reports its segments as not stitched,
and with ``SCAN_TOP_SEGMENT=required`` it fails. The TAP's and the reset
synchronizers' flops, which have an asynchronous clear, are not scanned by
design and are counted apart.

.. list-table:: Chain lengths on the final netlists
   :header-rows: 1

   * - Level
     - Length (flops)
     - Chains
   * - ``dpu``
     - 213
     - 0, 1, 3, 5, 7, 8, 10, 12, 14
   * - ``dpu``
     - 214
     - 2, 4, 6, 9, 11, 13, 15
   * - ``dpu_cluster``
     - 1,851 and 1,852
     - 0, 1, 3, 5, 7, 8, 10, 12, 14
   * - ``dpu_cluster``
     - 1,859 and 1,860
     - 2, 4, 6, 9, 11, 13, 15

The partition's chains hold its 3,415 scan flops and 22 lockup latches. Every
cluster chain runs through eight partition chains and then the top's segment
of 147 or 148 flops, and the chains hold all 29,675 scan flops of the cluster,
0.49% apart. The TAP's and the reset block's eight plain flops and 120 flops
with an asynchronous clear are counted apart. On the placed partition netlist
under the synthesized top, earlier, every chain was eight partition chains
long with an empty top segment. The partition's run takes about a second and
the cluster's about 3 s.

What the check leaves out:

* The simulation has no delays. A missing lockup latch or a hold violation
  between clock branches does not show here. Bypassing a lockup latch in a copy
  of the partition's netlist (its clock tied low) still passed. The lockup
  latches are covered by timing in the shift mode.
* Capture is not simulated, and the order of the flops inside a chain is not
  checked, only their number and polarity.

Four-state reset
----------------

The bench starts the netlist from X, drives every input to a known value from
time 0, and runs ``clk`` at 800 MHz, ``ring_clk`` at 100 MHz and ``tck`` at
25 MHz with unrelated phases. The three resets are asserted at time 0 and each
is released after its minimum length from *Swamphen-DPU interface* (Clocks and
resets): 64 ``clk``, 8 ``ring_clk`` and 2 ``tck`` cycles, about 80 ns each.
``tms`` is held high. After the release, a host write and a read of the same
working memory word, and a ring read of the ID register, make the response
valids rise once, so that the payload check below sees data. The bench checks
the outputs in the middle of every ``clk`` cycle.

.. list-table:: Outputs checked
   :header-rows: 1

   * - Kind
     - ``dpu``
     - ``dpu_cluster``
     - Rule
   * - Control
     - ``host_req_ready``, ``host_rsp_valid``, ``ring_out_valid``,
       ``dram_cmd_valid``, ``dram_wr_valid``, ``dram_rd_ready``,
       ``bist_status_out``, ``idle``
     - ``tdo``, ``host_req_ready``, ``host_rsp_valid``, ``ring_req_ready``,
       ``ring_rsp_valid``, and for every DPU ``dramN_cmd_valid``,
       ``dramN_wr_valid``, ``dramN_rd_ready``
     - 0 or 1 in every cycle after the last reset is released
   * - Handshake in reset
     - the same handshakes, from the first edge after assertion
     - the same handshakes, from the fourth cycle after assertion
     - 0 while the reset of their domain is asserted
   * - Payload
     - ``host_rsp_data``; ``ring_out_last``, ``ring_out_data``;
       ``dram_cmd_write``, ``dram_cmd_addr``, ``dram_cmd_len``;
       ``dram_wr_data``, ``dram_wr_last``
     - ``host_rsp_data``, ``host_rsp_dpu``, ``host_rsp_error``;
       ``ring_rsp_data``, ``ring_rsp_status``; the DRAM payloads of every DPU
     - known whenever its valid is high

The run lasts 1,000 ``clk`` cycles after the release (1.25 us, 125 ``ring_clk``
and 31 ``tck`` cycles). It passes when no sample breaks these rules, the host
read returns the word written and the ring read returns the DPU's ID. It
passed on the partition's synthesized, placed, clock tree and ECO netlists, alone and in
every DPU under the synthesized top, and on both final netlists, each run in
under 3 s.

What the check leaves out:

* No DMA runs, so the DRAM payloads are never under a high valid.
* ``scan_out`` is printed but not checked, since in functional mode it shows a
  flop of the datapath.
* Each reset alone, resets in mid-traffic and a random start state are covered
  by the testbenches, not here.

Memory BIST
-----------

The bench runs the cluster's netlist with the partition's netlist in every DPU
and drives only the TAP. It applies the three resets at their minimum lengths,
then for each run it loads BIST_START and shifts in a 1, loads BIST_STATUS,
and polls it as *Swamphen-DPU TAP instructions* describes. A poll shifts four bits
(done, busy, refused, fail). When done is set it shifts on through all 100 bits
of the same capture. A run starts with no reset, since an accepted start clears
done and the fail bits, so a poll counts only after it has seen busy set or
done clear. The BIST cycle count is the number of ``clk`` cycles from the
Update-DR edge of BIST_START to the Capture-DR edge of the first poll that
shows done. It includes both synchronizers and up to one poll (about 290
cycles).

A run passes when the start is not refused, done is seen within 20,000 ``clk``
cycles, every status bit is known, busy is clear, and the 96 fail bits equal
the expected ones: none without a fault, and only bit ``4 + 12 * d + m`` for a
fault in macro ``m`` of DPU ``d``, with the fail bit (bit 3) set.

``bist-sim`` makes two simulations. The first uses the project's macro models
and runs once without a fault. The second uses the fault-injecting models and
runs 98 times in one simulation: without a fault, with a fault in each of the
96 macros in turn, and without a fault again.

With ``BIST_RESET_RUNS`` set, as ``make eco2-bist-sim`` sets it for release
1.5 (macros 0:0, 5:3 and 4:11), a third simulation makes a failed run for each
macro named and applies ``rst_n`` while the TAP captures BIST_STATUS. The
sequencer's clear is stepped four ``clk`` cycles at a time, from eight ``clk``
cycles before the rising ``tck`` edge two ahead of Capture-DR to a quarter of a
``tck`` cycle after Capture-DR, a fresh run for each step. Every capture must
read the run's status or all 0, never a pass or a mix, and BIST_STATUS must
read all 0 after the reset. Release 1.4's netlists fail it with captures that
read as a pass (``make eco2-bist-reset-bad-input``), because their sequencer
clears the fail bits with done.

The project's macro models have no way to plant a fault, so the fault runs use
copies under ``tests/cases/bist_fault/`` that behave the same and can make one
bit of one word read as a fixed value (a stuck-at cell). The bench names the
macro by its instance path (for example
``dut.g_dpu[3].u_dpu.u_fetch.g_macro[1].u_imem.u_macro``), and each model
compares that with its own path. The word, the bit and the stuck value change
from macro to macro, so the sweep covers both values and bits across the word.

.. list-table:: BIST runs on both final netlists
   :header-rows: 1

   * - Simulation
     - Runs
     - Result
     - Cycles from start to done seen
     - Time
   * - Project's macro models
     - 1, no fault
     - pass, 96 fail bits 0
     - 2,984
     - 3 s
   * - Fault models
     - 98: no fault, each of the 96 macros, no fault
     - pass, each fault set exactly its own bit
     - 2,984 to 2,985
     - 32 s

The same results came earlier from the placed partition netlist and its clock
tree and ECO netlists under the synthesized top.

What the check leaves out:

* Only stuck-at cells are planted, one at a time, on the read side of the
  macro model. Faults in the wrappers, the collars, the status chain or the
  sequencer are not planted (the status chain is covered by a bad input below).
* The macro models are behavioural, so nothing about the macros' timing is
  simulated.

TAP
---

``make tap-sim`` drives the cluster's final netlist through its TAP pins alone
and checks IDCODE, BYPASS, BIST_START and BIST_STATUS against the instruction
table. Its steps and results are in *Swamphen-DPU TAP instructions*, and
``make tap-sim-bad`` runs it once on a copy whose data register holds bit 28
at 0, where it must fail.

Bad inputs
----------

``checks-bad-inputs`` runs every check once on a damaged input and passes only
when each of those runs fails. The damaged netlists are written into
``build/checks/bad/`` by ``tests/cases/bad_netlists.sh`` from the netlists in
use, so no netlist is kept in the repository.

.. list-table::
   :header-rows: 1

   * - Case
     - Damage
     - How the check fails
   * - ``scan-open-si-dpu``
     - the SI pin of the 1,000th scan flop in the partition's netlist is left
       open
     - chain 11 stays unknown at ``scan_out``, and the chains hold 3,186 of
       3,399 scan flops
   * - ``scan-open-si-dpu_cluster``
     - that netlist in every DPU
     - chain 11 stays unknown, and the partitions are not found in ring order
       along it
   * - ``scan-missing-netlist``
     - a netlist path that does not exist
     - the runner stops before the simulation (``no netlist``)
   * - ``reset-cut-ring-dpu``
     - the partition's ``ring_rst_n`` input drives no logic
     - ``ring_out_valid`` is X in reset and after it, ``idle``,
       ``dram_cmd_valid``, ``dram_wr_valid`` and ``dram_rd_ready`` become X
       within 11 ns of the release, the host request is never accepted and the
       ring read gets no answer
   * - ``reset-cut-dpu3-dpu_cluster``
     - DPU 3's ``rst_n`` pin is tied high in the top
     - ``dram3_cmd_valid``, ``dram3_wr_valid`` and ``dram3_rd_ready`` are X in
       reset and after it
   * - ``bist-status-bypass-dpu5``
     - DPU 5's collar is taken out of the status chain in the top
     - the run without a fault passes, but a fault in DPU 5's bank 3 reads back
       with every fail bit 0
