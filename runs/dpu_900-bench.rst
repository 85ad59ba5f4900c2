dpu_900: the counter-clear runs at the grade's clock ratio
==========================================================

The locked bench's ``clear`` and ``clear_reset`` runs expect a counter read
k ``ring_clk`` cycles after a clear to return the events of 8k - 1 ``clk``
cycles, and their phase checks use events every 2 and 4 ``clk`` cycles, which
divide 8. That holds at 1.25 ns only. In the clean-clone ``make signoff`` of
``8d324a7`` both runs failed on ``dpu_900`` (33 and 24 errors), and coverage,
mutants and gatesim stopped at them::

    ERROR 8078000 cycle 7265: one thread: CYCLES read 16 ring_clk cycles after a clear is 143,
        expected 127 with an event every cycle
    ERROR 20401000 cycle 18346: fetch replays every other cycle: host writes 1 cycles apart, expected 2

The design returns what *Swamphen-DPU interface*, "Counter clear", gives. The
second line is a race in the bench: the host-write stream of one phase was
still waiting out its period when the next phase started it again, so two
writers ran at once. At 1.25 ns the writer always finished first, because the
two clocks keep one phase.

The clocks in the run
---------------------

The sign-off command applies ``+period_ns=1.111``, and the bench's 1 ps
resolution makes each half period 0.556 ns, so the run's ``clk`` is 1.112 ns
(the bench check reports "the runs applied 1.112 ns"). Nine such cycles take
10.008 ns, so the two clocks drift by 8 ps a ``ring_clk`` cycle: one
``ring_clk`` cycle in 139 holds only eight ``clk`` edges, and at the same rate
a ``clk`` edge falls on a ``ring_clk`` edge at the same instant. A silicon
``clk`` of 1.111 ns drifts the other way, by 1 ps a cycle. The bench must
therefore count, and not assume, how many ``clk`` edges a span holds.

The patch
---------

``eco/grade900_bench.patch`` is applied by make after ECO 1's bench patch, to
the grade's own copy in ``build/grade900``, which ``designs/dpu_900.json``
names. ``tb/`` and ECO 1's patches are unchanged, so 1.0 and 1.1 keep their
benches. The patch touches the counter-clear section of ``dpu_tb.sv`` only.

