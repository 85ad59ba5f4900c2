dpu_cluster: supply of the central channel
==========================================

The first routed top left the router's global route over its derated capacity
in the central channel, in stripes under the grid's M7 straps::

    513 tracks over the router's derated capacity on 507 gcell edges, 0 edges short of tracks
    channel fill by tracks 63.1% at worst (x 105.2 um)

The top's grid ran a via stack from each M7 strap down to every M1 and M2 rail
that it crossed, 44 rails high in the channel and one strap of each net every
10.8 um. A stack takes the horizontal tracks of M2, M4 and M6 around each rail,
and pdngen puts a metal patch on M3 and M5 between its vias. Where a stripe
crossed a column's bit slices and control logic, the link's through wires and
the slices' own pins met in too few tracks. The worst place was column 0 at the
partitions' middle pins, where the column holds three stages of the BIST
command delay besides its order FIFO, next to the root gates.

The channel's cells need little current: the top's own cells draw about 2 mW
at full load, some 3 mA, about 70 uA in a rail over the die's width. The top's
static drop is set by the partitions' current, which reaches them through the
M7 straps and their M6 pins. So the stacks over the channel can be thinned
without touching the partitions' feed, as long as every rail keeps a feed every
few tens of microns (28 ohm/um of M1 and M2 rail).

Attempts
--------

Each attempt ran the top from its floorplan to its final database; the drop
comes from the sign-off command's ``power`` and ``ir`` checks on that layout
(each partition at its own run's 48.35 mW).

.. list-table::
   :header-rows: 1

   * - Stacks over the partitions' spans
     - Overflow at the last global route
     - Static drop VDD / VSS
     - Outcome
   * - On every strap and rail (first routed top)
     - 513 tracks, 507 edges
     - 1.599% / 1.500%
     - stripes under the straps
   * - None, vias only taken out
     - 99 tracks
     - not run
     - the patches left behind broke the grid check (1,000 shapes cut off)
   * - None, column cells padded by 5 sites
     - 62 tracks
     - not run
     - as above
   * - None, column 0 padded by 8 sites
     - 21 tracks
     - not run
     - as above
   * - None, patches taken out too
     - 1 track (column channel at x 219 um)
     - 11.56% / 50.41%
     - rails fed only over the column channels; a 10 um channel may hold a
       strap of one net only
   * - Every third strap, on every rail
     - 283 tracks
     - 0.966% / 1.003%, below every other run; not explained and not
       repeated
     - stripes at each column's middle pins
   * - Every third strap, none within 15 um of a partition's ``clk`` pin
     - 24 tracks
     - 1.749% / 1.500%
     - the drop rose at the clock buffers of column 1's middle pins
   * - Each strap feeds every third rail, staggered by one rail from strap to
       strap
     - 0
     - 1.599% / 1.500%
     - kept

The kept scheme feeds each rail from every third strap of its net, 32.4 um
apart, and each strap's stacks take a third of the tracks that a full stack
took, spread over the channel's height instead of stacked in one column.
Over the west strip, the column channels and the east margin every strap still
feeds every rail. The column logic stays padded by five sites, and column 0's
by eight.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Overflow at the last global route
     - 513 tracks on 507 edges
     - 0 (3 tracks on 3 edges before the repair's last reroute)
   * - Worst fill of the channel by tracks
     - 63.1%
     - 59.5% (x 115.2 um)
   * - Static drop VDD / VSS at full load
     - 1.599% / 1.500% against 1.6%
     - 1.599% / 1.500% against 1.8%, 11% under the bar
   * - Setup in func, the top's sign-off
     - +90.2 ps (seventh run)
     - +48.5 ps (eighth run, ``make signoff``)

The congestion picture is ``runs/dpu_cluster-congestion.png``: with no edge
over its capacity it shows only the outline.

Not checked
-----------

The attempts' drops were read by ``--only power,ir`` runs on each layout; the
whole run of the kept layout (the eighth, in ``make signoff``) gave the same
1.599% and 1.500%. The drop
of the rails between two feeds was estimated by hand above, and sign-off's
worst points stayed at the partitions' pins, so it was never the binding one.
