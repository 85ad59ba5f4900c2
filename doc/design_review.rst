Design review
=============

The plan was reviewed before any design work by readers who had only the
requirements and the plan, a second time, from a reading of the plan, when
the RTL was being written (rows S1 to S6), and a third time after the
architecture changed during layout (rows C1 to C8: single-entry link stages,
the woken thread's pick priority, the south row's hops in the die margins, the
per-column reset register, the settled working memory rules and the TAP's
update edge). Rows F1 to F6 are findings on the first full pass of both
levels through layout and sign-off. Each finding below names the case that fails, its
severity, the fix now in the specification, and the test or run that covers
it. Bench runs are named as ``bench/run`` (``dpu`` is the partition's bench,
``cluster`` the top's).

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Every DPU is idle after reset, so its root gate closes before the BIST
       instruction is loaded through the TAP. No macro sees a clock edge and
       the fail bits read as a pass, even with a fault. A start while a DPU is
       busy takes its macros from accesses in flight.
     - high
     - ``bist_active`` opens every root gate and memory gate, holds ``idle``
       low and holds off the host link and ring. A start is accepted only with
       every DPU idle and the link and ring empty; a refused start shows in the
       TAP status.
     - ``cluster/bist`` (start after every gate has closed, passes; start while
       busy, refused); the BIST netlist simulation (``make bist-sim``), which
       passes clean in 2,984 cycles and names the DPU and macro of a fault
       planted in each of the 96 macros in turn, on both final netlists
   * - R2
     - ``rst_n`` asserted after 100 of 256 beats of a DRAM read: the bank
       still owes 156 beats, which land in a later transfer.
     - high
     - The DRAM bank port is in the ``rst_n`` domain and the bank side drops
       its outstanding command and beats during ``rst_n``, stated as an
       integration requirement.
     - ``dpu/reset`` (``rst_n`` at each beat in both directions, then a DMA
       checked against the model)
   * - R3
     - A ring access sent to a DPU that stops its clock in the meantime never
       reaches the stopped ``clk`` side, and the ring hangs.
     - high
     - Every ring access raises its target's wake request from issue until its
       answer returns.
     - ``cluster/ring_wake`` (an access issued in each cycle of a window
       around the gate closing)
   * - R4
     - A read with two target bits is answered twice, a read with none or to
       instruction memory not at all, and the response order breaks or the
       link hangs.
     - medium
     - The west input stage answers every such read itself with zero data and
       ``host_rsp_error``.
     - ``cluster/refused``
   * - R5
     - ``lw x5, 14(x0)`` spans two banks and reads one, a store to ``0x8000``
       wraps to ``0x0000``, a misaligned ``jalr`` fetches the wrong word.
     - medium
     - EX checks alignment and range of loads, stores and jump targets, and
       the DMA descriptor's range. A fault halts the thread with a cause the
       ring can read.
     - ``dpu/isa``, ``dpu/dma``
   * - R6
     - A store reserving its bank for two cycles costs issue slots (961 per
       mille), and bank conflicts push a 2 KB DMA past 270 cycles.
     - medium
     - The merge sits beside the bank and the store reserves one cycle. The
       DMA keeps a two-word buffer on each side of the working memory.
     - ``dpu/ipc`` (``ipc_permille`` at least 1000), ``dpu/workload``
       (``dma_2kb_cycles`` at most 270 in both directions, with stores on the
       DMA's banks), ``dpu/dma_store``
   * - R7
     - About 414 east-west wires in a central channel of about 385 tracks.
     - medium
     - Serial BIST results, enables decoded per column, an 8-bit ring, scan
       hops between neighbours, and a track budget in the plan.
     - The plan's channel track budget; the top's last global route fills
       the channel to 63.1% at worst, but leaves 513 tracks over the router's
       capacity on 507 gcell edges under the grid's via stacks, so this stays
       open (*dpu_cluster: top segments at the chain end*)
   * - R8
     - ``cells`` at twice the estimate lets the size check pass at three times
       the estimate.
     - medium
     - None: ``cells`` is a ceiling. ``THREADS`` is chosen at the first
       synthesis to come nearest the estimate, and placed counts are compared
       with the estimates in the README.
     - The partition's first synthesis for each ``THREADS`` value in the run
       records; placed counts in the README
   * - S1
     - A read of DPU 3 followed by a read of DPU 0: DPU 0's answer reaches the
       shared westward path about six cycles earlier. A west end that waits
       for DPU 3 blocks the path, one that takes the first answer misreports
       it. The response wires carry no tag.
     - high
     - Each column stage keeps its own read-order FIFO and takes its next
       response from north, south or east as the FIFO says.
     - ``cluster/broadcast``
   * - S2
     - BIST commands pass one column stage per column, so each collar shifts
       one cycle after its western neighbour and a fail bit is lost at each
       hop. A die whose only bad macro is at DPU 0's chain output reads good.
     - high
     - Each column stage delays the commands so that every collar receives
       them in the same cycle.
     - ``cluster/bist`` (a full pass); ``make bist-sim``, where a fault
       planted in each of the 96 macros in turn sets exactly its own bit
   * - S3
     - All 16 threads run and the host polls a flag every 16 cycles, in step
       with thread 5's store. The host wins every time and the flag is never
       written.
     - high
     - A core access that lost to the host is marked and wins over the host at
       its next attempt.
     - ``dpu/host`` (a poll in step with a thread's store); the working
       memory protocol models' progress check
   * - S4
     - At power-up a closed pipeline gate keeps a random store valid through
       ``rst_n``, and a DPU stopped at its root gate keeps an old error cause.
     - high
     - Every clock gate, root, partition and channel, is forced open while
       ``rst_n`` is asserted. The minimum reset length allows for it.
     - ``dpu/reset`` and ``cluster/reset`` (resets at their minimum lengths,
       from the random starts of the gate-level simulations)
   * - S5
     - In shift mode, scan crossings between ``clk`` and ``ring_clk`` are cut
       as asynchronous, and nothing tells the tester to align the clocks. With
       ``ring_clk`` 6 ns late a chain reads one bit short.
     - medium
     - In shift mode the two clocks are one clock in phase, with a stated
       maximum skew at the pins; lockup crossings are timed in the shift
       constraints, and the scan description states the phase requirement.
     - Shift-mode constraints, timed in the partition's sign-off (setup
       +712 ps, hold +15 ps in shift); the scan shift simulation of both
       final netlists
   * - S6
     - A ``dma`` of length 0 has no last word or beat, so its thread sleeps
       forever, the DPU never idles and BIST is refused.
     - medium
     - A zero-length descriptor completes at once, with no DRAM command or
       memory access, and the thread does not sleep.
     - ``dpu/dma`` (length 0 in both directions)
   * - C1
     - BIST, then ``rst_n`` before functional use: the TAP's start toggle
       keeps its value while the ``clk`` side's copy is reset, which would
       look like a new start. Likewise ``trst_n`` between kernels flips the
       toggle back.
     - high
     - Already handled: after ``rst_n`` the sequencer lets its synchronizer
       refill before it looks for a change, and the TAP's own reset,
       synchronized beside the toggle, blocks a change that ``trst_n``
       causes. The interface document now states that neither reset starts a
       run.
     - ``cluster/bist_reset`` (BIST, then ``rst_n``, ``trst_n`` and
       ``ring_rst_n`` one at a time with no second run, host and ring traffic
       normal, and a genuine start afterwards passing)
   * - C2
     - A 2 KB memory-to-DRAM transfer while other threads store to its banks:
       the write-side buffer has no slack, so each store that takes the bank
       from the engine's read costs a beat cycle. A cycle model of the rules
       gave 280 cycles with every other thread storing to the same bank.
     - high
     - Not a fault of the RTL. The write-side buffer frees a slot when the
       word's high half is loaded into the beat register, and read data that
       finds the buffer empty goes straight to the beat register, so a read
       that loses one bank cycle still arrives in time for its low beat. The
       cycle model held the slot one cycle longer. Only a loss on the first
       read of a command costs a cycle.
     - ``dpu/dma_store`` (2 KB back to back in both directions, with stores
       on one bank and in the engine's word order): 266 cycles out and 267
       in
   * - C3
     - Thread A starts a 2 KB DMA in cycle 0 and thread B in cycle 1; B's
       transfer waits for A's, so its thread sleeps about 525 cycles, which a
       testbench written from the unconditioned 270-cycle rule would call a
       fault.
     - medium
     - The interface document bounds a descriptor that finds the engine
       empty, and the wait behind others by round robin.
     - ``dpu/dma`` (two threads' descriptors at once)
   * - C4
     - A read of DPU 3 followed by a read with mask 0: the column FIFOs have
       no entry for a read that the west stage answers itself, so its answer
       could pass DPU 3's.
     - medium
     - Already handled by the west stage's own order FIFO, which the plan now
       describes, with the DPU number for ``host_rsp_dpu``.
     - ``cluster/refused`` (refused reads followed by ordinary reads, order
       checked)
   * - C5
     - The channel table left out the hop from DPU 3 to DPU 7 along column 3
       and DPU 4's hop back to the master along column 0: 355 wires at column
       0's west end, not 329.
     - low
     - The plan's table is corrected. The measured global route fill of the
       channel is at most 55% by nets.
     - The top's global route in the run records
   * - C6
     - The status chain's budget gives each collar half the period, which
       leaves nothing for the top's wire between partitions (up to 370 um in
       the south row).
     - low
     - The budgets were left as they are. Flat timing of both routed levels
       shows the worst status hop, from DPU 5 to DPU 4 along the south row,
       with +153.4 ps at the slow corner.
     - *dpu_cluster: flat timing*
   * - C7
     - ``trst_n`` rising in the setup window of a ``tck`` edge releases the TAP
       on the third edge, so holding ``tms`` high for two edges is not enough.
     - low
     - The interface document asks for three edges and names the deviation
       from IEEE 1149.1.
     - ``cluster/tap``
   * - C8
     - The plan called every register synchronously reset, while the link's
       payload registers have no reset.
     - low
     - Both documents name the exception.
     - Not a test matter; the four-state reset check shows no unknown control
       output
   * - F1
     - In shift ``clk`` and ``ring_clk`` are one clock, but the top built
       them as two trees from two pins. At the fast corner DPU 0's
       ``ring_clk`` pin saw its edge 34 ps after ``clk``, and flat timing
       missed hold by 15 ps from a ring stop's ``clk`` register into its
       ``ring_clk`` register, while the partition signed off alone. No budget
       bounded the skew at the partition's pins.
     - medium
     - In shift each partition's ``ring_clk`` pin takes ``clk``'s net through
       a mux beside its pins, so ``ring_clk`` follows ``clk`` by one mux
       delay at every corner. The plan states the budgets (0 to 40 ps at the
       partition's pins, 50 ps at the cluster's), and both levels' shift
       constraints carry them as hold uncertainty between the clocks.
     - *dpu_cluster: shift clocks at the partitions' pins*; flat timing
       (``make flat-timing``)
   * - F2
     - Flat timing ran with 85 drivers that had no parasitics, so their nets
       could have been timed as ideal wires.
     - medium
     - The 85 are carry outputs of adder cells that drive nothing, with no
       wire and so no entry in the SPEF; they get an empty pi model. Any other
       driver without parasitics, or with parasitics on one side of a
       partition's boundary only, now fails the run.
     - ``make flat-timing``; ``make bad-flat-parasitics`` (one net dropped
       from the partition's SPEF) fails as it must
   * - F3
     - The top's mutants check stopped before its first mutant, so the
       cluster bench had never been judged by mutants.
     - medium
     - The ring master selects an answer's byte by a ``case``, proved equal to
       the frozen module. The check passes, and its survivors got bench runs
       or a written reason.
     - *dpu_cluster: the ring master's byte select and the top's mutants
       check*
   * - F4
     - The grid's via stacks from every M7 strap to the rails took the link's
       horizontal tracks in the central channel: 513 tracks over the
       router's derated capacity in stripes under the stacks.
     - medium
     - The channel's rails are fed only where a strap crosses the west strip,
       a column channel or the east margin, since the channel's cells draw a
       few microamperes a rail. Column 0's logic, which carries three BIST
       command stages and its order FIFO, is spread further.
     - *dpu_cluster: supply of the central channel*
   * - F5
     - The top's static drop on VDD read 1.599% against a bar of 1.6%.
     - low
     - The drop was split again from the measured drops (0.75% partition,
       2.25% top at 1.25 times full load), and ``make ir-sum`` holds each
       level 10% under its share.
     - ``make ir-sum`` on both sign-off runs
   * - F6
     - The host link carries one 128-bit transfer every two cycles, a limit
       that chip integration sees but that only the plan stated.
     - low
     - The README and the integration notes state the rate.
     - Not a test matter: the statement in the README and the integration
       notes
   * - F7
     - Flat setup in ``func`` at the slow corner read +29.7 ps from
       ``host_req_dpu[3]`` into the west input stage, where the top's own
       sign-off run reads +48.5 ps on the same path.
     - low
     - The sign-off figure is the right one. The flat session counts the
       partitions' 26,880 registers into the mean clock arrival from which the
       port budgets start, so the input delay starts at a register in DPU 0,
       18.8 ps later. Every ``clk`` port moves alike, which makes flat timing
       pessimistic on input setup and output hold and optimistic by up to
       18.8 ps on output setup and 7.3 ps on input hold, where the top's run
       times those ports correctly. The flat script now takes the mean over
       the top's 2,233 registers only, as the top's run does, and fails if the
       sign-off SDC library no longer has the register list it narrows or if a
       reference pin lies in a partition. The DRAM ports, which end inside the
       partitions, still differ from the views by up to 12.4 ps.
     - ``make flat-timing`` on the 1.0 and 1.1 layouts: +48.5 ps slow and
       +327.4 ps fast in ``func``, capture and bist, equal to the top's run;
       *dpu_cluster: flat setup on the host input ports*
   * - F8
     - The 1.0 release runs were made on a tree that ``make signoff`` had
       changed (recorded figures, scan descriptions and power sources).
     - low
     - Release 1.1 commits the figures of its ``make signoff`` first and runs
       ``signoff run --release`` from a fresh clone of that commit.
     - *Sign-off of release 1.1*

The 900 MHz grade was reviewed once before its layout, by a reader who had the
requirements, the plan's grade section and the grade's locked limits, against
the budgets. Its findings are rows G1 to G3. Row G4 was found later by the
grade's first sign-off run, and its fix, a bench patch, was reviewed once by a
reader who had no part in it, against *Swamphen-DPU interface*, "Counter
clear" and "Register ring", with runs of the bench on altered copies of the
RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The partition's DRAM ports carried 48% of the period, 600 ps at
       1.25 ns. At 1.111 ns that is 533 ps, so a DRAM stage of 540 ps passes
       the partition's run and misses the cluster's 500 ps by about 64 ps on
       every DRAM pin of all eight copies. Only the top's run shows it.
     - high
     - The grade derives the partition's port budgets from the top's absolute
       paths: DRAM 600 ps (54%), which leaves 476 ps after uncertainty, and
       ``rst_n`` from the top's measured arrival instead of 40% (*Swamphen-DPU
       plan*, "Budgets at 1.111 ns").
     - Both grade sign-off runs: DRAM inputs +64.7 ps in the partition and
       +32.3 ps at the top, slow corner (both runs still fail on other
       checks); flat timing on every DPU's DRAM ports in func, capture and
       bist (``make g900-flat-timing``): +36 ps at worst, DPU 7
   * - G2
     - ``bist_status_out`` and ``bist_status_in`` each take half the period,
       so the wire between two partitions has only the uncertainty. The hop
       from DPU 5 to DPU 4 had +153 ps at 800 MHz and +14 ps at 1.111 ns, and a
       partition laid out again that moves either end by 15 ps fails bist setup
       at the top while both partitions meet their budgets.
     - medium
     - The hop's budget is split from the top's measured hop: 300 ps for the
       sender, 300 ps for the receiver and 476 ps for the channel wire, whose
       longest hop took 375 ps on the 1.1 top.
     - Flat timing in bist on every status hop (``make g900-flat-timing``):
       +275 ps at worst, DPU 5 to DPU 4; the grade's top sign-off
   * - G3
     - The first grade split (0.5625% partition, 2.4375% top at 1.25 times
       full load) was not in proportion to the scaled 800 MHz drops (0.447%
       and 2.249%). The top's expected drop was 92% of its share and the
       partition's 79%.
     - medium
     - The split is in proportion, 0.5% and 2.5% (bars 0.4% and 2.0% at the
       workload run), about 10% headroom at each level.
     - The grade's IR sum at 1.25 times full load from both sign-off runs
       (``make g900-ir-sum``): VDD 0.237% in the partition, 1.687% at the top,
       1.923% summed, each level more than 10% under its share
   * - G4
     - The locked bench's counter-clear runs count 8 ``clk`` cycles to a
       ``ring_clk`` cycle. At 1.111 ns a read of CYCLES 16 ``ring_clk``
       cycles after a clear returns 143 on a design that follows the
       specification, where the bench expects 127 (33 errors in ``clear``
       and 24 in ``clear_reset``), so bench, coverage, mutants and gatesim
       of ``dpu_900`` failed. Found by the grade's first sign-off run, not by
       the review. The bench had been locked without a run at the grade's
       clock.
     - high
     - A bench patch of the grade's own (``eco/grade900_bench.patch``)
       counts the ``clk`` edges between the ``ring_clk`` edges that raise
       the two requests and expects one fewer event, exactly, accepting
       either count only where a ``clk`` edge meets such a ``ring_clk``
       edge. The interface's counter-clear rule now states that span and the
       synchronizer's window. The patch was reviewed once against the
       specification before the release run. The review found that a phase
       seen only through a run with a ``clk`` edge on a request's edge, or
       through runs of different spans, counted as covered, so a DMA_WORDS
       counter that keeps its clearing cycle's event passed one DMA direction
       at 5 of 1,112 ``ring_clk`` phases (medium), and two low faults (a
       two-sided DMA lead allowance and a run index printed as a phase). All
       three are mended in ``dff077e``.
     - ``make grade900-bench-at-1.25``: twelve runs print the locked bench's
       lines on ECO 1's RTL at 1.25 ns; the grade's bench, coverage, mutants
       and gatesim in its clean-clone sign-off; ``make
       grade900-bench-bad-input`` fails as it must; *dpu_900: the
       counter-clear runs at the grade's clock ratio*

Release 1.1 was reviewed from its documents and run records, without new runs.
The review kept F7 open until the flat-timing fix landed, which it has in
commit ``487e1cf``: flat timing takes the port budgets' mean over the top's
registers only. It accepted the comment line in front of the top's 1.1 DEF
(*Swamphen-DPU ECO 1*, "Layout").

The compact outline was reviewed once before its layout, by a reader who had
the requirements and the plan with its compact section, against the area,
pin, track, drop and timing budgets. Five cases (the drop, the moved banks,
the host inputs, the column stages' area, and the scan and clock structure)
came out without a fault. The findings are rows C1 to C4.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The partition places 17,936 um2. At the requirements' 54% that is a
       33,215 um2 die, more than 1.0's 32,783 um2, while the goal is
       27,860 um2 (64.4% at least). The planned arrangements give 72.9% and
       66.1%, 0.75 to 0.83 as wide as tall, and the project's floorplan check
       holds placement to 54% and near square, so it would fail on both.
     - high
     - The plan states the deviation. The compact levels have their own
       figures (65% to 73% of the core at synthesis, 0.75 to 0.84 width to
       height), in the plan and in new floorplan checks for both compact
       levels; 1.0 to 1.2 keep 54% and near square.
     - ``make check-floorplan-dpu_compact`` and ``make
       check-floorplan-dpu_cluster_compact`` in CI (71.6% and 0.755; the
       cluster's 231,317 um2); ``make check-floorplan-compact-bad-input``
       fails every bad case, the 1.0 partition on utilization and width to
       height among them
   * - C2
     - Under 254,000 um2 at 380.16 um of height the cluster is at most
       668.1 um wide, so each partition at most 151.5 um. Four banks south
       with the register files beside them take the partition to 146.1 um,
       or 155.7 um with a full pair gap at their pins: 28,180 um2 and a
       260,200 um2 cluster, both over.
     - medium
     - In the four-and-four arrangement the register files stand in the
       north band, and every trial is judged on the partition's width
       against 151.5 um.
     - *Compact partition: floorplan trials* (135.6 to 142.8 um in every
       trial, 136.836 um chosen); ``die_area_um2`` in both compact sign-off
       runs
   * - C3
     - The compact section quoted the channel's raw tracks at one layer
       adjustment (578 at 0.25) for about 300 wires, where the 1.0 plan's 52%
       and 79% show that the margin depends on the router's setting.
     - low
     - The compact channel is judged at global route against the measured
       fill of 1.0 and 1.2 (59.5% to 60%) and the router's setting, under
       80% with no overflow.
     - *Compact cluster: layout*: worst fill 59.2% with 0.25 on M2 to M5 and
       0.10 on M6 and M7, no edge over capacity in either global route of the
       route stage
   * - C4
     - Macros are 81% of the placed area (14,607 of 17,936 um2), not 85%.
       The middle band is 181.17 - 168 - 2.16 = 11 um, about 7 um placeable
       inside the halos, 915 to 1,010 um2 against about 1,220 um2 in 1.0,
       while the plan keeps the DMA engine, store merge and load mux there.
     - low
     - Figures corrected. The three modules are sized against the band
       before the trials (1,522 um2 of cells against 944 um2), and the DMA
       engine is planned into the north band's free region under its pins.
     - *Compact partition: floorplan trials*, "Cell area by module" (``make
       module-areas-dpu_compact``)

The spare cells were reviewed once before their layout, by a reader who had
the requirements and the plan with its spare section, against the clock and
scan structure, the idle control, the compact partition's congestion and the
sign-off checks. Group size, cell counts and shares, placeable area and the
top's distances came out without a fault. The findings are rows S1 to S5.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The plan put each region's spare flops on one gated branch. A fix that
       delays the DMA-done flag with a spare flop on the pipeline branch hangs
       the DPU: every thread sleeps on a transfer, the pipeline gate closes
       and the flop sees no edge. The idle-power reason was wrong at the top,
       where the west strip's flops are on free-running clocks.
     - high
     - Each group holds one flop on the ungated clock and one on the branch
       that its site needs (``ring_clk`` and ``tck`` in some west-strip
       groups). The spare check holds every flop to a spare flop on its own
       branch within the bound.
     - ``make spare-check-dpu`` and ``spare-check-dpu_cluster`` on the final
       layouts (*Sign-off of release 1.4*); the metal-only trial's flop
       (*Spare partition: metal-only trial*)
   * - S2
     - The tightest gcell (123%) is about 11 um into the north band at the
       lower register file's pin edge, and 14.4% of the die above 100% lies
       mostly in the pair gaps. With groups only at the ends of an 84 um gap,
       a cell halfway up is about 40 um from a group.
     - medium
     - Sites from 1.3's final congestion map (no group on a tile above 95%,
       the least crowded site among the near-best, none at the register
       files' pin edge), groups inside the gaps, and the spare partition's
       global route compared with 1.3's.
     - *Spare partition: layout* (global route against 1.3's, M6 use);
       the spare check's distances
   * - S3
     - The south band's macros reach the core's edge, so there is no south
       strip, and one column of groups in the 33 um east region leaves cells
       31.5 um from a group.
     - low
     - Sites cover the coordinates of 1.3's placed cells, not strips; the
       east region takes as many columns as the cover needs.
     - the spare check's distances on the final layouts
   * - S4
     - A metal-only trial checked by the frozen table alone can pass with a
       short, an open or a hold miss, and never tries a flop.
     - medium
     - The trial uses one gate and one flop, one of them in a crowded gap,
       and runs sign-off on the copy with ``frozen`` keeping
       ``base_layers``, equivalence, DRC, LVS and timing; 1.4 waits on it.
     - *Spare partition: metal-only trial*
   * - S5
     - An unscanned spare flop becomes an untestable register once used, and
       a plain flop can never be put on a chain by metal.
     - low
     - Spare flops are the level's scan cell with D tied low, stitched into
       the chains of their branch within the 5% balance. The three on
       ``tck`` at the top join no chain, as the TAP's own registers join
       none, and have SI tied low; a change that uses one is tested by the
       TAP run.
     - the scan chain descriptions and the shift simulations on the final
       layouts, with the spare flops counted (*Sign-off of release 1.4*)

ECO 2 was reviewed once after its RTL mend and layout set-up and before its
sign-off run, by a reader who had the requirements and the plan with its
memory, ring, BIST and ECO 2 sections, against the working memory's progress
and bounds, the resets around a BIST run and a TAP capture, and power-up. The
fixed-neighbour bounds (random programs of 1 to 16 threads with host traffic),
sixteen marked threads, a 2 KB DMA under stores, ``ring_rst_n`` at every point
of a BIST start, stale fail bits with a new done, power-up without a run and
``trst_n`` with ``rst_n`` came out without a fault. The findings are rows E1
and E2; E3 is the DMA's own bound, which the change keeps.

A test of the first form of the mend at the cluster's ports then found the
host link stopped behind an odd number of threads' stores (row E4). The host's
mark and the urgent bit that mend it were reviewed in the same way, with the
interface's "Working memory" and "Host link" sections, the RTL change and a
cycle model written from the RTL: 1 to 16 threads with fixed neighbours, 40
seeds and four traffic mixes of 3,000 cycles each, kept the host within
``3 + 2u + d`` (with no slack left), a core access within two losses to the
host and four to the host and stores' writes, and a store within one refusal;
with changing neighbours the losses stayed within four plus the DMA losses
and the neighbour changes. Odd and even rounds, two marked stores a round
apart, a host request marked at one bank followed by one to another, a stop
while marked, ``rst_n``, the 2 KB DMA budget and eleven ready threads came out
without a fault. The findings are rows E5 to E7.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - T0 stores to bank 0 and T1 loads from it right behind; T2 and T3 issue
       one-word DMAs into bank 0 timed so that a word lands in T1's MA cycle
       at every round. T1, marked after one loss to T0's write, loses to the
       DMA at every attempt and stays marked, so T0's unmarked store was
       refused at every attempt: a starvation that the refusal made.
     - medium
     - A refused store is marked, and a marked store is never refused, so a
       store is refused at most once; T0 then wins and its write beats the
       DMA.
     - the pipeline model's check that a refused store is not refused again
       (*Working memory protocol models*); the model cannot time DMAs this
       way, so the case itself rests on the argument
   * - E2
     - The interface reset every register not listed and reset the BIST
       sequencer's status with ``rst_n``, while the plan and the TAP document
       keep the fail bits; a capture within three ``tck`` cycles of ``rst_n``
       also still reads busy after a run that ``rst_n`` stopped.
     - low
     - The fail bits are listed among the registers without reset and in the
       ``rst_n`` row, and the BIST document gives the synchronizers' lag.
     - the cluster bench's capture cut by ``rst_n`` and ``bist-sim``'s sweep
   * - E3
     - In E1's case T1 loses to the DMA at every attempt for as long as the
       DMA words keep coming, which the interface allows (once per DMA word
       on its bank).
     - low
     - None in ECO 2: a core access that lost to the DMA would have to win
       over it, which moves the 270-cycle budget of a 2 KB transfer; the
       interface's bound per DMA word stands and is listed as open.
     - listed in the README
   * - E4
     - Host writes fill the instruction memory with ``sw x0, 0(x0)``, 15 (or
       11) threads start on bank 0, and the host reads and writes bank 0
       words four at a time. Each marked store reads the bank, its write
       takes the next cycle, the unmarked store picked there loses to it and
       is marked, and the next marked store reads again, so every bank cycle
       is a write or a marked read. A marked core access ranked above the
       host, so the host link took 7 requests and answered none, and every
       other DPU's answers waited behind them until the threads stopped.
     - high
     - A host request that loses to a marked or urgent core access is marked
       at its bank and goes ahead of marked core accesses, and a core access
       that loses to a marked host request becomes urgent and goes ahead of
       the host. The host waits at most ``3 + 2u + d`` cycles.
     - ``cluster/refused`` (``host_store_odd`` at its end), failing on the
       first form with 16 and with 12 threads; the pipeline model's
       odd-round configuration (three threads at a reissue of 3), where the
       earlier rule fails the host's wait
   * - E5
     - Three threads on bank 0 with the host: a thread's unmarked load loses
       to a marked host request. The RTL makes it urgent, but the interface's
       text and table made only a marked access urgent, and had the host
       wait unmarked behind an urgent access; with a fourth thread the two
       readings pick different winners two cycles later, so a bench written
       from the table would fail on the RTL.
     - medium
     - The interface, plan and ECO 2 document state the RTL's rule: any core
       access that loses to a marked host request becomes urgent, and a host
       request that loses to an urgent access is marked.
     - both working memory models, which take any such access as urgent
   * - E6
     - Ten threads on bank 0: a thread's load loses to a marked host request
       and becomes urgent, then the host rewrites that instruction word to an
       ``addi``. The mark and urgent bit were cleared only by a won access,
       so they stayed, and the thread's next store, picked after a host write
       was presented, won over the marked host request: the host waited 9
       cycles where its bound was 7.
     - low
     - Any instruction that leaves MA without a replay clears the thread's
       mark and urgent bit.
     - ``dpu/dma_store`` (``replay_rewrite`` at its end: loads made urgent by
       marked host writes, their instruction rewritten to a jump, then stores
       and a host probe read that must wait at most 3 cycles), which fails on
       the earlier form with a probe read waiting 9 cycles
   * - E7
     - The plan's ECO 2 section put the mend in the partition's memory stage
       alone, but it also adds an urgent bit for each thread that travels
       from the pick to MA (about 30 flops with the host's marks).
     - low
     - The plan and the ECO 2 document name those flops.
     - this document
