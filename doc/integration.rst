Swamphen-DPU integration notes
==============================

The cluster ``dpu_cluster`` is one hard block, and chip integration places 32
copies of it on the logic die under the DRAM stack, with each DPU under its own
DRAM bank. Inside the block eight copies of the partition ``dpu`` sit in two
rows of four. The top's own logic (host link, register ring master, TAP, scan
mode control, memory BIST sequencer and idle control) lies in a strip along
the west edge and in the channels between the partitions. Each DRAM port leaves
on the die edge right next to its partition, every other port leaves on the
west edge, and the supply comes in only through bumps spread over the whole
block.

Figures come from the final layout of commit ``26958f4`` and the sign-off runs
on it (sign-off 1.6d), unless a table names another run. The ports themselves
are specified in *Swamphen-DPU interface* and the structure in *Swamphen-DPU
plan*.

The block
---------

Outline and placement
~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Outline, from the top's final DEF and the partition's LEF
   :header-rows: 1

   * - Item
     - Size (um)
     - Source
   * - Die
     - 786.078 x 380.16 (298,835 um2)
     - DEF ``DIEAREA``
   * - Core
     - 783.918 x 378.0, 1.08 in from every die edge
     - sign-off report, placement check
   * - Partition ``dpu``
     - 180.954 x 181.17
     - ``dpu.lef``, ``SIZE``
   * - West strip
     - 30.24
     - DEF, partition origins
   * - Column pitch, channel between columns
     - 190.944, 9.99
     - DEF, partition origins
   * - East margin
     - 2.052
     - DEF, partition origins
   * - Central channel between the rows
     - 11.88 (y from 184.14 to 196.02)
     - DEF, partition origins
   * - North and south DRAM edge margins
     - 2.97 each
     - DEF, partition origins

DPUs 0 to 3 form the north row in R0, so their DRAM edge is the die's north
edge. DPUs 4 to 7 form the south row, mirrored about the x axis (MX, ``FS`` in
the DEF), so their DRAM edge faces south, and DPU ``d + 4`` sits right under
DPU ``d``. The register ring therefore runs east along the north row and back
west along the south row (master, 0, 1, 2, 3, 7, 6, 5, 4, master).

.. list-table:: Partition placement, from the top's final DEF (origins are the lower left corner of the placed outline)
   :header-rows: 1

   * - Instance
     - Row
     - Origin (um)
     - Orientation
   * - ``g_dpu[0].u_dpu``, ``g_dpu[1].u_dpu``, ``g_dpu[2].u_dpu``, ``g_dpu[3].u_dpu``
     - north
     - x 30.24, 221.184, 412.128, 603.072, y 196.02
     - R0
   * - ``g_dpu[4].u_dpu``, ``g_dpu[5].u_dpu``, ``g_dpu[6].u_dpu``, ``g_dpu[7].u_dpu``
     - south
     - x 30.24, 221.184, 412.128, 603.072, y 2.97
     - MX

Routing layers
~~~~~~~~~~~~~~

The partitions own M1 to M6 over their whole outline, and the top routes its
signals on M2 to M7 around and over them. Over the partitions the top uses
only M7, which is where the south row's ring and scan hops cross them on their
way to the die margins. M8 and M9 carry only the supply grid. The block uses
every layer up to M9, so chip-level signals should be routed around it.

.. list-table:: Layer use, from the layout scripts and the sign-off's routing check
   :header-rows: 1

   * - Layers
     - Use
   * - M1 to M6
     - Inside each partition, its cells, SRAM macros, signals and its supply
       grid, which ends in M6 pins (``dpu.lef`` obstructs M1 to M6 over the
       whole partition)
   * - M2 to M7
     - The top's signals (clock nets on M4 to M7). The sign-off finds no net
       above M7.
   * - M7, M8, M9
     - The top's supply grid. M7 straps are 0.544 um wide at a 10.8 um pitch,
       M8 straps 1.6 um at 5.4 um and M9 straps 1.6 um at 5.556 um (50/9 um).
   * - M9
     - Bump landing (see Supply)

Views
~~~~~

``make handoff`` builds the views below for release 1.0 in ``build/handoff/``
and for release 1.1 in ``build/handoff-1.1/``. Release 1.1 differs only inside
the partition (*Swamphen-DPU ECO 1*): its pins, outline, ports and timing arcs'
pins are those of 1.0, and the top's layout is 1.0's. The scan chains are described under
``doc/scan/``, and the test procedures are in *Swamphen-DPU scan test*,
*Swamphen-DPU memory BIST* and *Swamphen-DPU TAP instructions*.

