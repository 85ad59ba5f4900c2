Swamphen-DPU ECO 2
==================

ECO 2 mends three defects in the function that releases 1.1 to 1.4 share,
found after 1.4 was signed off. A thread picked right behind a run of stores to
its bank could be replayed at every attempt and never retire. A ``ring_rst_n``
during a BIST run let the ring master take an access inside the run. And an
``rst_n`` that met a TAP capture of BIST_STATUS after a failed run could make
it read as a pass. The result is release 1.5, under the sign-off names
``dpu_eco2`` and ``dpu_cluster_eco2``. Releases 1.0 to 1.4 stay as they are,
and ``make`` still rebuilds them.

Function
--------

Stores. A store reads its bank at MA and writes it in the next cycle, the MA
cycle of the thread picked after it, and the write wins over every requester.
With an even number of running threads each thread has a fixed predecessor,
so with every thread storing to one bank half of them lost to a write at every
attempt. Now a loss to a store's write marks the thread as a loss to the host
did, and while a marked load or store is in EX, a store at MA whose thread is
not marked and that goes to the same bank does not request the bank, is
replayed and is marked. A marked store is never refused, since two marked
stores a full round apart would then refuse each other at every attempt, so a
store is refused at most once.

Host. A marked core access wins over the host, so with an odd number of
threads storing to one bank every bank cycle could go to a write or a marked
store's read, and the host link, which answers in order across the DPUs,
would stop. A host request that loses to a marked core access is therefore
marked at its bank and goes ahead of marked core accesses until it is served,
and a marked access that then loses to it becomes urgent and goes ahead of the
host. A host request waits on its bank at most ``3 + 2u + d`` cycles (``u``
urgent accesses, ``d`` DMA words), and a core access loses to the host at most
twice and to the host and stores' writes together at most four times while
the threads picked next to it stay the same, plus one for every DMA word on
its bank. The rules and bounds are in *Swamphen-DPU interface*, "Working
memory".

Ring hold-off. The ring master takes the BIST hold-off through a two-flop
synchronizer that ``ring_rst_n`` resets. It reset to 0, so for two ``ring_clk``
edges after the release the master opened ``ring_req_ready`` whatever the
hold-off was, and a request then went round the ring during the run. The
synchronizer now resets to 1, the held-off value, so ``ring_req_ready`` stays
low from a start's hold-off to done through any ``ring_rst_n``, and after a
``ring_rst_n`` alone it rises two ``ring_clk`` edges later than before.

BIST status. ``rst_n`` cleared done and the 96 fail bits at the same edge,
while the TAP takes the fail bits only while its two-flop copy of done is high,
up to three ``tck`` cycles behind. A capture in that window read done with
every fail bit 0, a pass. The fail bits now have no reset, so such a capture
reads the run's whole status and later ones read all 0 (*Swamphen-DPU memory
BIST*, "Resets and BIST").

In the RTL: ``dpu_execute`` decodes the bank of a marked load or store from a
seven-bit add of the address, ``dpu_wmem`` gates an unmarked store's bank
request with it and reports a loss to a write, a refusal and a loss to a
marked host request, ``dpu_lsu`` marks on the first two and makes the thread
urgent on the third, ``dpu_wmem_pair`` keeps the host's mark of each bank,
``dpu_dispatch`` holds each thread's urgent bit and the pick stages carry it
to MA beside the mark,
``cluster_bist_seq`` moves the fail bits' register to a block without reset.

Sources
-------

The RTL, the bench and ECO 1's patches are not touched. The change is kept as
patches that make applies, after ECO 1's, to copies under ``build/eco2``:

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``eco/eco2_rtl.patch``
     - The three mends
   * - ``eco/eco2_bench.patch``
     - A test for each defect, and a fault hook in copies of the macro models
   * - ``eco/eco2_config.py``
     - Writes the ECO's design descriptions and sign-off configurations from
       1.4's
   * - ``eco/eco2.mk``
     - The patched copies and the configurations' make rules
   * - ``flow/dpu_eco2.mk``, ``flow/dpu_eco2/``
     - The partition's layout with 1.4's stages, its settings and spare
       sites, and the view stage with the layout tool's timing hook
       (``tools/``)
   * - ``flow/dpu_cluster_eco2.mk``, ``flow/dpu_cluster_eco2/``
     - The top's layout with 1.4's stages, the clock and route stages with
       the kit's delay cells free for hold repair
   * - ``scripts/eco2.mk``
     - The own scripts, spare and floorplan checks and hand-off on the ECO's
       layouts

