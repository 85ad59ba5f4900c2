DPU: first synthesis and placement
==================================

This is the first run of the partition from the complete RTL, from a clean
build folder to the placed database, with ``THREADS = 16``::

    make check-floorplan-dpu

It ran synthesis (4 s), the floorplan (2 s), placement (22 s) and the floorplan
check, 28 s in all on 8 threads. A second run from the same inputs gave the same
figures to the last digit. The placer chose the pins' places on their edges in
this run; the cluster's pin plan came later (*DPU: the cluster's pin plan on
the south edge*).

Synthesis
---------

Synthesis reported 18,910 cells, 3,399 of them registers, with an area of
16,945.7 um2, and the 1,250 ps clock missed by 7 ps by its estimate of the
layout.

The netlist holds 18,898 standard cells and the 12 macros: 18,458 RVT, 229 LVT
and 211 SLVT cells (1.1% SLVT). The miss of 7 ps that synthesis names, from
``ring_rst_n`` to ``u_ring_stop.u_sync_ack.stage1``, is not a path of the
design. That D pin has a ``ring_clk`` path and a 1,250 ps bound on the crossing
from ``clk``, and the estimate gives a pin one required time. The placement's
timer keeps them apart and shows 5,636 ps of slack on the first and 1,072 ps on
the second.

Die size
--------

The floorplan sizes the core from the synthesized netlist so that cells and
macros fill 54% of it.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Standard cells (LEF area)
     - 2,635.9 um2
   * - Macros (10 fakeram_256x128, 2 fakeregfile_128x64)
     - 14,606.6 um2
   * - Sum, macros 84.7% of it
     - 17,242.5 um2
   * - Core at 54%, rounded up to the site and row grid
     - 178.740 x 178.740 um
   * - Die, with 1.08 um between core and die edge
     - 180.900 x 180.900 um

The cells take 2,636 um2 against the 3,400 um2 that *Swamphen-DPU plan*
(Floorplan) assumed, so the die is 1.1 um smaller than the planned 182 um and the middle band between the
macro bands is 10.5 um high (6.5 um of rows inside the halos) instead of about
14 um. The bank pairs and the instruction memory pair each have 9.6 um between
their pin edges, and neighbouring pairs stand 2.16 um back to back.

Placement
---------

.. code-block:: text

    scan: 3399 flops swapped for SDFHx1
    scan: 3399 flops in 16 chains of 212 to 213, 22 lockup latches
    (245 input and 264 output port buffers inserted, BUFx3_ASAP7_75t_SL)
    3_place: setup WNS 98.5 ps TNS 0.0 ps (slow), hold WNS 15.9 ps TNS 0.0 ps (fast)

Timing is the ``func`` mode's constraints at the slow corner (SS, 0.63 V,
100 C) for setup and the fast corner for hold, with 5% derates on cells and
nets, 10% on the macros, 35 ps and 8 ps of uncertainty, ideal clocks and the
scan flops and lockup latches in place.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Utilization
   * - Synthesis (estimate)
     - 18,910
     - -7
     - 
     - 
     - 54.0%
   * - Placement, before setup repair
     - 
     - -16.7
     - -29.3
     - 
     - 56.5%
   * - Placement
     - 22,761
     - +98.5
     - 0
     - +15.9
     - 56.5%

The ``capture`` and ``bist`` constraints give the same figures on the placed
database (+98.5 ps setup, +15.9 ps hold), and ``shift`` gives +2,624.8 ps of
setup and +15.9 ps of hold.

Before its setup repair the placement missed at three ends, the worst the
retired-instruction counter ``u_csr.retired_count[29]``; sizing alone closed
them, and the repair then rebuilt 172 cones of logic on its way
to +98.5 ps.

The placed count holds 22,749 standard cells (3,399 scan flops, 22 lockup
latches, 5 clock gates, 2,301 buffers, 5,217 inverters, 11,805 other gates;
0.6% SLVT) and the 12 macros, beside 5,249 tap and end cells.

The worst setup ends at the slow corner:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
   * - ``u_regfile.rs1_value[1]``
     - ``u_execute.ma_rd_write``
     - +98.5
   * - ``u_dma.cmd_addr[8]``
     - ``u_dma.cmd_page_next[20]``
     - +105.3
   * - ``host_rsp_ready`` (port, 500 ps in)
     - ``u_host_if.wm_req``
     - +106.9
   * - ``u_dispatch.countdown[0]``
     - ``u_dispatch.upper_mask[14]``
     - +108.0
   * - ``u_regfile.rs1_value[1]``
     - ``u_execute.ma_mem_req``
     - +111.6

The worst path is the EX stage: the operand register of the register file
read, a ripple carry of 20 MAJx2 and 2 FAx1 cells (about 790 ps from 146 ps to
938 ps), an XOR and three levels of OR into ``ma_rd_write``, 1,076 ps of the
1,174.5 ps allowed. Synthesis built the 32-bit sum as a ripple because the
clock was in reach; it is the first place to look if EX tightens. The worst
crossing is from ``dpu_id[2]`` into ``u_ring_stop.ring_out_data[6]`` on
``ring_clk``, 900 ps against the 1,250 ps bound.

Congestion
----------

.. code-block:: text

    routable but crowded; tightest area (119.7, 80.9) (122.0, 83.2) um at 123% of the
    detailed router's capacity, 10% of the die above 100%

A global route of the placed database on M2 to M6 cleared its overflow after
six rounds and used 20.9% of the tracks (M3 25%, M6 27%). The crowded places
are the pin edge of the upper register file macro, the middle band where it
meets the instruction memory pair, and the gaps of the bank pairs.

Checks
------

``make check-floorplan-dpu`` passed all of its checks (utilization 54.0%,
near-square die, keep-outs, macro orientation, pin sides, 16 chains of 212 to
213 flops with 22 lockup latches, M6 top layer).

``signoff run signoff/dpu.toml --early build/dpu/3_place.def`` read the DEF and
passed lock, placement (taps), constrained and exceptions in every mode, and
failed ``sdc`` only because the configuration has no ``[[timing.port]]``
entries to hold the port delays, drivers and loads to. With such entries (the
budgets of the constraints: 40% for host, BIST commands, idle, reset and
identity, 50% for the status chain, 48% for DRAM, 40% for the ring, 60% in and
20% out for scan, a BUFx4 driver and 8 fF) in a copy of the configuration,
``sdc`` passed 39 of 39 and the verdict was SIGNOFF PARTIAL.

Clock tree trial
----------------

A first run of the clock stage (``make clock-dpu``), beyond this record's
target, gave ``func`` setup +105.3 ps and hold +8.5 ps with 187 hold buffers.
The clk tree is 251 to 277 ps deep and the ring_clk tree 87 ps. Timed with the
``shift`` constraints, where the two clocks are one, that difference fails hold
on the crossing data from ``ring_clk`` into ``clk``:

.. code-block:: text

    u_ring_stop.csr_req_wdata[11]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)  288.45  204.09  -84.36 (VIOLATED)

The clock stage must therefore balance ring_clk against clk, or repair hold in
``shift`` as well, before sign-off.

Not checked
-----------

Timing rests on the typical-only SRAM views and estimated wires, so it is an
estimate. Hold at placement is before the clock tree. Detailed routing and
extraction were not run.
