dpu_cluster: the host link leaves the west strip from registers
================================================================

Cause
-----

After the lean stages the channel's mouth, where the west strip meets column 0,
still ran over::

    cut 31.0: 723 crossings
    tightest area (29.6, 184.7) (31.9, 187.0) um at 111% of the detailed router's capacity

About 170 gates stood in the first 10 um of the channel. They were the west
stage's input FIFO read multiplexer, which synthesis had merged with column 0's
load multiplexer into one AO33 a bit::

    _11945_ AO33x2 @31.7: A1 column 0 load[8], A3 u_host_west.u_input.entries[282], B3 entries[..], Y -> column 0 request out_data[128]

Each such gate reads both FIFO entries and the read pointer of the west strip
and a load copy of column 0, so the link crossed the mouth as two wires a bit
plus the pointer, wherever the gate was placed. The two-entry FIFO's output is
a multiplexer, not a register, which is what let synthesis merge across the
stage boundary.

Fix
---

The west input stage is now a single-entry stage like the columns', so the link
to column 0 leaves from registers. ``host_req_ready`` is the stage's empty flag
gated by a registered accept, which is low in reset and while BIST holds the
link off, so it still falls within four cycles of ``rst_n`` and still does not
depend on ``host_req_valid``. The pin-side sort of each request is stored with
it as before. ``cluster_port_fifo`` is no longer used.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - Registers
     - WNS place (ps)
     - Hold (ps)
     - Overflow (tracks)
     - Channel worst, mean
     - WNS global route (ps)
   * - Before, gates grouped by sources
     - 9,704
     - 2,730
     - -13.2
     - +3.9
     - 906
     - 91.8%, 57.2%
     - +39.1
   * - West input stage registered
     - 9,055
     - 2,583
     - +45.5
     - +2.5
     - 1,244
     - 92.0%, 56.7%
     - +60.0

The mouth now routes with one track of overflow west of x = 40 um, and
placement meets timing. The total overflow rose, most of it in the middle of
columns 0 to 2, which the next record takes up::

    tightest area (305.5, 185.8) (307.8, 188.1) um at 103% of the detailed router's capacity

Not checked: as in the previous record.