.. list-table::
   :header-rows: 1

   * - View
     - Corners or modes
     - Notes
   * - Layout database
     - 
     - The place-and-route tool's own format. Other tools should start from
       the DEF.
   * - DEF
     - 
     - Pins, partition placement and routing, the input of the pin table below
   * - GDS
     - 
     - Merged with the partitions' layout and the cells. The SRAM macros are
       the kit's fake memories, which have no layout, so their cells are
       empty.
   * - LEF
     - 
     - Abstract with pins and obstructions, for chip floorplanning
   * - Liberty
     - slow, typical, fast
     - Timing model of the block at its ports
   * - Netlist
     - 
     - Routed netlist, with each partition an instance of ``dpu``
   * - SPEF
     - SS, TT, FF
     - From the sign-off's extraction at each corner
   * - SDC
     - func, shift, capture, bist
     - The block's own constraints, with the port budgets below

Timing the whole cluster flat also needs the partition's netlist and SPEF, as
*Swamphen-DPU target measurements* describes in its section "Flat timing".

Pins
----

The block has 1,802 signal pins and no supply pins. The table below groups
them by port and edge. It is the output of our small script
``scripts/integration/pins_by_side.py`` on the top's final DEF::

    python3 scripts/integration/pins_by_side.py build/dpu_cluster/6_final.def --rst

Positions along the north and south edges are x, and along the west edge y,
from the die's lower left corner. Pitch is the smallest distance between the
centres of two pins of the group on one layer. Every pin shape touches the die
edge. On M4 and M5 it is 0.024 um along the edge and 0.084 um deep, on M6
0.032 um along the edge and 0.069 um deep.

.. list-table:: Pins by edge, from the top's final DEF
   :header-rows: 1

   * - Group
     - Side
     - Layer
     - Span along the edge (um)
     - Smallest pitch (um)
     - Pins
   * - ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``
     - west
     - M4 (2), M6 (3)
     - 78.736 to 78.992
     - M4 0.096, M6 0.128
     - 5
   * - ``scan_out*``
     - west
     - M4 (10), M6 (6)
     - 79.020 to 79.884
     - M4 0.096, M6 0.128
     - 16
   * - ``scan_mode``, ``scan_en``
     - west
     - M4 (1), M6 (1)
     - 79.888 to 79.980
     - 
     - 2
   * - ``host_rsp_*``
     - west
     - M4 (77), M6 (57)
     - 177.708 to 185.004
     - M4 0.096, M6 0.128
     - 134
   * - ``rst_n``
     - west
     - M4
     - 190.188
     - 
     - 1
   * - ``clk``
     - west
     - M4
     - 190.956
     - 
     - 1
   * - ``host_req_*``
     - west
     - M4 (86), M6 (65)
     - 195.084 to 203.280
     - M4 0.096, M6 0.128
     - 151
   * - ``ring_req_*``
     - west
     - M4 (25), M6 (21)
     - 300.176 to 304.140
     - M4 0.096, M6 0.128
     - 46
   * - ``ring_rsp_*``
     - west
     - M4 (19), M6 (17)
     - 301.452 to 308.752
     - M4 0.096, M6 0.128
     - 36
   * - ``ring_rst_n``
     - west
     - M4
     - 301.548
     - 
     - 1
   * - ``scan_in*``
     - west
     - M4 (9), M6 (7)
     - 301.584 to 302.480
     - M4 0.096, M6 0.128
     - 16
   * - ``ring_clk``
     - west
     - M4
     - 302.508
     - 
     - 1
   * - ``dram0_*``
     - north
     - M5
     - 89.868 to 191.820
     - 0.096
     - 174
   * - ``dram1_*``
     - north
     - M5
     - 280.812 to 382.764
     - 0.096
     - 174
   * - ``dram2_*``
     - north
     - M5
     - 471.756 to 573.708
     - 0.096
     - 174
   * - ``dram3_*``
     - north
     - M5
     - 662.700 to 764.652
     - 0.096
     - 174
   * - ``dram4_*``
     - south
     - M5
     - 89.868 to 191.820
     - 0.096
     - 174
   * - ``dram5_*``
     - south
     - M5
     - 280.812 to 382.764
     - 0.096
     - 174
   * - ``dram6_*``
     - south
     - M5
     - 471.756 to 573.708
     - 0.096
     - 174
   * - ``dram7_*``
     - south
     - M5
     - 662.700 to 764.652
     - 0.096
     - 174

Each DRAM pin sits on the die edge straight out from the partition's own pin,
on the same layer, so DRAM port ``N`` lies over DPU ``N`` and its pins repeat
from column to column at the 190.944 um pitch. The south row is mirrored about
x only, so ``dram4_*`` to ``dram7_*`` have the same x positions as ``dram0_*``
to ``dram3_*``. The positions follow the partition's own DRAM pins, so the
spacing is uneven (174 pins over about 102 um). The exact place of every pin
is in the LEF and the DEF.

On the west edge the pins alternate between M4 and M6. From north to south they
run in the order of the data flow: the ring and scan inputs near the north
end, the host requests just above the central channel, ``clk`` and ``rst_n`` at
the channel, the host responses below it, and the TAP and scan outputs near
the south end.

Supply
------

Bumps
~~~~~