The bench records, at every ``ring_clk`` edge, the ``clk`` edges seen before
it, and marks the edge when a ``clk`` edge falls at the same instant. The ring
stop raises an access's request at the ``ring_clk`` edge after the one that
takes its last flit, so the span N of a read is the count of ``clk`` edges
after the clear's request edge, up to and including the read's. Where a
request's edge is marked, the count can be one more (at the clear's) or one
less (at the read's), the bench prints a line saying so, and it accepts either
value. This is the interface's rule, which now states N and the
synchronizer's window in place of a fixed ratio.

.. list-table::
   :header-rows: 1

   * - Check
     - Locked bench
     - Grade's bench
   * - A counter with an event every cycle (``check_dense``, the first reads
       after ``ring_rst_n``, the ``ring_rst_n`` sweep)
     - 8k - 1
     - N - 1
   * - Workload rounds: CYCLES, RETIRED and REPLAYS, DMA_WORDS
     - 8k - 1, 1 to 8k - 1, 1 to 4k
     - N - 1, 1 to N - 1, 1 to N / 2 (rounded down)
   * - Events every 2 or 4 cycles, one run a phase
     - one phase reads 8k / p - 1, the others 8k / p
     - one clearing-cycle offset explains every run's count of the events
       strictly between the two request cycles, and every phase of the events
       against the clear's request is seen at one span, in runs with no
       ``clk`` edge on a request's edge; runs are added until it is
   * - DMA phases: the first word moves one cycle a delay step
     - counted back from the cycle the clear is sent
     - counted from the START write's request edge, one cycle early allowed
       where a ``clk`` edge meets that edge
   * - DMA phases: the words outlast the read
     - 32 cycles before the answer ends
     - four ``ring_clk`` periods of ``clk`` cycles at the measured period
       (32 at 1.25 ns, 35 at 1.112 ns)
   * - Host-write stream between phases
     - a new stream starts at once
     - the previous writer has ended first

The event periods stay 2 and 4. Neither divides 9, so at 1.111 ns a shift of
the stream no longer moves its phase against the clear's request by one step.
The bench therefore works out the phase of each run from its own counts, and
adds shifts (at most eight extra for the stream, twelve for the DMA) until
every phase has been seen at one span. A run whose span holds the short
``ring_clk`` cycle, or whose request edge met a ``clk`` edge, does not count
toward that, because one span over every phase is what makes the counts add
up to N - 1 and so tells a counter that keeps the clearing cycle's event from
one that does not. At 1.25 ns the first shifts already cover every phase, so
no run is added there. In the clear run at 1.111 ns the checks took two to
five runs.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make grade900-bench-at-1.25``: the grade's bench on ECO 1's RTL at
       1.25 ns beside the locked bench, both through ``signoff run --only
       design,bench`` (commit ``dff077e``)
     - Every one of the twelve runs prints the same lines (11 to 115 a run)
       and passes. Only the simulator's closing lines, which name the files,
       are left out of the comparison
   * - ``make grade900-bench-bad-input``: a clear that keeps the event of its
       own cycle (``tests/cases/clear_keeps_event.patch``), at 1.111 ns
     - ``clear`` fails with 21 errors and ``clear_reset`` with 24; the other
       ten runs pass
   * - Bench, coverage, mutants and gatesim of ``dpu_900`` at 1.111 ns, in
       the grade's clean-clone sign-off
     - see *Sign-off of release 1.2*

The bad input fails every dense check by one, and both phase checks, since
no offset gives every phase the full count::

    ERROR 8078000 cycle 7265: one thread: CYCLES read 16 ring_clk cycles after a clear is 144,
        expected 143 with an event every cycle
    ERROR ... fetch replays every other cycle: REPLAYS read 16 ring_clk cycles after a clear is 72 72
        at phases 0 to 1, which no clearing cycle explains
    ERROR ... DMA from DRAM, a word every 4 cycles: DMA_WORDS read 16 ring_clk cycles after a clear
        is 36 36 36 36 at phases 0 to 3, which no clearing cycle explains

On the design, in the grade's clean-clone sign-off, the clear run at
1.111 ns reads, for example::

    one thread: CYCLES 16 ring_clk cycles after a clear: 143
    sixteen threads: RETIRED 16 ring_clk cycles after a clear: 142
    fetch replays every other cycle, other writes: REPLAYS 176 ring_clk cycles after a clear:
        791 790 791, so at phase 1 an event fell in the clearing cycle and was lost
    DMA to DRAM, a word every 4 cycles: DMA_WORDS 16 ring_clk cycles after a clear: 36 36 36 36 35,
        so at phase 0 an event fell in the clearing cycle and was lost

and the ``clear_reset`` run, in its ``ring_rst_n`` sweep::

    a clk edge meets the ring_clk edge of a request (edges 1048 and 1107): 530 to 531 clk edges
        between the requests

The 142 is a span of 143: the ``ring_clk`` cycle with eight ``clk`` edges fell
inside it. The third and the fifth run of the two phase checks above were added
because the first runs did not show every phase at one span.

Review
------

The patch was reviewed once against the specification by a reader who had no
part in it, with runs of the bench on altered copies of the RTL at up to 1,112
``ring_clk`` phases. It found one medium fault: a phase seen only through a
run with a ``clk`` edge on a request's edge, or through runs of different
spans, counted as covered. A DMA_WORDS counter that keeps its clearing cycle's
event then passed "DMA from DRAM" at 5 of 1,112 phases (for example with the
first ``ring_clk`` edge at 8.444 ns), though "DMA to DRAM" still failed it. It
also found the lead allowance two-sided where only one side can occur, and the
pass line naming a run index as a phase. ``dff077e`` mends all three. With the
mended patch a scratch copy that takes the ``ring_clk`` phase as a run
argument ran at 278 phases (first edge from 8.300 to 9.408 ns in 4 ps steps):
the design passed ``clear`` and ``clear_reset`` at every phase, the
DMA_WORDS-only fault failed both DMA checks at every phase, and the clear that
keeps every counter's event failed ``clear`` and ``clear_reset`` at every
phase. The checks needed at most seven runs. The review's record is row G4 of
*Swamphen-DPU design review*.

Surviving mutants
-----------------

The grade's mutants are drawn from the same RTL as ``dpu_eco1``'s, and the
same four survive (7, 9, 27 and 102). None changes what the interface fixes at
the ports: 7 keeps the working memory's clock gate open (power only), 9 drops
a reset that a legal ``rst_n`` makes redundant, 27 drops the ring stop's
``ack`` one ``clk`` cycle late, which the ring side reads about ten
``ring_clk`` cycles later anyway, and 102 raises ``dram_rd_ready`` while no
read beat is owed, which the interface allows. The reasoning, with the probes
that back it, is in *dpu_cluster: the ring master's byte select and the top's
mutants check*, "Survivors". No better test exists for them within the
interface, so none was added; 102 would need a rule on ``dram_rd_ready`` in
the specification.

Not checked
-----------

The committed runs use the locked bench's ``ring_clk`` phase (first edge at
8.3 ns). Before the review, a scratch copy of the grade's bench with the phase
as a run argument and extra prints ran ``clear`` and ``clear_reset`` at 24
phases (first edge from 8.300 to 8.323 ns, in 1 ps steps). Every run passed. Four of them met a ``clk`` edge on
a request's ``ring_clk`` edge (in a dense read, a workload round and a read of
the ``ring_rst_n`` sweep), one of them also in all four DMA phase runs, and in
one the simultaneous edge took the read's request early (RETIRED 142 on a span
of 143 or 144). The scratch copies are not part of the project. No run covers
clocks with cell delays, where the window is wider than one instant, and
since the simulated ``clk`` is 1.112 ns no run produced a ``ring_clk`` cycle
with ten ``clk`` edges, only ones with eight. Only seed 1 ran.
