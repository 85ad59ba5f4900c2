ECO 2: the three defects on 1.4's RTL and on the mend
=====================================================

ECO 2 mends three defects of the RTL that releases 1.1 to 1.4 share (the 1.0
RTL with ECO 1's patch): a thread replayed at every attempt behind a
neighbour's stores, the ring hold-off lost at ``ring_rst_n`` during BIST, and
BIST_STATUS reading a pass when ``rst_n`` meets a capture after a failed run
(*Swamphen-DPU ECO 2*). Each defect got a test in the ECO's bench patch, run
on 1.4's RTL (the RTL with ECO 1's patch, the bench with ECO 1's and ECO 2's
bench patches) and on the mended RTL (ECO 2's RTL patch added), through
``signoff run --only design,bench`` with scratch configurations that point at
those copies. The tests were written from the interface and the defects'
descriptions, not from the mend.

Defects and tests
-----------------

.. list-table::
   :header-rows: 1

   * - Test
     - 1.4's RTL
     - Mended RTL
   * - Store run, the last step of the partition's ``dma_store`` run: every
       instruction memory word ``sw x0, 0(x0)``, thread ``t`` from ``0x80 * t``,
       all 16 threads started by one write, 20,000 cycles
     - FAIL: threads 0, 2, ..., 14 still at their start PC, RETIRED = REPLAYS =
       10,080 (the other phase of the same defect, threads 1, 3, ..., 15,
       when it runs alone)
     - PASS: 9,488 retired, 10,672 replays, 593 instructions a thread
   * - ``bist_ring_reset`` (cluster): five BIST runs with an 8-cycle
       ``ring_rst_n`` at 200, 600 and 1,000 ``clk`` cycles after the start
       toggle and at 25 and 45 in the hold-off, a ring read held through the
       reset or raised after it
     - FAIL, 10 errors: ``ring_req_ready high 297 clk cycles after the toggle,
       while BIST was busy until at least 2609``
     - PASS: ready rises 2,851 to 2,859 cycles after the toggle, done is at
       2,827, every read answered OK with DPU 0's ID
   * - Last step of the cluster's ``bist`` run: a run that finds a stuck-at
       cell in DPU 5's bank 3, then 21 captures of BIST_STATUS with the
       sequencer's clear stepped 5 ns at a time across the two ``tck`` cycles
       before Capture-DR
     - FAIL: captures with the clear 5 to 80 ns after the edge two ahead of
       Capture-DR read ``0001`` with every fail bit 0
     - PASS: 18 captures read the run's status (``1001``, bit 67), 3 read all
       0, BIST_STATUS all 0 after the reset

With 12 threads (``THREADS`` changed in a scratch copy of the package) the
store run shows the same on 1.4's RTL (threads 1 to 11 stuck, RETIRED =
REPLAYS) and passed on the first form of the mend. The store run first
bounded the replays at one for each instruction retired or in flight, and
failed on the first form of the mend with 10,405 replays against 9,755
retired: a store can be refused once and an access can lose a second time to a
marked store's write, so the bound is three for each, as the interface states.

The first form left a refused store unmarked. The change's review found a
case with DMA words timed to land in the marked access's MA cycle at every
round, in which that store was refused at every attempt (row E1 of the
project's review table). The mend now marks a refused store. Both benches were
run again on it, every run passing, with the store run's figures above. Only the PC check catches the defect
on 1.4, where the counts are equal.

Every other run of both benches passes on 1.4's RTL with the bench patch, with
logs equal to runs without it, and on the mended RTL. With the mend
``bench_replay_permille`` goes from 60 to 87 in the workload run, and
``ipc_permille`` (1,000), ``dma_2kb_cycles`` (267) and ``dma_store_cycles``
(267) do not move, in both forms of the mend.

The netlist BIST check
----------------------

``bist-sim`` with ``BIST_RESET_RUNS`` makes the same ``rst_n`` sweep on the
final netlists after a fault in each macro named. On 1.4's final netlists
(rebuilt from ``ac0d32d``) ``make eco2-bist-reset-bad-input`` fails as it
must, in 29 s::

    ERROR: ... rst_n with the clear 5.0 ns after the edge two ahead of Capture-DR: status 0001, fail bits 000000000000000000000000, which reads as a pass
    bist-reset-release-1.4: failed as it must

On a working build of the ECO's layouts with the first form of the mend
(macros 0:0, 5:3 and 4:11), before the sign-off run's own (*Sign-off of
release 1.5*)::

    BIST rst_n sweep: 63 captures, 54 kept the run's status, 9 read all 0
    bist-sim: rst_n at the status capture after fault runs 0:0,5:3,4:11 PASS in 101.1 s

The models
----------