The block has one supply (VDD and VSS), and it is fed only from bumps on M9.
Each net has a bump every 50 um in x and in y. VDD bumps sit on odd multiples
of 25 um and VSS bumps on even multiples, in both directions, so the two grids
are offset by 25 um in x and y and every bump's nearest neighbours, 35.4 um
away on the diagonals, belong to the other net. A bump is placed only where its
16 um pad lies wholly inside the die. For example, the south-west corner has
VDD at (25, 25) and VSS at (50, 50), and no bump row fits at y = 375.

.. list-table:: Bumps, from the floorplan's grid script and ``power_sources.toml``
   :header-rows: 1

   * - Net
     - Bump centres (um)
     - Bumps
     - Feed points in sign-off
   * - VDD
     - x 25 to 775, y 25 to 325, every 50
     - 112 (16 x 7)
     - 1,680
   * - VSS
     - x 50 to 750, y 50 to 350, every 50
     - 105 (15 x 7)
     - 1,575

The M9 straps are placed so that three straps of the bump's own net lie under
each pad. Sign-off feeds every bump at 15 points, five along each of those
straps at 4 um steps. ``flow/lib/power_sources.py`` copies those points into
the top's sign-off configuration.

Supply current
~~~~~~~~~~~~~~

Sign-off states the drop in percent and in mV (1.5987% is 11.2 mV), which
puts the supply at 0.7 V, the ASAP7 typical corner. Currents below are power
over 0.7 V.

.. list-table:: Supply power and current at 0.7 V, typical corner, func mode
   :header-rows: 1

   * - Load
     - Power (mW)
     - Current (mA)
     - Source
   * - Full load
     - 389.0
     - 555.7
     - top's sign-off run, power check (``test=workload``)
   * - of which the eight partitions
     - 386.8 (8 x 48.35)
     - 552.6
     - the same, each partition from its own sign-off's workload
   * - of which the top's own cells
     - 2.2
     - 3.1
     - the same
   * - 1.25 times full load
     - 486.3
     - 694.6
     - full load times 1.25
   * - Full load, per VDD bump (mean)
     - 
     - 4.96
     - full load over 112 bumps
   * - Idle, standard cells only
     - 1.768
     - 2.53
     - ``make idle-power`` on the final netlists

At full load each partition counts with the power of its own workload run, in
which every thread runs and DMA streams, and the top's cells with the activity
of the cluster bench's workload run. At idle every thread is halted, the DMA
engines and the host link are quiet, and each DPU's clock is stopped at its
root gate while ``clk``, ``ring_clk`` and ``tck`` keep running. Of the
1.768 mW at idle the top takes 1.493 mW and the eight partitions 0.275 mW.

The figures have three known gaps. The SRAM macros' power is only what their
views state, and it is 43.9 of each partition's 48.35 mW, so full load is an
estimate. The idle run leaves the SRAM macros out entirely, so idle is a lower
bound. Glitch power is left out of both, because the activity comes from
simulations without cell delays.

Static drop
~~~~~~~~~~~

The specification allows a static drop of 3% per rail at 1.25 times full load.
The partition's supply pins sit on the top's grid, so the two levels' drops
add, and the 3% is split 2.25% to the top and 0.75% to the partition. Static
drop is linear in the current, and sign-off runs at full load, so each bar at
sign-off is its share over 1.25.

.. list-table:: Static drop, from both sign-off runs' ir check and ``make ir-sum``
   :header-rows: 1

   * - Level
     - Share at 1.25 x full load
     - Bar at full load
     - Full load, VDD / VSS
     - 1.25 x full load, VDD / VSS
   * - Top
     - 2.25%
     - 1.8%
     - 1.599% / 1.50%
     - 1.998% / 1.875%
   * - Partition
     - 0.75%
     - 0.6%
     - 0.318% / 0.261%
     - 0.397% / 0.326%
   * - Sum
     - 3%
     - 2.4%
     - 1.917% / 1.761%
     - 2.396% / 2.202%

The worst points are at (311.661, 284.397) in DPU 1 for VDD and at
(120.717, 93.447) in DPU 4 for VSS. The sum adds each level's worst point, and
those may lie in different places, so it is an upper bound. Sign-off takes the
supply as ideal at the feed points, so the figures cover the block's grid from
the bumps down to the cells and nothing above the bumps. Each level stays more
than 10% under its bar.

Clocks
------

The block takes three clocks on the west edge and builds its own trees from
those pins. In func, capture and bist the three clocks are asynchronous to one
another. Inside, every crossing goes through a two-flop synchronizer or holds
its data still under a synchronized handshake, so the chip may derive them
from unrelated sources.

.. list-table:: Clocks, from the top's SDC and the pin table
   :header-rows: 1

   * - Clock
     - Pin
     - func, capture, bist
     - shift
   * - ``clk``
     - west, M4, y 190.956
     - 800 MHz (1.25 ns)
     - 100 MHz (10 ns), in phase with ``ring_clk``
   * - ``ring_clk``
     - west, M4, y 302.508
     - 100 MHz (10 ns), asynchronous to ``clk`` and ``tck``
     - 100 MHz (10 ns), in phase with ``clk``
   * - ``tck``
     - west, M6, y 78.992
     - 25 MHz (40 ns), asynchronous to ``clk`` and ``ring_clk``
     - 25 MHz, not used

