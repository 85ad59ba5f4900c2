dpu: ECO 1 on the routed 1.0 partition
======================================

ECO 1 clears the four performance counters on a ring write to CYCLES
(*Swamphen-DPU ECO 1*). We made it as a stage on the partition's routed 1.0
database, with the patch logic synthesized on its own: 134 cells, a six-cell
decoder of the request registers and one AND2 in front of each of the 128
counter flops.

First tries
-----------

The first version marked every standing cell and net dont_touch before it
moved the counters' D pins, and the database refused to disconnect a pin of a
dont_touch cell. The marks now go on after the edits and come off before
routing, so that they bind only repair.

The partition's ``[frozen]`` table first named the 1.0 ``.odb`` as its start.
The sign-off command's OpenROAD can't read the layout tool's database::

    ERROR frozen       0 of 1 items passed, 78 s
            error run: openroad exited with 1: Error: incompatible database schema revision 0.139 > 0.129

It names the 1.0 DEF now. Fill cells are not counted by the placement item, so
the fill that gives way to the patch needs no exception (a first ``except``
for it failed as matching nothing).

Run
---

The stage on the 1.0 database rebuilt from commit ``26958f4`` (the same
stamps), at eight threads, took 1 min 39 s::

    eco1: 56731 fill cells taken out
    eco1: 134 patch cells, 6 patch nets
    eco1: patch cells moved at most 5.297 um from their starting points
    eco1: 117 fill cells give way to the patch
    eco1: 272 nets to route again
    6_final: setup WNS 107.9 ps TNS 0.0 ps (slow), hold WNS 18.5 ps TNS 0.0 ps (fast)

Repair on placement estimates found no slew, capacitance, setup or hold
violation, so it added and resized nothing. The detailed route ended with no
violation after its second pass, and the antenna check found none. The
sign-off command's ``frozen`` check on the result (with the DEF start)::

    PASS  frozen       6 of 7 items passed ... pass placement: 0 changes ... pass clock_tree: 0 changes
    figures: cells_added=134 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=275

A partial sign-off run (``--only logic,timing,layout,decks``) passed every check
that it ran but ``frozen``, which still had the ``.odb`` start; equiv and rtl
passed against the patched RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - After the stage
   * - Setup, partition, slow (the stage's extraction)
     - +110.0 ps
     - +107.9 ps
   * - Setup into the counters, slow (the stage's extraction)
     - +170.0 ps
     - +107.9 ps
   * - Hold, partition, fast
     - +18.6 ps
     - +18.5 ps
   * - Setup / hold, sign-off
     - +120.2 ps / +18.5 ps
     - +120.2 ps / +18.5 ps
   * - Placed cells (sign-off)
     - 23,938
     - 24,072
   * - Static drop, sign-off
     - 0.318%
     - 0.318%

The counters' worst path is now the stage's worst path: REPLAYS' adder into
``replay_count[31]``, where the new AND2 takes 43.6 ps. Sign-off's worst paths
lie elsewhere.

Not checked here: the bench runs of the clear, gate simulation, coverage and
mutants, which need the bench patch, and the top. Those are in *Sign-off of
release 1.1*.
