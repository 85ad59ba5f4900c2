Runs
====

Each row is a run that decided something; its record, named in the last
column, gives the cause, the fix and the report lines. Setup WNS and TNS are at
the slow corner in ``func`` with 5% OCV and the clock uncertainty; hold is at
the fast corner. Before the clock tree the clocks are ideal. Overflow is the
global router's count of tracks over its derated capacity; DRC counts the
sign-off command's markers. Area is the standard cells' area unless noted.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - dpu
     - THREADS 12, 14, 16
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 16,760 / 16,853 / 16,946 with macros
     - DPU cell count against the thread count
   * - dpu
     - first placement
     - placement
     - +98.5
     - 0
     - +15.9
     - 0
     - -
     - 2,636 (synthesis)
     - DPU: first synthesis and placement
   * - dpu
     - cluster pin plan
     - placement
     - +87.6
     - 0
     - +14.3
     - 0
     - -
     - -
     - DPU: the cluster's pin plan on the south edge
   * - dpu
     - scan port budgets
     - placement
     - +112.1
     - 0
     - +14.6
     - 0
     - -
     - -
     - DPU: scan port budgets that add up
   * - dpu
     - clock trees
     - clock tree
     - +55.4
     - 0
     - +20.0
     - -
     - -
     - -
     - DPU: clock trees at the clock entry
   * - dpu
     - sign-off run 1
     - sign-off
     - +84.8
     - 0
     - +6.8
     - 0
     - 0
     - 3,342
     - DPU: sign-off runs; DPU: routing, fill and hold after extraction
   * - dpu
     - sign-off run 4, recorded
     - sign-off, PASS
     - +64.3
     - 0
     - +15.0
     - 0
     - 0
     - 3,328
     - DPU: sign-off runs
   * - dpu
     - sign-off run 6, recorded, frozen RTL
     - sign-off, PASS
     - +64.3
     - 0
     - +15.0
     - 0
     - 0
     - 3,328
     - DPU: sign-off runs
   * - dpu_cluster
     - first placement
     - global route
     - -134
     - -3,136
     - +3
     - 18,471
     - -
     - 264,379 with partitions
     - dpu_cluster: placement among the eight partitions; central channel at
       global route
   * - dpu_cluster
     - handed-over RTL, same views
     - global route
     - -122.5
     - -1,075
     - +2.8
     - 2,728
     - -
     - -
     - dpu_cluster: lean column stages, bit slices and a reset register per
       column
   * - dpu_cluster
     - lean stages, bit slices, column resets
     - global route
     - +160.5
     - 0
     - +10.6
     - 17
     - -
     - -
     - the same record and the records after it
   * - dpu_cluster
     - first routed top
     - final
     - +113.3
     - 0
     - +18.7
     - 869
     - -
     - 2,200
     - dpu_cluster: scan, clock trees and routing on the final partition views
   * - dpu_cluster
     - whole sign-off, runs 1 to 6
     - sign-off, stopped
     - -
     - -
     - -
     - -
     - not reached
     - -
     - dpu_cluster: sign-off
   * - dpu_cluster
     - segments at the chain end, hop bound 1,250 ps
     - placement
     - -11.9
     - -11.9
     - +19.8
     - -
     - -
     - -
     - dpu_cluster: top segments at the chain end
   * - dpu_cluster
     - top M7 straps every 5.4 um
     - global route
     - -
     - -
     - -
     - 1,852
     - -
     - -
     - the same record
   * - dpu_cluster
     - placement without annealing
     - global route
     - -
     - -
     - -
     - 1,104
     - -
     - -
     - the same record
   * - dpu_cluster
     - segments at the chain end
     - final
     - +90.8
     - 0
     - +17.8
     - 513
     - -
     - 2,095
     - the same record
   * - dpu_cluster
     - whole sign-off, run 7, recorded
     - sign-off, OPEN (mutants)
     - +90.2
     - 0
     - +16.8
     - 513
     - 0
     - 2,095
     - dpu_cluster: sign-off
   * - dpu_cluster
     - flat timing of both levels
     - final
     - +103
     - 0
     - -15 (shift, fast)
     - -
     - -
     - -
     - dpu_cluster: flat timing
   * - dpu
     - shift budget 40 ps, scan_in min 0 (trial)
     - sign-off, FAIL (hold)
     - +120.2
     - 0
     - -5.8 (shift, fast)
     - 0
     - -
     - -
     - dpu_cluster: shift clocks at the partitions' pins
   * - dpu
     - sign-off run 7, make signoff, recorded
     - sign-off, PASS
     - +120.2
     - 0
     - +18.5
     - 0
     - 0
     - 3,329
     - DPU: sign-off runs
   * - dpu_cluster
     - ring master case form, mutants only
     - sign-off, mutants PASS
     - -
     - -
     - -
     - -
     - -
     - -
     - dpu_cluster: the ring master's byte select and the top's mutants check
   * - dpu_cluster
     - shift muxes, stacks out beside the partitions
     - final
     - +147.0
     - 0
     - +14.4
     - 99
     - -
     - -
     - dpu_cluster: shift clocks at the partitions' pins; dpu_cluster: supply of the central channel
   * - dpu_cluster
     - column padding 5
     - final
     - +54.5
     - 0
     - +15.2
     - 62
     - -
     - -
     - dpu_cluster: supply of the central channel
   * - dpu_cluster
     - column 0 padding 8, grid check FAIL
     - final
     - +113.0
     - 0
     - +18.0
     - 21
     - -
     - -
     - the same record
   * - dpu_cluster
     - patches out too, IR 11.6% / 50.4%
     - final
     - +99.3
     - 0
     - +18.0
     - 1
     - -
     - -
     - the same record
   * - dpu_cluster
     - every third strap
     - final
     - +91.9
     - 0
     - +17.3
     - 283
     - -
     - -
     - the same record
   * - dpu_cluster
     - every third strap, none at the clk pins, IR 1.75%
     - final
     - +61.0
     - 0
     - +18.9
     - 24
     - -
     - -
     - the same record
   * - dpu_cluster
     - staggered stacks
     - final
     - +43.6
     - 0
     - +17.0
     - 0
     - -
     - -
     - the same record
   * - dpu_cluster
     - whole sign-off, run 8, make signoff, recorded
     - sign-off, PASS
     - +48.5
     - 0
     - +16.6
     - 0
     - 0
     - 2,117
     - dpu_cluster: sign-off; Sign-off of both levels and release 1.0
   * - dpu_cluster
     - flat timing of both levels, make signoff
     - final
     - +30
     - 0
     - +17
     - -
     - -
     - -
     - dpu_cluster: flat timing
   * - dpu
     - release run, signoff --release
     - sign-off, PASS
     - +120.2
     - 0
     - +18.5
     - 0
     - 0
     - 3,329
     - Sign-off of both levels and release 1.0
   * - dpu_cluster
     - release run, signoff --release
     - sign-off, PASS
     - +48.5
     - 0
     - +16.6
     - 0
     - 0
     - 2,117
     - Sign-off of both levels and release 1.0
   * - dpu
     - ECO 1 stage on the 1.0 database (working build)
     - ECO, routed
     - +107.9
     - 0
     - +18.5
     - -
     - 0
     - 3,341
     - dpu: ECO 1 on the routed 1.0 partition
   * - dpu_cluster
     - flat timing, host inputs against the top's run
     - trial sessions
     - +29.7 / +48.5
     - -
     - -
     - -
     - -
     - -
     - dpu_cluster: flat setup on the host input ports
   * - dpu_eco1
     - make signoff, clean clone of 5b8055e
     - sign-off, PASS
     - +120.2
     - 0
     - +18.5
     - 0
     - 0
     - 3,341
     - Sign-off of release 1.1
   * - dpu_cluster_eco1
     - make signoff, clean clone of 5b8055e
     - sign-off, PASS
     - +48.5
     - 0
     - +16.6
     - 0
     - 0
     - 2,117
     - Sign-off of release 1.1
   * - dpu_eco1
     - release run, signoff --release, fresh clone of 01b3a3c
     - sign-off, PASS
     - +120.2
     - 0
     - +18.5
     - 0
     - 0
     - 3,341
     - Sign-off of release 1.1
   * - dpu_cluster_eco1
     - release run, signoff --release, fresh clone of 01b3a3c
     - sign-off, PASS
     - +48.5
     - 0
     - +16.6
     - 0
     - 0
     - 2,117
     - Sign-off of release 1.1
   * - dpu_eco1, dpu_cluster_eco1
     - 1.1 layouts timed at 1.111 ns (study)
     - sign-off layouts
     - -90.5 (top host input), -18.8 (partition)
     - -
     - +16.6
     - -
     - -
     - -
     - 900 MHz grade: timing of the 1.1 layouts at 1.111 ns
   * - dpu_900
     - A: provisional budgets
     - final
     - +63.4
     - 0
     - +18.1
     - -
     - -
     - -
     - dpu_900: the partition laid out again at 1.111 ns
   * - dpu_900
     - B: budgets from the study
     - sign-off, FAIL (bench rows not yet listed, record); drop 0.387% over the IR sum's margin
     - +74.8
     - 0
     - +10.4
     - 0
     - 0
     - 3,365
     - dpu_900: the partition laid out again at 1.111 ns
   * - dpu_900
     - C: M5 straps every 2.7 um
     - sign-off, open rows and record only
     - +62.7
     - 0
     - +17.3
     - 0
     - 0
     - -
     - dpu_900: the partition laid out again at 1.111 ns
   * - dpu_cluster_900
     - A: 1.0 grid
     - final
     - +52.8
     - 0
     - +19.0
     - 5 tracks
     - -
     - -
     - dpu_cluster_900: the top laid out again at 1.111 ns
   * - dpu_cluster_900
     - B: M7 straps every 5.4 um
     - final; sign-off FAIL on frozen pins
     - +35.4
     - 0
     - +18.2
     - 12 tracks
     - -
     - -
     - dpu_cluster_900: the top laid out again at 1.111 ns
   * - dpu_900
     - make signoff, clean clone of 8d324a7
     - sign-off, OPEN (tb/pending)
     - +58.2
     - 0
     - +16.7
     - 0
     - 0
     - 3,382
     - Sign-off of release 1.2
   * - dpu_cluster_900
     - make signoff, clean clone of 8d324a7
     - sign-off, OPEN (levels)
     - +54.2
     - 0
     - +16.3
     - 23 tracks at global route
     - 0
     - 2,212
     - Sign-off of release 1.2
   * - dpu_900
     - the grade's bench patch, before and after its review
     - bench, coverage, mutants, gatesim
     - -
     - -
     - -
     - -
     - -
     - -
     - dpu_900: the counter-clear runs at the grade's clock ratio
   * - dpu_900
     - make signoff-900, clean clone of dff077e
     - sign-off, PASS
     - +58.2
     - 0
     - +16.7
     - 0
     - 0
     - 3,382
     - Sign-off of release 1.2
   * - dpu_cluster_900
     - make signoff-900, clean clone of dff077e
     - sign-off, PASS
     - +54.2
     - 0
     - +16.3
     - 23 tracks at global route
     - 0
     - 2,212
     - Sign-off of release 1.2
   * - dpu_cluster_900
     - DRAM ports read in flat timing and with the views (no layout)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - dpu_900: DRAM ports, flat timing against the partition's views
   * - dpu_900, dpu_cluster_900
     - signoff run --release, fresh clone of c419470
     - release sign-off, PASS at both levels
     - +58.2 / +54.2
     - 0
     - +16.7 / +16.3
     - -
     - 0
     - 3,382 / 2,212
     - Sign-off of release 1.2
   * - dpu_compact
     - floorplan trials t1 to t11 (arrangement, DRAM pins, M6 adjustment)
     - global route
     - -250.2 to +35.0
     - -
     - -
     - 3 to 2,055 tracks
     - -
     - 2,661 at synthesis
     - Compact partition: floorplan trials
   * - dpu_compact
     - first layout: four and four, pair gap 10.0 um, DRAM pins east, M6 at 0.10
     - final
     - +62.9
     - 0
     - +18.6
     - 27 tracks over the adjusted capacity, all with free tracks
     - 0 (router)
     - 3,374
     - Compact partition: floorplan trials
   * - dpu_cluster_compact
     - runs 1 to 6 of the route stage's global routes (settings, padding, adjustment, stacks, junctions)
     - final (runs 1, 3 and 6), route (runs 2, 4 and 5)
     - +93.8 to +100.9 (runs 1, 3, 6)
     - 0
     - +13.5 to +18.3 (runs 1, 3, 6)
     - 12, 17, 4, 3, 4, 0 tracks at the first route
     - 0 (router)
     - -
     - Compact cluster: layout
   * - dpu_compact, dpu_cluster_compact
     - make signoff-compact, clean clone of d12cc7b
     - sign-off, PASS at both levels
     - +70.1 / +95.2
     - 0
     - +18.3 / +17.7
     - none at the top's global routes
     - 0
     - 3,374 / 2,101
     - Sign-off of release 1.3
   * - dpu_cluster_compact
     - make compact-flat-ports on that run's layouts (run 1)
     - own script, FAIL: 18.81 ps on the DRAM read-data inputs
     - -
     - -
     - -
     - -
     - -
     - -
     - Compact cluster: flat timing against the top's run, port by port
   * - dpu_compact, dpu_cluster_compact
     - DRAM input buffers held at their pins; both levels laid out again, working build
     - final, and sign-off's parasitics and slack checks
     - +64.0 / +127.7
     - 0
     - +16.9 / +17.6
     - none at the top's global routes
     - 0 (router)
     - 3,391 / 2,116
     - Compact cluster: flat timing against the top's run, port by port
   * - dpu_compact, dpu_cluster_compact
     - make signoff-compact, clean clone of 44ddb2d
     - sign-off, PASS at both levels; every own script passed
     - +64.0 / +127.7
     - 0
     - +16.9 / +17.6
     - none at the top's global routes
     - 0
     - 3,391 / 2,116
     - Sign-off of release 1.3
   * - dpu_cluster_compact
     - make compact-flat-ports on that run's layouts (run 2)
     - own script, PASS: 1.35 ps at worst
     - -
     - -
     - -
     - -
     - -
     - -
     - Compact cluster: flat timing against the top's run, port by port
   * - dpu_compact, dpu_cluster_compact
     - signoff run --release, fresh clone of b56f0ef
     - release sign-off, PASS at both levels
     - +64.0 / +127.7
     - 0
     - +16.9 / +17.6
     - -
     - 0
     - 3,391 / 2,116
     - Sign-off of release 1.3
   * - dpu_spare
     - spare groups from 1.3's final layout (48), working build
     - final, and one whole sign-off run
     - +56.1 (flow)
     - 0
     - +16.6 (flow)
     - 38 edges one track over (free tracks)
     - 0
     - -
     - Spare partition: layout
   * - dpu_spare
     - sites again with two spare placements (61 groups), working build
     - final; spare check within 22.4 um
     - +88.6 (flow), +95.9 (sign-off)
     - 0
     - +18.4 (flow), +17.5 (sign-off)
     - 30 edges one track over (free tracks)
     - 0 (router)
     - 3,482
     - Spare partition: layout
   * - dpu_cluster_spare
     - spare flops on tck off the chains, working build
     - final; spare check within 47.2 um
     - +89.3 (flow), +95.6 (sign-off)
     - 0
     - +16.9 (flow), +14.1 (sign-off)
     - none at the route stage's global routes
     - 0 (router)
     - -
     - Spare cluster: layout
   * - dpu_spare
     - metal-only trial on a copy (make spare-trial signoff-spare_trial)
     - 11 sign-off checks, every one PASS
     - +95.9
     - 0
     - +17.5
     - -
     - 0
     - 3,482
     - Spare partition: metal-only trial
   * - dpu_spare
     - make signoff-spare, clean clone of ff30635
     - sign-off, FAIL on crossings (28 passed); stopped
     - +95.9
     - 0
     - +17.5
     - -
     - 0
     - 3,482
     - Sign-off of release 1.4
   * - dpu_spare
     - make signoff-spare, clean clone of 8558d42
     - stopped after the partitions' flows (the own scan shift check had failed on the working top)
     - -
     - -
     - -
     - -
     - -
     - -
     - Sign-off of release 1.4
   * - dpu_spare, dpu_cluster_spare
     - make signoff-spare, clean clone of 5f83bfb
     - sign-off, PASS at both levels; every own script passed
     - +95.9 / +95.6
     - 0
     - +17.5 / +14.1
     - none at the top's global routes
     - 0
     - 3,482 / 2,199
     - Sign-off of release 1.4
   * - dpu_cluster_spare
     - capture-mode setup traced, flat against the top's run (1.3 and 1.4)
     - read, three sessions a release
     - +50.6 flat / +95.6 top
     - -
     - -
     - -
     - -
     - -
     - Spare cluster: capture-mode setup, flat against the top's run
   * - dpu_spare, dpu_cluster_spare
     - signoff run --release, fresh clone of ac0d32d, its flows rebuilt
     - release sign-off, PASS at both levels
     - +95.9 / +95.6
     - 0
     - +17.5 / +14.1
     - -
     - 0
     - 3,482 / 2,199
     - Sign-off of release 1.4
   * - dpu_eco2
     - the mend's first form with 1.4's 61 sites, working build
     - placement (spare check: pipeline branch 25.7 um)
     - +86.3 (flow)
     - 0
     - +15.7
     - -
     - -
     - -
     - ECO 2: both levels laid out again
   * - dpu_eco2, dpu_cluster_eco2
     - the mend's first form with 66 sites, working build
     - final at both levels; early runs, floorplan and spare checks, bist-sim passed
     - +15.3 / +72.6 (flow)
     - 0
     - +17.7 / +19.7
     - 69 edges one track over in the partition, none at the top
     - 0 (router)
     - -
     - ECO 2: both levels laid out again
   * - dpu_eco2
     - make signoff-eco2, clean clone of 2e662aa (refused store marked), 66 sites
     - stopped after placement (spare check: DMA branch 30.5 um, working memory 29.4 um)
     - +96.9 (flow)
     - 0
     - +11.0
     - -
     - -
     - -
     - ECO 2: both levels laid out again
   * - dpu_eco2, dpu_cluster_eco2
     - make signoff-eco2, clean clone of 2ef04bf, 71 sites
     - sign-off, PASS at both levels; every own script passed but the top's hold buffers (12.01%) and the flat port comparison (10.62 ps)
     - +78.6 / +71.3
     - 0
     - +17.4 / +13.7
     - 6 edges over in the partition (free tracks); two gcells outside the top's central channel
     - 0
     - 3,492 / 2,354
     - Sign-off of release 1.5
   * - dpu_eco2
     - the host's mark and urgent bit with 71 sites, working build
     - placement (spare check: register file branch 53.2 um)
     - +101.0 (flow)
     - 0
     - +9.0
     - -
     - -
     - -
     - ECO 2: both levels laid out again
   * - dpu_cluster_eco2
     - first layout's route stage again with the delay cells free, working build
     - route stage's repair: 2,611 hold cells in 188.5 um2 (3,339 in 282.6 before)
     - -
     - -
     - +20.0 (global route)
     - -
     - -
     - -
     - ECO 2: both levels laid out again
   * - dpu_eco2, dpu_cluster_eco2
     - the final RTL with 74 sites, the views' timing hook and the top's delay cells, working build
     - final at both levels; timing groups of sign-off, spare checks, hold buffers (8.22%) and flat ports (1.47 ps) passed
     - +55.9 / +68.2 (flow)
     - 0
     - +17.8 / +18.3
     - 32 edges over in the partition (free tracks), none at the top
     - 0 (router)
     - 3,606 / 2,267
     - ECO 2: both levels laid out again
   * - dpu_eco2, dpu_cluster_eco2
     - make signoff-eco2, clean clone of 12f5f72
     - sign-off, PASS at both levels; every own script passed
     - +55.8 / +69.5
     - 0
     - +18.1 / +17.1
     - 32 edges over in the partition (free tracks); none at the top
     - 0
     - 3,606 / 2,267
     - Sign-off of release 1.5
   * - dpu_eco2, dpu_cluster_eco2
     - signoff run --release, fresh clone of 3695cea with a copy of the 12f5f72 run's build
     - release sign-off, PASS at both levels; hand-off built, its views check failed at the fast corner (2.8 ps)
     - +55.8 / +69.5
     - 0
     - +18.1 / +17.1
     - -
     - 0
     - 3,606 / 2,267
     - Sign-off of release 1.5
