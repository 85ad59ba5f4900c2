dpu_cluster_900: the top laid out again at 1.111 ns
===================================================

The grade's top is synthesized from ECO 1's patched copies against the grade
partition's views and laid out by ``flow/dpu_cluster_900``, a copy of the 1.0
stages. The floorplan places the eight partitions as 1.0 does and takes every
one of the 1,802 pins from the 1.0 final DEF. The constraints are the grade's
(``constraints/dpu_cluster_900``): clk at 1.111 ns, the host link at 625 ps and
the DRAM ports at 500 ps as before, and ``rst_n`` bounded by the tester's 10 ns
in capture and shift, where the timing study found -85.4 ps flat against a
literal one-period bound. From synthesis to GDS the top takes about 5 minutes
at four threads (six for the router).

Runs
----

.. list-table:: Flow's own timing, ``func``, slow setup and fast hold (ps)
   :header-rows: 1

   * - Run
     - Partition views
     - Grid
     - Clock tree
     - Global route, repaired
     - Final setup
     - Final hold
   * - A
     - run B of the partition
     - 1.0's (M7 every 10.8 um)
     - +55.3
     - +48.9
     - +52.8
     - +19.0
   * - B
     - run C of the partition
     - M7 every 5.4 um
     - +37.4
     - +34.9
     - +35.4
     - +18.2

In both runs the worst setup path is the host input stage, which the study had
at -90.5 ps on the 1.1 layout. Synthesis at 1.111 ns built the west stage's
one-target decode in four gates where 1.1 had five or six, and left one hold
buffer on the path where 1.1 had three. Run B's final path::

     575.1 clock network delay (propagated), reference register, late
     625.0 1200.1 v input external delay
      41.6 1243.8 v input686/Y (BUFx2_ASAP7_75t_R)
      80.6 1324.4 v _13487_/Y (OR4x1_ASAP7_75t_R)
      69.5 1393.8 v _13498_/Y (AO332x1_ASAP7_75t_R)
      62.3 1456.1 v _13502_/Y (OR4x1_ASAP7_75t_R)
      32.8 1488.9 v hold7410/Y (BUFx2_ASAP7_75t_R)
      43.6 1532.5 v _13504_/Y (AO32x1_ASAP7_75t_R)
     507.8 clock network delay (propagated), u_host_west.u_input.out_data[153], early
     35.42   slack (MET)

The static drop of run A, from a sign-off run of the power and IR checks
alone, was 1.765% on VDD at the workload against the bar of 2.0%, at DPU 1
(311.7, 284.4 um), over the partition. At 1.25 times full load that is 2.207%,
inside the top's share of 2.5% but close to the 2.25% that the IR sum's margin
allows. Run B doubles the M7 straps that land on the partitions' M6 pins. The
global route of run B ends with 12 gcells over capacity by one track (5 in run
A) before the detailed router, and the central channel's fill at global route
is at most 57.8% (mean 46.1%) against the plan's 80%.

The host input stage
--------------------

We tried the fixes that the study planned for the host inputs on run B's
placement, each judged at the clock tree stage on estimated wires (``func``,
slow corner), against +37.4 ps for run B itself at that stage.

.. list-table::
   :header-rows: 1

   * - Try
     - Change
     - Setup (ps)
     - What the path showed
   * - 1
     - the 330 logic cells between the host input pins and their first
       registers in SLVT, with an SLVT clock trunk
     - +45.3
     - the decode fell from 290 to 174 ps, but the mask bit's short branch
       into its own register then missed hold, and hold repair put five
       buffers (146 ps at the slow corner) on the port's net, ahead of the
       decode
   * - 2
     - as 1, with the host ports' nets held from repair
     - +39.8
     - the five buffers moved behind the port buffer, still ahead of the OR4
       that the short and long paths share
   * - 3
     - as 2, with hold buffers inserted in front of every host input register
       short of 20 ps of hold
     - +50.2
     - 960 buffers and a 14.5 minute stage; the worst register's own D pin
       took five, since short paths from other ports end there too
   * - 4
     - the SLVT clock trunk alone
     - +26.4
     - the top's insertion fell from 577 to 493 ps mean and the derate spread
       on the host path from 70 to 66 ps, while repair took another path
       through the RVT decode

Tries 1 to 3 gained 2 to 13 ps at the clock tree stage, and try 4 lost 11 ps.
Changes upstream moved the same path by 17 ps between runs A and B, so gains
of that size say little, and try 3, the largest, costs 960 buffers. The grade
keeps 1.0's clock buffers and lets repair size the decode. The path is bound
by hold as much as by setup: the input's minimum delay is 0 against the mean
clock arrival, so every short branch behind a port needs about 50 ps of delay
at the fast corner, and any branch that shares a gate with the decode passes
that delay on to it. Only an RTL change that registers the mask before the
decode would separate the two, and the slack does not call for one.

Channel overflow
----------------

Run A's route stage ended its global route with 5 gcells over capacity by one
track, run B's with 12, and the clean-clone ``make signoff`` of ``8d324a7``
(the grade's signed layout) with 23, by one or two tracks, almost all in the
central channel around x = 116 to 118 um, where column 0's stage sits. The
detailed router finished each time with no violation, and the channel's fill
stayed at or under 60% (``route_channel.rpt``). 1.0's route left none. The
doubled M7 straps of run B bring twice as many via stacks down to the rails
in the channel, so we tried feeding each rail from every sixth strap instead
of every third, which keeps 1.0's density of stacks. On the same partition
views as the clean-clone run it left 14 gcells over, by up to two tracks, and
the top's setup fell from +54.2 to +18.5 ps on the host input path as the
placement shifted. It was not kept; the overflow stands as an open item.

Pins
----

The first sign-off run of run B failed ``frozen`` on 175 pins::

    FAIL  frozen       3 of 4 items passed, 81 s
            fail pins: 175 changes: host_req_addr[10] (was M6 0.0 195.072 0.069 195.104,
            is M6 -0.001 195.072 0.069 195.104) ...

The floorplan had placed each pin by ``place_pin`` on its centre and size,
which rounds a shape of odd width (the M6 pins are 69 nm wide) one unit to the
west. The footprint procedure now draws each pin's box as the 1.0 DEF has it,
with its placement status. A floorplan with it matched all 1,802 pins of the
1.0 top and all 525 of the 1.0 partition. The run's other checks went on to
the end on the same layout (below).

Not checked
-----------

Runs A and B were not taken to a whole sign-off run with the corrected pins in
the working tree; the clean-clone ``make signoff`` gives the grade's figures.