In shift mode the tester drives ``clk`` and ``ring_clk`` as one clock, so the
chip must bring them to the block's pins in phase. The scan chains cross
between the two through lockup latches, which the shift constraints time as
synchronous paths. The two must rise within 50 ps of each other at the pins,
either way (*Swamphen-DPU plan*, "Shift clocks at the pins"). ``scan_en`` must
change only while both clocks are low, because inside the block it switches the
partitions' ``ring_clk`` pins to ``clk``'s net for shift.

The constraints put 35 ps of setup and 8 ps of hold uncertainty on every
clock. The port budgets below count from the clock's mean arrival at the
block's port registers, so the chip needs the block's insertion delay to
balance its own trees.

.. list-table:: Clock arrival at the port registers, from the top's sign-off run (clocks check and report figures)
   :header-rows: 1

   * - Clock
     - Mean arrival SS / TT / FF (ps)
     - Largest offset of a port register from the mean, SS (ps)
     - Limit on the offset (ps)
   * - ``clk``
     - 613 / 466 / 382
     - 11.7 (21.4 in shift)
     - 62.5 (500 in shift)
   * - ``ring_clk``
     - 562 / 437 / 365
     - 1.7
     - 500
   * - ``tck``
     - 126 / 91 / 72
     - 3.7
     - 2,000

Resets
------

Every reset is active low and may be asserted asynchronously at the block's
pins. Inside, each is released through two flip-flops on its own clock, and
``rst_n`` and ``ring_rst_n`` then reach the partitions through one more
register stage. The minimum lengths come from *Swamphen-DPU interface*, section
"Clocks and resets".

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Domain
     - Assertion
     - Release
     - Minimum length
   * - ``rst_n``
     - ``clk``
     - asynchronous
     - synchronous to ``clk``
     - 64 ``clk`` cycles (80 ns)
   * - ``ring_rst_n``
     - ``ring_clk``
     - asynchronous
     - synchronous to ``ring_clk``
     - 8 ``ring_clk`` cycles (80 ns)
   * - ``trst_n``
     - ``tck``
     - asynchronous (the TAP resets at once)
     - synchronized to ``tck`` by two flip-flops
     - 2 ``tck`` cycles (80 ns)

The resets carry no port budget. The constraints bound each one from its pin
to the first registers inside (1.25 ns for ``rst_n``, 10 ns for ``ring_rst_n``,
40 ns for ``trst_n``) and cut its hold check.

Three rules follow for the chip:

* ``tms`` must stay high for three rising edges of ``tck`` after ``trst_n``
  rises, because the release is synchronized. This is stricter than IEEE
  1149.1.
* A BIST run loses the memories' contents, so the block must see ``rst_n``
  before functional use after a run.
* In scan mode (``scan_mode`` high) the reset pins bypass the synchronizers,
  and the tester must hold them still through capture.

What a reset of one domain alone does at the other ports is tabled in the
interface document. For chip integration the main point is the DRAM bank
ports (see below).

Port budgets
------------

Each budget counts from the mean arrival of the port's clock at the block's
port registers (the table in Clocks). For example, a host input has 625 ps
after the clock edge at the block's port registers, so if the host's launching
register sees ``clk`` at the same time, the host's clock-to-output and its wire
to the pin must fit in 625 ps. Every minimum
delay is 0, so an input must not change before the clock edge at the port
registers, and an output may change from that edge on.

.. list-table:: Port budgets, from the top's SDC and ``signoff/dpu_cluster.limits.toml``
   :header-rows: 1

   * - Ports
     - Direction
     - Clock
     - Delay, max / min
     - Modes
   * - ``host_req_valid``, ``host_req_dpu``, ``host_req_op``,
       ``host_req_addr``, ``host_req_data``, ``host_rsp_ready``
     - in
     - ``clk``
     - 625 ps / 0
     - every mode
   * - ``host_req_ready``, ``host_rsp_valid``, ``host_rsp_data``,
       ``host_rsp_dpu``, ``host_rsp_error``
     - out
     - ``clk``
     - 625 ps / 0
     - every mode
   * - ``dramN_cmd_ready``, ``dramN_wr_ready``, ``dramN_rd_valid``,
       ``dramN_rd_data``, ``dramN_rd_last``
     - in
     - ``clk``
     - 500 ps / 0
     - every mode
   * - ``dramN_cmd_valid``, ``dramN_cmd_write``, ``dramN_cmd_addr``,
       ``dramN_cmd_len``, ``dramN_wr_valid``, ``dramN_wr_data``,
       ``dramN_wr_last``, ``dramN_rd_ready``
     - out
     - ``clk``
     - 500 ps / 0
     - every mode
   * - ``ring_req_valid``, ``ring_req_write``, ``ring_req_dpu``,
       ``ring_req_addr``, ``ring_req_data``, ``ring_rsp_ready``
     - in
     - ``ring_clk``
     - 4.5 ns (45% of 10 ns) / 0
     - every mode
   * - ``ring_req_ready``, ``ring_rsp_valid``, ``ring_rsp_data``,
       ``ring_rsp_status``
     - out
     - ``ring_clk``
     - 4.5 ns / 0
     - every mode
   * - ``tms``, ``tdi``
     - in
     - ``tck``
     - 10 ns / 0
     - every mode
   * - ``tdo``
     - out
     - ``tck``
     - 10 ns / 0
     - every mode
   * - ``scan_in*``, ``scan_mode``, ``scan_en``
     - in
     - ``clk``
     - 4 ns (40% of 10 ns) / 0
     - shift
   * - ``scan_out*``
     - out
     - ``clk``
     - 4 ns / 0
     - shift

