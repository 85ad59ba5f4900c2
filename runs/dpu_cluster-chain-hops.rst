dpu_cluster: chain hops in the die margins
==========================================

Cause
-----

The south row is mirrored about the x axis, so its ring and scan chains run
west (7, 6, 5, 4, then the ring master and the scan outputs), while the
partition keeps its chain inputs at the west end of its channel edge and its
outputs at the east end. Each south hop therefore ran from the east end of one
partition to the west end of the next one west, almost two partitions long,
and two hops overlapped at every cut of columns 0 to 2. With 16 scan wires, 8
ring data wires, valid and last, that was 52 of the 350 to 440 nets at each cut
(see the table in *dpu_cluster: the middle of each column and the grid's rail
taps*). The north row's hops only cross the gap between two partitions.

Fix
---

Each of these 104 wires is now held by two buffers in a die margin, one below
its source pin and one below its load (``flow/dpu_cluster/floorplan.tcl``,
section chain hops of the south row). The wire crosses the partitions on M7,
which the top owns, and runs west in the margin rows under the DRAM edges. The
status chain stays in the channel, since it shifts at the full clock rate. The
two buffers are kept from repair, which may add buffers along the wire.

The first runs put every hop in the south margin. Held as they were, without
repair, the wires broke the slew limit by up to 820 ps. Once repair could
buffer them, the south margin overflowed under partition 4, where the 5 to 4
and 4 to west hops overlap below its 68 DRAM pins in 15 um::

    tightest area (100.3, 0.0) (102.6, 2.3) um at 103% of the detailed router's capacity

The hops from partitions 7 and 5 now take the south margin and those from 6 and
4 the north one, so that no two hops share a margin anywhere. The 4 to west hop
then comes down the west strip to the ring master and the scan output pins.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - WNS place (ps)
     - Hold (ps)
     - Slew faults
     - Overflow (tracks)
     - Worst, mean (nets)
     - WNS global route (ps)
   * - Hops in the channel (padded column logic)
     - +39.9
     - +4.7
     - 1
     - 451
     - 66.4%, 49.1%
     - +36.9
   * - All hops in the south margin, wires held
     - -50.5
     - +5.3
     - 317
     - 40
     - 57.4%, 43.9%
     - +90.6
   * - Same, with the west stage beside its pins and the bypass cut
     - +93.6
     - -1.1
     - 317
     - 25
     - 57.3%, 43.6%
     - +112.0
   * - Same, wires repaired
     - +66.6
     - -1.1
     - 2
     - 85
     - 56.1%, 43.4%
     - +128.4
   * - Hops alternate between the margins
     - -28.2
     - -1.4
     - 1
     - 16
     - 55.5%, 43.8%
     - +98.8

The west stage's placement and the cut of the ``rst_n`` bypass path in func
mode belong to the next record. The -50.5 ps was that bypass path before the
cut, and the -28.2 ps a column 3 reset path that the next record mends. Hold is at the fast corner with ideal clocks,
before any hold repair. The ring hops have about 7.8 ns of slack on their
10 ns clock. Scan hops are timed in shift mode only, which these runs did not
time.

Not checked: shift mode timing of the scan hops, detailed routing, and the
margins' routes at the DRAM pins beyond global route.
