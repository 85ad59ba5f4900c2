Swamphen-DPU spare cells
========================

Release 1.4 is the compact outline (release 1.3) with spare cells at both
levels, ready for a late logic change done in metal alone. The RTL, clocks,
modes, port budgets, outlines, ports and pins are 1.3's, and the layouts are
built again from synthesis with the spare groups placed before the clock tree
and the scan chains. The sign-off names are ``dpu_spare`` and
``dpu_cluster_spare``. The plan gives the design and its derivation
(*Swamphen-DPU plan*, "Spare cells"), and the integration notes how a
metal-only change uses the spares (*Swamphen-DPU integration notes*, "Spare
cells").

The figures below are from ``make signoff-spare`` in a clean clone of
``5f83bfb`` for 1.4 and from ``make signoff-compact`` in a clean clone of
``44ddb2d`` for 1.3 (*Sign-off of release 1.4*, *Sign-off of release 1.3*).

Spares
------

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Cells
     - Area
     - Farthest cell from a spare of a kind
     - Farthest flop from a spare flop on its branch
   * - Partition
     - 61
     - 915 (122 flops)
     - 117.4 um2
     - 20.7 um (bound 25 um)
     - 22.4 um
   * - Top
     - 48
     - 720 (96 flops)
     - 92.4 um2
     - 47.2 um (bound 50 um)
     - 42.5 um

Area
----

.. list-table:: Area against release 1.3
   :header-rows: 1

   * - Item
     - 1.4
     - 1.3
   * - Partition die
     - 136.836 x 181.170 um, 24,791 um2
     - the same
   * - Partition standard cells, placed
     - 3,482 um2 (25,364 cells)
     - 3,391 um2 (24,932 cells)
   * - Partition utilization
     - 75.5%
     - 75.2%
   * - Cluster die
     - 608.472 x 380.160 um, 231,317 um2
     - the same
   * - Top's own standard cells, placed
     - 2,199 um2 (16,424 cells)
     - 2,116 um2 (15,452 cells)

The partition's cells grew by 91 um2: the spares' 117 um2, less 26 um2 of the
other cells, which the new placement and its repair left a little smaller.

Power
-----

The power figures come from each level's sign-off run on its bench's
workload (typical corner, func), with the SRAM macros counted as their typical
views state, so they are estimates. The spares have tied inputs and open
outputs, so they add only leakage and the spare flops' clock pins. At the top the
idle cells rose from 1.455 to 1.891 mW, more than the plan's estimate of about
1 uW for each of the 73 spare flops on the free-running ``clk``; those flops
stand mostly in the die's margins and the west strip, and the rise was not
split further between the flops and the tree that reaches them. The
partitions' idle cells fell from 0.392 to 0.283 mW. Idle power stays at 5.37%
of full load against the 15% limit.

.. list-table:: Power and static drop against release 1.3
   :header-rows: 1

   * - Figure
     - 1.4
     - 1.3
   * - Partition power, full load
     - 48.63 mW
     - 48.49 mW
   * - Partition drop at the workload
     - 0.205% VDD
     - 0.203% VDD
   * - Cluster power, full load
     - 391.60 mW
     - 390.03 mW
   * - Top's drop at the workload
     - 1.310% VDD
     - 1.352% VDD
   * - Idle power against full load
     - 5.37% (2.174 mW against 40.505 mW)
     - 4.75%

Timing
------

.. list-table:: Worst slack against release 1.3 (sign-off, func)
   :header-rows: 1

   * - Level
     - 1.4 setup / hold
     - 1.3 setup / hold
   * - Partition
     - +95.9 / +17.5 ps
     - +64.0 / +16.9 ps
   * - Top
     - +95.6 / +14.1 ps
     - +127.7 / +17.6 ps
   * - Flat, both levels
     - +96 / +14 ps
     - +127 / +18 ps

The partition's worst setup path moved with the new placement and has
31.9 ps more than in 1.3. The top's worst path is a host input into the west
input stage in both releases; in 1.4 the hold repair put six buffers in front
of that input where 1.3 had three, which costs 32 ps of its margin (*Spare
cluster: layout*). The host link's budget is met in both.