``tdo`` changes on the falling edge of ``tck``. Outside shift the scan inputs
are only bounded by a 10 ns maximum delay and ``scan_out`` is not timed. The
host, DRAM and ring budgets are the same absolute times in shift as in func.

Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output drives
4 fF, as the SDC sets them. The SDC sets no input transition, so the driver
sets the slew at the inputs. Inside the block, sign-off holds every pin to
320 ps of slew and 23.04 fF (electrical check).

Host link
---------

The host link carries at most one 128-bit transfer every two cycles in each
direction, 6.4 GB/s each way at 800 MHz. Each channel stage holds one transfer
and takes the next only when it is empty, so its ready is a register of its
own. No requirement sets the link's rate, and a second entry in every stage
would double the channel's registers.

At the pins this shows as follows. After every accepted request
``host_req_ready`` is low for at least one cycle, and after every response
taken ``host_rsp_valid`` is low for at least one cycle, even with
``host_rsp_ready`` held high. The host side must therefore not count on
back-to-back transfers. ``host_req_ready`` and ``host_rsp_valid`` are made from
registers only, with no path from the block's inputs in the same cycle.
``host_req_ready`` is also low during ``rst_n`` and while a BIST run holds the
link off. Reads keep the full rate while a DPU answers within about seven
cycles of taking the read.

The rest of the host protocol (target mask, broadcast writes, refused reads
and response order) is in *Swamphen-DPU interface*, section "Host link".

DRAM bank ports
---------------

Each DRAM port ``dramN_*`` is DPU ``N``'s bank port, unchanged. It has three
valid/ready channels on ``clk``: commands (``dramN_cmd_*``), write beats
(``dramN_wr_*``) and read beats (``dramN_rd_*``). Data moves in 64-bit beats,
at most one beat per cycle on each data channel (6.4 GB/s each way). A command
names the DRAM address of its first beat and a length of 1 to 256 beats. The
DPU sends at most one read command and one write command before their data is
complete. Write beats follow their command in order, with ``dramN_wr_last``
on the last beat, and read beats must come back in order, with
``dramN_rd_last`` on the last. The DPU takes read beats at one per cycle,
except while its working memory buffer is full after a bank conflict, when it
lowers ``dramN_rd_ready``.

While ``rst_n`` is asserted the block drops every command and beat in flight.
Chip integration must make the bank side do the same, dropping the outstanding
command and its beats and sending nothing further for it. Otherwise a bank
that still owes beats of a read cut by the reset delivers them into a later
transfer. Within four cycles of the assertion of ``rst_n`` at the pin,
``dramN_cmd_valid``, ``dramN_wr_valid`` and ``dramN_rd_ready`` fall, and they
stay low until the reset is released. A transfer that completes in those first
cycles is dropped like any other in flight.

Sign-off state and open items
-----------------------------

