DPU: the cluster's pin plan on the south edge
=============================================

The first placements let the placer choose where each south edge pin goes,
within the edge and clear of the instruction memories. The cluster's own
placement showed that this packs the 128 response pins into 22 um and spreads
the request pins elsewhere, so that the column stages of the central channel
cannot sit under their pins (*dpu_cluster: central channel at global route*).
The cluster therefore keeps a south edge plan for the partition
(``flow/dpu_cluster/partition_pins.tcl``): request and response bit i side by
side, the bits west to east over the whole edge, handshakes, BIST, clock and
resets in the middle, and the ring, scan and status inputs at the west end and
outputs at the east end.

The partition's floorplan and placement now source that plan and fix the pins
that it places; the placer only places the DRAM pins on the north edge. The
plan also puts pins under the instruction memory pair, whose wires leave on M5
and M6.

.. list-table::
   :header-rows: 1

   * - South edge pins
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Die above 100% (global route)
     - Track use
     - Wire (mm)
   * - Chosen by the placer
     - +98.5
     - +15.9
     - 10.0%
     - 20.9%
     - 556
   * - Cluster plan
     - +87.6
     - +14.3
     - 11.6%
     - 20.0%
     - 535

Both figures come from ``make place-dpu`` and a global route of the placed
database on M2 to M6; both routes ended without overflow.

.. code-block:: text

    3_place: setup WNS 87.6 ps TNS 0.0 ps (slow), hold WNS 14.3 ps TNS 0.0 ps (fast)
    tightest area (73.0, 67.3) (75.2, 69.5) um at 121% of the detailed router's capacity, 11.6% of the die above 100%

The worst path is now a host port path, from ``host_rsp_ready`` (500 ps
outside) through the response buffer's occupancy sum in the host interface
(``rsp_pop``, ``rsp_count_next`` and ``room``, an AND and two full adders)
into ``u_host_if.wm_req``, 595 ps inside the partition. The plan costs
11 ps of setup and gives 4% less wire, and it is what the top's central
channel needs, so the partition keeps it. ``make check-floorplan-dpu`` passed
with it, the end pins lying within 16 um of the corners.

On this placement the clock stage (``make clock-dpu``) gives +74.0 ps of setup
and +6.0 ps of hold with 107 hold buffers; the clk tree is 247 to 270 ps deep
and the ring_clk tree 104 ps. ``signoff run --early`` on the placed DEF passed
as on the first placement (with ``[[timing.port]]`` entries in a copy of the
configuration: SIGNOFF PARTIAL, 5 of 5 groups).

Not checked
-----------

Detailed routing of the pins under the instruction memories, and the top's
channel with the partition's own layout in place of its provisional abstract.