Layout
------

1.4's spare groups are for a change of a few gates: their inputs are tied by
tie-low cells and each group holds two flops. The mend adds the refusal's bank
decode in the EX-to-MA path of the partition, the host's marks of the eight
banks and an urgent bit for each thread carried from the pick to MA (about 30
flops), and at the top it takes the reset off 96 flops and changes a
synchronizer's reset value, which a metal change cannot do without resetting
or tying nets high. Both levels were
therefore laid out again from synthesis by 1.4's own stages on the patched
RTL, with 1.4's outlines, pins, floorplan, grid and spare groups, and each
level's ``[frozen]`` table holds ports, pins, pin order and outline to 1.4's
final DEF. Because cells move between layouts, 13 partition groups were
added to 1.4's 61 (the plan's "ECO 2").

Two settings differ from 1.4's stages. The partition's timing views are
written with the layout tool's timing hook, which times two inputs of one gate
that carry one signal one by one, as the sign-off timer does. Synthesis leaves
such gates (an AO32 with A2 and A3 on one net), and without the hook the views
read some DRAM inputs up to 10 ps worse than flat timing does. The top's clock
and route stages may repair hold with the kit's RVT delay cells, which give
about twice a buffer's hold delay for their area at the fast corner, since the
top's tree leaves its spare flops and some west registers well after the rest.

Verification
------------

The bench patch keeps every run, and adds a store run at the end of the
partition's ``dma_store`` run (a bench has at most 12 runs), the cluster run
``bist_ring_reset`` and a capture cut by ``rst_n`` at the end of the cluster's
``bist`` run. Each fails on 1.4's RTL and passes on the mend (*ECO 2: the
three defects on 1.4's RTL and on the mend*). The cluster run
``host_store_odd``, also run at the end of ``refused``, starts 15 threads on
stores to one bank, polls that bank from the host and reads another DPU, and
checks every answer against the host's bound. ``bist-sim`` makes the same
``rst_n`` sweep on the final netlists. The working memory models carry the new
rule, with checks of the loss and refusal bounds, and fail with the rule off
(*Working memory protocol models*).

Results
-------

The figures come from ``make signoff-eco2`` in a clean clone of commit
``12f5f72`` (*Sign-off of release 1.5*); 1.4's are from its own ``make
signoff-spare`` (*Sign-off of release 1.4*). Both releases' sign-off figures
are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4
     - 1.5
   * - Partition setup and hold slack (sign-off)
     - +95.9 ps, +17.5 ps
     - +55.8 ps, +18.1 ps
   * - Top setup and hold slack in func (sign-off)
     - +95.6 ps, +14.1 ps
     - +69.5 ps, +17.1 ps
   * - Partition cells after synthesis, placed (spares)
     - 19,171; 25,364 (915)
     - 19,300; 26,762 (1,110)
   * - Top's cells after synthesis, placed
     - 8,902; 16,424
     - 8,874; 17,736
   * - Standard-cell area, partition and top
     - 3,482.3 um2, 2,199.2 um2
     - 3,606.1 um2, 2,267.1 um2
   * - Hold buffers, partition and top, share of the cell area
     - 2.79%, 6.14%
     - 4.61%, 8.22%
   * - Power at the workload, partition and cluster
     - 48.63 mW, 391.60 mW
     - 48.91 mW, 393.80 mW
   * - Static drop at the workload, partition and top
     - 0.205%, 1.310%
     - 0.191%, 1.258%
   * - Partition coverage, lines and branches
     - 99.71%, 98.24%
     - 99.72%, 98.29%
   * - Replays per mille of issued instructions, workload run
     - 60
     - 71
   * - IPC of eleven ready threads, 2 KB DMA
     - 1.000, 267 cycles
     - 1.000, 267 cycles

The partition's worst setup path at sign-off runs from the ``rst_n`` port
into the DMA's descriptor registers (+55.8 ps). The top's tree leaves its spare flops and some west
registers late after routing, and hold repair on the scan hops into them takes
the top's hold cells to 8.22% of its cell area, with the kit's delay cells
(*ECO 2: both levels laid out again*).