Both levels are signed off. ``make signoff`` from a clean clone of commit
``26958f4`` gave SIGNOFF PASS for the partition (28 checks) and for the top (29
checks, DRC and the partitions' own runs included), in every mode and corner,
and every own script passed, flat timing of both levels among them. The pending
list is empty. Two of the passes carry caveats that matter for the chip. The
DRC deck runs on a sample of the die's windows (617 of 3,081 at the top), and
since the kit has no LVS deck, the LVS check traces metal and vias to the
cells' pins without extracting devices. Power and drop rest on the SRAM
macros' typical-only views and are estimates.

The 900 MHz grade
-----------------

The 900 MHz grade (release 1.2, levels ``dpu_900`` and ``dpu_cluster_900`` in
sign-off) is release 1.1's function laid out again for a 1.111 ns ``clk``
(*Swamphen-DPU 900 MHz grade*). For chip integration it is a drop-in for
release 1.1. The die, the partition outline, the partitions' places and
orientations, the 1,802 signal pins with their layers, shapes and order, and
the bump map are to be those of 1.0 and 1.1, and the tables above stand for
it except where this section says otherwise. The ports, the host link's rate
in cycles, the resets and the DRAM port protocol do not change. Each grade
sign-off run holds its level's ports, pins, pin order and outline to the 1.0
final DEF (the ``frozen`` check), and both passed.

Clocks
~~~~~~

.. list-table:: Clocks of the grade, from the top's SDC
   :header-rows: 1

   * - Clock
     - func, capture, bist
     - shift
   * - ``clk``
     - 900 MHz (1.111 ns)
     - 100 MHz (10 ns), in phase with ``ring_clk``
   * - ``ring_clk``
     - 100 MHz (10 ns), asynchronous to ``clk`` and ``tck``
     - 100 MHz (10 ns), in phase with ``clk``
   * - ``tck``
     - 25 MHz (40 ns), asynchronous to ``clk`` and ``ring_clk``
     - 25 MHz, not used

The uncertainty and the shift-mode rules are those of 1.0. The port budgets
keep their absolute values (host link 625 ps, DRAM ports 500 ps, ring 4.5 ns),
so the chip's side of each interface has the same time as at 800 MHz. The
``rst_n`` pin is bounded by one ``clk`` period (1.111 ns) in func and bist and
by 10 ns in capture and shift, where the tester holds it still. At 1.111 ns
nine ``clk`` cycles are 1 ps shorter than a ``ring_clk`` cycle, so a count of
``clk`` cycles across ring accesses is nine a ``ring_clk`` cycle with a tenth
about every 1,100, and software that turns counter reads into rates must take
the span from the two clocks, not from a fixed ratio (*Swamphen-DPU
interface*, "Counter clear"). The host link carries one 128-bit transfer every two cycles, 7.2 GB/s
each way at 900 MHz.

.. list-table:: Clock arrival at the port registers, from the grade top's sign-off run
   :header-rows: 1

   * - Clock
     - Mean arrival SS / TT / FF (ps)
     - Largest offset of a port register from the mean, SS (ps)
     - Limit on the offset (ps)
   * - ``clk``
     - 562 / 429 / 353
     - 4.1 (11.7 in shift)
     - 55.6 (500 in shift)
   * - ``ring_clk``
     - 553 / 429 / 357
     - 2.5
     - 500
   * - ``tck``
     - 152 / 109 / 86
     - 2.9
     - 2,000

Supply current
~~~~~~~~~~~~~~

The grade keeps the block's bumps: 112 VDD and 105 VSS bumps in the same
places (``build/dpu_cluster_900/bumps.csv``, the grade top's list, holds the
same 217 centres as the table in Bumps). The power comes from the grade top's
sign-off run on 26 December 2026 (working tree of commit ``f47d5dd``, power
check on the cluster bench's workload, typical corner, func), in which each
partition counts with the 53.49 mW of the grade partition's own workload run.
The idle figure is ``make g900-idle-power`` on the grade's final netlists.
Currents are power over 0.7 V.

.. list-table:: Supply power and current of the grade at 0.7 V, typical corner
   :header-rows: 1

   * - Load
     - Power (mW)
     - Current (mA)
     - 800 MHz (mA)
   * - Full load
     - 430.3
     - 614.7
     - 555.7
   * - of which the eight partitions
     - 427.9 (8 x 53.49)
     - 611.3
     - 552.6
   * - of which the top's own cells
     - 2.35
     - 3.4
     - 3.1
   * - 1.25 times full load
     - 537.9
     - 768.4
     - 694.6
   * - Full load, per VDD bump (mean)
     -
     - 5.49
     - 4.96
   * - 1.25 times full load, per VDD bump (mean)
     -
     - 6.86
     - 6.20
   * - Idle, standard cells only
     - 1.953
     - 2.79
     - 2.53

The caveats of the 800 MHz figures hold here too: the SRAM macros' power is
only what their views state, and glitch power is left out. At full load the
grade's static drop is 1.349% on VDD and 1.069% on VSS at the top and 0.189%
and 0.158% in the partition, against bars of 2.0% and 0.4%
(*Swamphen-DPU 900 MHz grade*, "Static drop").

Views
~~~~~

The grade's hand-off is to hold the same views as 1.0's and 1.1's, built from
the grade's own layouts and sign-off runs:

.. list-table::
   :header-rows: 1

   * - View
     - Grade
   * - Layout database, DEF, GDS
     - The grade's final layouts of both levels
   * - LEF
     - Abstracts of ``dpu_cluster`` and ``dpu``, pins and obstructions as in
       1.0
   * - Liberty
     - slow, typical and fast for both levels, written with the grade's
       constraints (``constraints/dpu_900``, ``constraints/dpu_cluster_900``,
       ``clk`` at 1.111 ns)
   * - Netlist
     - Routed netlists of both levels
   * - SPEF
     - SS, TT and FF, from the grade's sign-off extraction
   * - SDC
     - func, shift, capture and bist, from ``constraints/dpu_900`` and
       ``constraints/dpu_cluster_900``

``make handoff`` builds them in ``build/handoff-1.2/``, beside release 1.0's
in ``build/handoff/`` and release 1.1's in ``build/handoff-1.1/``, with the
same manifests and the same check of the top's views (``make handoff-900``
alone). The grade is signed off and its hand-off built from release commit
``c419470`` (*Swamphen-DPU 900 MHz grade*, "Sign-off state").

The compact outline
-------------------

The compact outline (release 1.3, levels ``dpu_compact`` and
``dpu_cluster_compact`` in sign-off) is release 1.1's function at 800 MHz on
smaller outlines (*Swamphen-DPU compact outline*). The ports, their order
along each edge, the clocks, modes, resets, port budgets and the host link's
and DRAM port's protocols are 1.1's, and the tables above stand for it except
where this section says otherwise. The outlines, the partitions' places, the
DRAM pins' places and the bump map are new. Each compact sign-off run holds
its level's ports and pin order to the 1.0 final DEF (the ``frozen`` check).

Outline and placement
~~~~~~~~~~~~~~~~~~~~~

The cluster is 608.472 x 380.160 um (231,317 um2). The partition is
136.836 x 181.170 um (24,791 um2). The rows, orientations and numbering are
1.0's.

.. list-table:: Partition origins in the compact cluster (um)
   :header-rows: 1

   * - DPU
     - Origin
     - Orientation
   * - 0, 1, 2, 3
     - (30.240, 196.020), (176.688, 196.020), (323.136, 196.020), (469.584, 196.020)
     - R0, DRAM edge north
   * - 4, 5, 6, 7
     - (30.240, 2.970), (176.688, 2.970), (323.136, 2.970), (469.584, 2.970)
     - MX, DRAM edge south

Pins
~~~~

.. list-table:: Signal pins of the compact cluster by side
   :header-rows: 1

   * - Side
     - Pins
     - Places
   * - West
     - host link, ring, TAP, clocks, resets, scan, 410 in all
     - as in 1.0, from y = 78.7 to 308.7 um
   * - North
     - ``dram0_*`` to ``dram3_*``, 174 each on M5
     - at x = 115.2 to 165.0, 261.7 to 311.5, 408.1 to 457.9 and 554.6 to
       604.4 um, 0.288 um apart, each straight out from its partition's pin
   * - South
     - ``dram4_*`` to ``dram7_*``, 174 each on M5
     - at the same x as the north row's

Within each DRAM group the pins keep 1.0's order, which is not by bit. The
partition's own DRAM pins stand at the east end of its north edge, over its
DMA engine, and the south edge keeps the cluster's bit-slice plan, 351 pins
0.380 um apart.

Supply
~~~~~~

The bumps stay on the 50 um pitch over the whole die, VDD on odd and VSS on
even multiples of 25 um, so the smaller die has 84 bumps of each net in place
of 1.0's 112 VDD and 105 VSS (``build/dpu_cluster_compact/bumps.csv``). The
cluster draws 1.1's power, so each bump carries about a third more current.
The power comes from the compact top's sign-off run in the clean-clone ``make
signoff-compact`` (power check on the cluster bench's workload, typical
corner, func), in which each partition counts with the 48.49 mW of the
compact partition's own workload run. Currents are power over 0.7 V.

.. list-table:: Supply power and current of the compact cluster at 0.7 V, typical corner
   :header-rows: 1

   * - Load
     - Power (mW)
     - Current (mA)
     - 1.1 (mA)
   * - Full load
     - 390.0
     - 557.2
     - 555.7
   * - of which the eight partitions
     - 387.9 (8 x 48.49)
     - 554.2
     - 552.6
   * - of which the top's own cells
     - 2.10
     - 3.0
     - 3.1
   * - 1.25 times full load
     - 487.5
     - 696.5
     - 694.6
   * - Full load, per VDD bump (mean)
     -
     - 6.63
     - 4.96
   * - 1.25 times full load, per VDD bump (mean)
     -
     - 8.29
     - 6.20
   * - Idle, standard cells only
     - 1.847
     - 2.64
     - 2.53

At full load the static drop is 1.35% on VDD and 1.03% on VSS at the top and
0.20% on VDD and 0.14% on VSS in the partition, against the compact bars of
2.0% and 0.4%.
The figures rest on the SRAM macros' typical-only views and are estimates.

Views
~~~~~

The hand-off holds the same views as 1.1's, built from the compact layouts
and sign-off runs. The partition's timing views are written from the sign-off
extraction of the partition (``signoff run --only parasitics``), one corner a
session, where 1.0 to 1.2 wrote them from the flow's own extraction. The top
and flat timing then read the same parasitics inside the partition.

``make handoff`` builds them in ``build/handoff-1.3/`` beside the earlier
releases' (``make handoff-compact`` alone), with the same manifests and the
same check of the top's views, which passed within 0.8 ps from the release
commit ``b56f0ef``. Each DRAM input of the partition drives one
BUFx4 next to its pin, so the pin's load in the timing view is that buffer and
a short wire, and the top's timing through the views agrees with flat timing
within 1.35 ps on every DRAM and host port (*Compact cluster: flat timing
against the top's run, port by port*).

Spare cells
-----------

Release 1.4 (levels ``dpu_spare`` and ``dpu_cluster_spare`` in sign-off) is
the compact outline with spare cells for metal-only changes (the plan's
"Spare cells"). Chip integration sees 1.3: the outlines, ports, pin shapes,
the order of pins along each edge, the partitions' places and the bump map
are 1.3's, which each spare sign-off run holds against 1.3's final DEF of its
level (the ``frozen`` check, keeping ``ports``, ``pins``, ``pin_order`` and
``outline``). The function, clocks, modes and port budgets are 1.1's, and the
sections above stand for 1.4 as for 1.3.

The spare list
~~~~~~~~~~~~~~

The hand-off holds one spare list a level, written from the final database
(``dpu_spares.tsv``, ``dpu_cluster_spares.tsv``): each spare's instance,
kind, master, clock branch for the flops, and place and orientation. The
partition has 61 groups of 15 cells and the top 48. Each group holds two
inverters, a buffer, two NAND2, two NOR2, an AOI22, an OAI22, an XOR2, an
AO22, two scan flops and two tie cells, all at the regular threshold.
``flop0`` is on the level's ungated clock and ``flop1`` on the branch named in
the list. Every spare flop is on a scan chain but the top's three on
``tck``, which join no chain, as the TAP's registers join none. Within 25 um (partition) or 50 um (top) of every cell there is a
spare of each kind, and within that distance of every flop a spare flop on
its own branch (``make spare-check-dpu``, ``make spare-check-dpu_cluster``).

How a metal-only change uses them
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A change takes the spares nearest to the logic it changes, in the right
clock branch for a flop. Every gate input comes off its tie net and onto the
nets that the change needs, and the output joins the load's net. A spare
flop's D comes off its tie net; its clock, scan enable and scan chain stay as
they are, so the flop is on the branch of the list and in its chain, and the
scan description needs no change beyond that flop's new function. The cells
stay where they are and nothing is added or resized: only the nets of the
used pins are routed again, with an incremental global route and a detailed
route of those nets. The base layers (the cells, their places and the fill)
must be equal to 1.4's, which a ``frozen`` check keeping ``base_layers``
against 1.4's database shows, beside equivalence with the changed RTL, DRC,
LVS and timing in every mode. ``flow/dpu_spare/metal_trial.tcl`` is such a
change, run before 1.4's release on a scratch copy (*Spare partition:
metal-only trial*), and the starting point for the first real one.

Used spares leave their groups short. The spare check then fails on the
kinds used wherever no other group is within the bound, which the change's
own record states.

ECO 2
-----

Release 1.5 (levels ``dpu_eco2`` and ``dpu_cluster_eco2`` in sign-off) is
release 1.4 with ECO 2, laid out again at both levels (the plan's "ECO 2").
Chip integration sees 1.4's outlines, ports, pin shapes, order of pins along
each edge, partitions' places and bump map, which each ECO 2 sign-off run holds
against 1.4's final DEF of its level. The clocks, modes and port budgets are
1.4's. The hand-off goes to ``build/handoff-1.5`` (``make handoff-eco2``), with
spare lists of 74 groups in the partition and 48 at the top, and new views.
The partition's Liberty views time two inputs of one gate that carry one
signal (such as A2 and A3 of an AO32) one by one, as sign-off's timer does;
a timer that adds a delay for such inputs switching together reads some
DRAM input paths up to 10 ps slower than the views say.

What a system sees differently from 1.4:

.. list-table::
   :header-rows: 1

   * - Where
     - 1.4
     - 1.5
   * - A thread picked right behind a run of stores to its bank
     - Replayed at every attempt while the run lasts
     - Loses to the host and their writes together at most four times; an
       unmarked store in front of a marked access is refused once
       (*Swamphen-DPU interface*, "Working memory")
   * - A host request to a bank that running threads keep busy
     - Waits behind marked core accesses, with no stated bound
     - Waits at most ``3 + 2u + d`` cycles (``u`` urgent core accesses,
       ``d`` DMA words), so the in-order host link keeps moving
   * - ``ring_req_ready`` after ``ring_rst_n`` alone
     - Rises about three ``ring_clk`` cycles after the release, also during a
       BIST run
     - Rises at the sixth or seventh ``ring_clk`` edge that samples the pin
       high, and stays low until done during a BIST run
   * - BIST_STATUS captured within three ``tck`` cycles after ``rst_n`` that
       follows a failed run
     - Can read ``0001`` with every fail bit 0, a pass
     - Reads the run's whole status or all 0

Programs see other replay counts, so REPLAYS and a kernel's cycle count can
differ from 1.4's for the same program where stores meet other accesses on a
bank.
