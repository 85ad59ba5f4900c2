Spare cluster: layout
=====================

The spare top is the compact top built again from synthesis among eight
copies of the spare partition, with 48 spare groups of its own inserted after
global placement (``flow/dpu_cluster_spare/place.tcl``). Every other stage is
the compact top's own script, run with the spare build and the spare
partition's views in its environment. The sites came from 1.3's final top
layout in one round: the top's cells stand in the west strip, the channels
and the die margins, and they kept their places closely enough that the
placement passed the spare check at once (every kind within 46.0 to 47.2 um
and every branch within 42.5 um of the 50 um bound, on the final layout).

Placement
---------

The first two placements stopped at the insertion:

.. code-block:: text

    Error: place.tcl, 62 spare: no room for group g09 at its site
    Error: place.tcl, 62 spare: no room for group g13 near its site

g09 stood in a column channel where the rows end short of the partitions,
and g13 in the south margin at (598.3, 1.1) um, where the margin's five rows
are full of the partitions' chain hop buffers, which the floorplan fixes.
The site choice now takes only places whose four rows exist
(``flow/spare/dump.tcl`` writes the rows), and the insertion puts each group
at the nearest place within 10 um across and 12 rows where all four rows are
free of fixed cells. Neither change moved a partition site.

Spare flops on tck
------------------

Three groups in the west strip carry their local flop on ``tck``, for the
TAP's 122 flops. The first clock stage read shift setup at -2,894.9 ps:

.. code-block:: text

    clock shift_slow    setup WNS -2894.9 TNS   -2894.9  hold WNS    49.5 TNS       0.0

The stitching had put the three ``tck`` flops at the end of a segment, after
a lockup latch on a column's branch. No flop of the TAP is on a chain in 1.3,
because ``tck`` keeps its own 40 ns period in shift, where the chains run at
10 ns. The ``tck`` spare flops now go in after the segments are stitched,
with SI tied low as well as D, on no chain, as the TAP's registers are
(``spare_insert_unscanned`` in ``flow/spare/spare.tcl``). The next clock
stage read 0.0 ps in shift, as 1.3 did (its start latches borrow).

Route and timing
----------------

.. list-table:: Against 1.3's top (working builds)
   :header-rows: 1

   * - Figure
     - 1.3
     - 1.4
   * - Gcell edges over capacity at the end of the route stage's global routes
     - none
     - none
   * - Central channel fill, worst
     - 60.8%
     - 60.9%
   * - Detailed route violations
     - 0
     - 0
   * - Final stage setup / hold (func)
     - +126.3 / +17.6 ps
     - +89.3 / +16.9 ps
   * - Sign-off setup (func, parasitics and slack checks)
     - +127.7 ps
     - +95.6 ps

The worst setup path is the same in both, a host input (``host_req_dpu``) into
the west input stage (``u_host_west.u_input.out_data[153]``). In 1.4 the
input runs through six hold buffers (174 ps) before its port buffer, where
1.3's had three (68 ps): the top's hold repair padded the input for the input
stage's fast-corner hold, and the stage's cells stand a little differently
among the west strip's spare groups. The path keeps +95.6 ps, and the host
link's budget is met. This path has moved by tens of picoseconds with small
upstream changes in every release since 1.0.

Not checked
-----------

The top's site choice ran once, on one seed. Whether a different hold
buffering of the host inputs would recover the 32 ps was not tried.
