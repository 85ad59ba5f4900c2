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
     - 3,391 um2 (24,932 cells)
     - 3,341 um2
   * - Partition utilization, synthesized cells and macros
     - 71.6% of the core
     - 54%
   * - Cluster die
     - 608.472 x 380.160 um, 231,317 um2
     - 786.078 x 380.160 um, 298,835 um2
   * - Top's own standard cells
     - 2,116 um2 (15,452 cells)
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
     - 48.49 mW
     - 48.36 mW
   * - Cluster power, full load
     - 390.03 mW
     - 389.02 mW
   * - Static drop in the partition, VDD / VSS
     - 0.20% / 0.14%
     - 0.318% / 0.261%
   * - Static drop at the top, VDD / VSS
     - 1.35% / 1.03%
     - 1.599% / 1.500%
   * - Idle power, standard cells, against full load
     - 4.75% (1.847 mW against 38.892 mW)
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
     - +64.0 ps / +16.9 ps
     - +120.2 ps / +18.5 ps
   * - Top setup / hold in func
     - +127.7 ps / +17.6 ps
     - +48.5 ps / +16.6 ps
   * - Top setup in shift
     - 0.0 ps, at the scan segments' start latches, which borrow time
     - the same

The partition's worst setup paths are a scan input into the first flop of its
chain (``scan_in[6]``, +64.0 ps, with the 65% input budget that the shift
protocol sets in every mode) and ``dpu_id`` into the ring stop (+71.9 ps); the
load return from the farthest bank into the reissue loop has +122.6 ps and the
DRAM port's ``dram_wr_ready`` into the DMA engine +137.8 ps. Its worst hold
path is a host write data input into the host interface's entry (+16.9 ps).
The top's worst setup path is still the host input stage (``host_req_dpu[4]``
into the west stage's register), now at +127.7 ps, and its worst hold path
the ring master's request inputs (+17.6 ps).

Flat timing across both levels (``make compact-flat-timing``) reads the top's
figures in func, bist and shift: +127 ps of setup and +18 ps of hold. In
capture it reads +114 ps, where the top's run reads +128 ps; both pass. Every
DRAM port has +136 ps of setup and +18 ps of hold or more, and the BIST status
hops +251 ps and +156 ps.

Port by port (``make compact-flat-ports``), flat timing and the top's run
agree within 1.35 ps on every DRAM input, within 0.93 ps on every DRAM output
and to 0.00 ps on every host port, where the grade's views, written from
the flow's extraction, were up to 12 ps off on the DRAM outputs. The first
compact layout missed this on the DRAM read-data inputs, by up to 18.8 ps,
because timing-driven placement had put their buffers next to the DMA engine
and the view lumped that wire at the pin (*Compact cluster: flat timing
against the top's run, port by port*).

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
  parasitics inside the partition, and each DRAM input's buffer is held at
  its pin, so the view's pin sees only a short wire.

No RTL change was needed.

Sign-off
--------

``make signoff-compact`` from a clean clone of ``44ddb2d`` gave SIGNOFF PASS on
``dpu_compact`` (29 checks) and ``dpu_cluster_compact`` (30 checks), and every
own script of that run passed on the compact layouts, the port-by-port
comparison with the top's run included (*Sign-off of release 1.3*). From a
fresh clone of ``b56f0ef``, which commits those figures, with a copy of that
build, ``signoff run --release`` gave SIGNOFF PASS on ``dpu_compact`` (30
checks) and ``dpu_cluster_compact`` (31 checks), and ``make handoff-compact``
built ``build/handoff-1.3``. Release 1.3 is commit ``b56f0ef``.