``make -C models`` with the new rule (a loss to a store's write marks the
thread, an unmarked store is refused and marked while EX holds a marked access
to its bank, a marked store is never refused) and no limit on runs of stores:

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Time
     - Result
   * - ``wmem_messages``
     - 8,347,040
     - 66 s
     - no error
   * - ``wmem_pipeline``
     - 638,214
     - 30 s
     - no error, host wait at most 9 cycles
   * - ``wmem_pipeline``, refused stores left unmarked (the first form)
     - 705,696
     - 32 s
     - no error, host wait at most 8 cycles
   * - ``wmem_pipeline``, store rule off
     - 37,722
     -
     - losses to store writes over the bound, trace of 9 rules
   * - ``wmem_pipeline``, marked stores refused too
     - 88,453
     -
     - a refused store refused again, trace of 7 rules
   * - ``wmem_pipeline``, marked stores refused too, refused stores unmarked
     - 42,017
     -
     - refusal bound fails: two marked stores refuse each other for ever,
       trace of 24 rules
   * - ``wmem_pipeline``, loss bound set to 1
     - 151,194
     -
     - fails, trace of 9 rules: the second loss, to a marked store

An earlier form of the rule refused marked stores as well; the model's
livelock trace is why a marked store is never refused. The model's single
two-word transfer cannot time DMA words as the review's case E1 does, so the
marking of a refused store rests on that case's argument and on the check
that a refused store is not refused again. A three-thread model ran 1,500 s
to 24.3 million states without an error and did not finish, so it is no
result: the bounds for more than two threads are argued, and the record of
the models (*Working memory protocol models*) says so.

The host behind an odd round of stores
--------------------------------------

The store mend above marks an access that lost to a store's write, and a
marked access ranked above the host. With an odd number of threads storing to
one bank that left the host no bank cycle, a case that these tests did not
cover and that a test at the cluster's ports found after the first sign-off
run. The cluster run ``host_store_odd`` (also at the end of ``refused``, the
bench being at 12 runs) fills DPU 5's instruction memory with ``sw x0, 0(x0)``,
starts threads 0 to ``THREADS - 2`` at ``0x80 * t``, polls bank 0 from the
host four requests at a time, reads DPU 0 at 6,000 cycles and stops the
threads at 7,000. Each answer is held to the single-read latency plus four
times the host's bound and the link's transfer, and the data, RETIRED and the
drain are checked.

.. list-table::
   :header-rows: 1

   * - Test
     - Before
     - After
   * - ``host_store_odd``, store mend alone (16 threads, 15 storing)
     - FAIL: no host read answered in 151 cycles, DPU 0's read answered after
       1,145 cycles (bound 149), RETIRED 3,622 = REPLAYS 3,622, 5 host
       requests served in 7,000 cycles; the same with 12 threads (bounds 119
       and 117, DPU 0 after 1,147 cycles)
     - PASS with the host's mark and the urgent bit: 1,677 host requests
       served, longest read 18 cycles, DPU 0 after 14 cycles, RETIRED 2,750,
       REPLAYS 4,494
   * - ``replay_rewrite`` (partition, at the end of ``dma_store``), the host
       mark with the unmark only at a won access
     - FAIL: 18 of 320 probe reads over the bound of 3 cycles, 9 at worst
     - PASS with the unmark at any MA without a replay: 3 cycles at worst,
       14,970 replays

On 1.4's RTL ``host_store_odd`` passes (1,842 requests served, longest read
19 cycles, DPU 0 after 14 cycles). Both benches pass in full on the final RTL:
``ipc_permille`` 1,000, ``dma_2kb_cycles`` and ``dma_store_cycles`` 267,
``bench_replay_permille`` 71, store run 9,488 retired with 10,672 replays.
The pipeline model's odd-round configuration (three threads at a reissue of
3, one bank, no DMA) fails the host's wait under the store mend alone (a
14-rule trace) and the core's loss bound with the host's mark but no urgent
bit (12 rules), and passes with both (*Working memory protocol models*).

Not checked
-----------

The store run's bound is three replays for each instruction, which a mend
that allowed three losses to store writes and no refusal would also meet. A
capture on the clear's own clock edge is not hit in the simulations, which
have no delays. The done and refused bits still cross into ``tck`` through
separate synchronizers, so a capture at the clear could in principle pair the
run's done with a cleared refused bit. The livelock of two refused marked
stores was seen only in the model.
``host_store_odd`` bounds each answer by four times the host's bound, so one
access that waited up to about four times its bound would go unseen, and it
uses two DPUs with no DMA and no back-pressure on the responses.
``replay_rewrite`` catches the earlier form in 18 of its 320 passes, at probe
delays of 10 to 14 cycles, and the final RTL meets its bound with no margin.
