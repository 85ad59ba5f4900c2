Swamphen-DPU compact outline
============================

The compact outline is release 1.1's design on smaller outlines: the same RTL
(with ECO 1's patch), the same clocks at 800 MHz, the same ports and pin order,
and every target of 1.0, with the partition and the cluster each 15% or more
under 1.0's area. It is to be release 1.3, under the sign-off names
``dpu_compact`` and ``dpu_cluster_compact``; the modules keep their names. The
plan gives the derivation (*Swamphen-DPU plan*, "The compact outline"), and
the integration notes what changes for the chip (*Swamphen-DPU integration
notes*, "The compact outline").

Area
----

.. list-table:: Area against release 1.1
   :header-rows: 1

   * - Item
     - 1.3, compact
     - 1.1
   * - Partition die
     - 136.836 x 181.170 um, 24,791 um2
     - 180.954 x 181.170 um, 32,783 um2
   * - Partition standard cells, placed
     - 3,374 um2 (24,582 cells)
     - 3,341 um2
   * - Partition utilization, synthesized cells and macros
     - 71.6% of the core
     - 54%
   * - Cluster die
     - 608.472 x 380.160 um, 231,317 um2
     - 786.078 x 380.160 um, 298,835 um2
   * - Top's own standard cells
     - 2,101 um2 (15,332 cells)
     - 2,117 um2
   * - Supply bumps
     - 84 VDD and 84 VSS
     - 112 VDD and 105 VSS

The partition is 24.4% and the cluster 22.6% under 1.0. The partition's
macros (14,607 um2) are unchanged, so the saving is the empty area of 1.0's
south band: four bank pairs now stand in each band.

Power
-----

The design draws what 1.1 draws. The power figures come from each level's
sign-off run on its bench's workload (typical corner, func), with the SRAM
macros counted as their typical views state, so they are estimates. The drops
are at the workload run, against the compact bars of 0.4% in the partition and
2.0% at the top, and 1.1's bars of 0.6% and 1.8%.

.. list-table:: Power and static drop against release 1.1
   :header-rows: 1

   * - Figure
     - 1.3, compact
     - 1.1
   * - Partition power, full load
     - 48.46 mW
     - 48.36 mW
   * - Cluster power, full load
     - 389.77 mW
     - 389.02 mW
   * - Static drop in the partition, VDD / VSS
     - 0.22% / 0.24%
     - 0.318% / 0.261%
   * - Static drop at the top, VDD / VSS
     - 1.25% / 0.97%
     - 1.599% / 1.500%
   * - Idle power, standard cells, against full load
     - 4.65% (1.798 mW against 38.642 mW)
     - 4.67%

The top's drop fell although the cluster has a quarter fewer bumps. Its grid
is the grade's, with M7 straps every 5.4 um instead of 10.8 um, which land
twice as often on the partitions' M6 pins, and the partition's has the
grade's M5 straps every 2.7 um. The compact layouts were not run on 1.0's
grids, so the share of each change is not measured.

Timing
------

Timing is at the slow corner for setup and the fast corner for hold, with 5%
OCV, from each level's sign-off run.

.. list-table:: Worst slack against release 1.1
   :header-rows: 1

   * - Figure
     - 1.3, compact
     - 1.1
   * - Partition setup / hold, every mode
     - +70.1 ps / +18.3 ps
     - +120.2 ps / +18.5 ps
   * - Top setup / hold in func
     - +95.2 ps / +17.7 ps
     - +48.5 ps / +16.6 ps
   * - Top setup in shift
     - 0.0 ps, at the scan segments' start latches, which borrow time
     - the same

The partition's worst setup paths are a scan input into the first flop of its
chain (``scan_in[6]``, +70.1 ps, with the 65% input budget that the shift
protocol sets in every mode) and the DRAM port's ``dram_wr_ready`` into the DMA
engine (+70.6 ps); the load return from the farthest bank into the reissue loop
has +118.4 ps. The top's worst setup path is still the host input stage
(``host_req_dpu[2]`` into the west stage's register), now at +95.2 ps, and
its worst hold path the ring master's request inputs (+17.7 ps).

Flat timing across both levels (``make compact-flat-timing``) reads the top's
figures in func, bist and shift: +95 ps of setup and +18 ps of hold. In
capture it reads +57 ps on ``rst_n`` into the partitions, which ``scan_mode``
lets past the reset synchronizer, where the top's run reads +95 ps; both
pass. Every DRAM port has +104 ps of setup and +22 ps of hold or more, and the
BIST status hops +322 ps and +168 ps.

Port by port (``make compact-flat-ports``), flat timing and the top's run agree
within 0.8 ps on every DRAM output, on the DRAM handshake inputs and on every
host port, where the grade's views, written from the flow's extraction, were
up to 12 ps off on the DRAM outputs. The DRAM read-data inputs differ by up to
18.8 ps of setup and 7.7 ps of hold: repair moved each read-data pin's buffer
next to the DMA engine, 77 um from the pin, and the view lumps that wire at
the pin. This target is open (*Compact cluster: flat timing against the top's
run, port by port*).

What the layouts needed
-----------------------

* Partition: four bank pairs in each band, the register files and the DMA
  engine in the north band's free region, the DRAM pins packed at the east end
  above the DMA engine in 1.0's order, and M6 reserved at 10% by the router
  over the macros. Eleven placement trials chose these (*Compact partition:
  floorplan trials*).
* Top: M6 and M7 reserved at 10%, one-cut grid stacks on every sixth rail in
  the central channel, and placement blockages at the channel junctions, after
  which the global routes of the route stage showed no overflow (*Compact
  cluster: layout*).
* Views: the partition's timing views are written from the sign-off
  extraction, one corner a session, so the top and flat timing read the same
  parasitics inside the partition.

No RTL change was needed.

Sign-off
--------

``make signoff-compact`` from a clean clone of ``d12cc7b`` gave SIGNOFF PASS on
``dpu_compact`` (29 checks) and ``dpu_cluster_compact`` (30 checks), and every
own script of that run passed on the compact layouts (*Sign-off of release
1.3*). From a fresh clone of ``85b8250``, which commits those figures, with a
copy of that build, ``signoff run --release`` gave SIGNOFF PASS on
``dpu_compact`` (30 checks, 18 min 39 s) and ``dpu_cluster_compact`` (31
checks, 48 min 56 s), and ``make handoff-compact`` built ``build/handoff-1.3``.
The port-by-port comparison of flat timing with the top's run, added after that
run, fails on the DRAM read-data inputs, so 1.3 is not signed off yet; the item
stands in ``signoff/pending``.
