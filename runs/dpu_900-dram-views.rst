dpu_900: DRAM ports, flat timing against the partition's views
===============================================================

Each DPU's DRAM bank ports run from registers inside the partition to the
cluster's die edge through one input or output buffer of the top. The top's
sign-off times each partition by its Liberty view, in which the partition's
clock insertion, its internal wires and its first or last register stage are
folded into one setup, hold or clock-to-output arc a pin. Flat timing reads
both netlists and both SPEFs instead. On the grade's build of the clean-clone
``make signoff`` of ``8d324a7`` the two disagree on these ports by -12.1 to
+15.1 ps at the slow corner and by -7.7 to +8.8 ps at the fast corner, in
``func`` (flat minus sign-off slack). Release 1.1 showed up to 12.4 ps. We
read the worst paths side by side to find the cause.

What was run
------------

Scratch timing sessions, kept out of the project, each at one thread:

* flat, by sourcing ``scripts/targets/flat_timing.tcl`` with the grade's
  inputs of ``make g900-flat-timing`` and reporting each DRAM port's path.
  Their group and slack lines equal those of the grade's flat-timing run at
  both corners;
* the top with the partition's views, reading the libraries, layout, SPEF and
  SDC of the top's sign-off session. Every one of the 2,784 DRAM port checks
  came within 0.001 ps of the sign-off run's own table;
* the partition alone with its views' SDC, less the port budgets, at the pin
  slews and loads of the top's run, once with the SPEF that the views were
  written from (``6_final.spef``) and once with the sign-off extraction.

The widest gap
--------------

At the slow corner the widest gap is setup from ``dram0_rd_data[11]`` into
``g_dpu[0].u_dpu/u_dma.buffer_word[1][75]``, +15.1 ps by port slack. The view
session's worst edge there is a rising input (202.5 ps) and the flat one's a
falling input (217.6 ps). Edge for edge the gap is +17.1 ps rising and +9.4 ps
falling. The rising path is compared below. Times are in ps, loads in fF, and
the launch is the top register that the budgets count from in both runs
(``g_column[0].u_column.u_request.out_data[131]$_DFFE_PP_/CLK``).

.. list-table:: Setup from ``dram0_rd_data[11]`` (rising), func, slow
   :header-rows: 1

   * - Stage
     - Sign-off, partition as view
     - Flat
   * - Reference register clock, late
     - 610.0
     - 610.0
   * - Input delay (``clk``, reference pin)
     - 500.0, port at 1111.6
     - 500.0, port at 1111.6
   * - ``input4`` (BUFx2) at the top: delay, load, output slew
     - 71.7, 19.9, 125.4
     - 60.3, 19.0, 126.5
   * - Wire after ``input4``
     - 2.5 to the pin (slew 125.5), arrival 1185.8
     - 21.1 to ``rebuffer3615/A`` (slew 138.0), arrival 1193.0
   * - Inside the partition to D
     - in the view's arc
     - ``rebuffer3615`` 67.0, ``_27145_`` 74.5, ``_27486_`` 38.5, wires
       20.5, D at 1393.6
   * - ``clk`` at the partition, early
     - 1453.5 at the pin (top buffer load 7.04, slew 16.5)
     - 1452.6 at the top buffer (load 6.80), 1454.4 at ``clkbuf_0_clk/A``
   * - Insertion to the register's CLK
     - in the view's arc
     - 223.1, CLK at 1677.4
   * - Uncertainty
     - 35.0
     - 35.0
   * - Setup
     - 30.2 (view table at 16.5 / 125.5 ps)
     - 29.3 (register)
   * - Required / arrival
     - 1388.3 / 1185.8
     - 1613.2 / 1393.6
   * - Slack
     - 202.5
     - 219.6

Causes
------

The 17.1 ps of the rising path split into four parts, which add up exactly:

* The boundary's parasitics, +8.9 ps. The view gives ``dram_rd_data[11]`` the
  whole internal wire as pin capacitance (19.6 fF), so the top's ``input4``
  drives a lumped load and takes 71.7 ps, where in the flat run the same
  buffer is shielded by the wire's resistance and takes 60.3 ps. The view then
  times the internal wire from an ideal ramp at the pin, which arrives at
  ``rebuffer3615/A`` with a 167 ps slew instead of 138 ps. The flat data reach
  the first internal cell 6.7 ps earlier and the register 9.4 ps earlier. On
  the clock side the view's 7.25 fF clock pin loads the top's clock buffer a
  little more than the real net does, and the flat capture edge is 0.6 ps
  earlier, which costs 0.6 ps.
* The view's arc, +8.5 ps. The rising setup table of this pin lies 9.1 ps
  above the partition's own timing with the same SPEF, libraries and derates,
  at each of the five grid points checked (clock slew 10 and 20 ps, data slew
  0, 80 and 160 ps). Linear interpolation between the grid points is 0.7 ps optimistic
  at the path's slews, which leaves +8.5 ps. The 9.1 ps offset is not a
  derate, an uncertainty or a second endpoint, and its cause was not found.
  The falling setup table of the same pin and every other arc checked (setup
  and hold of two more inputs, clock-to-output of two outputs) match the
  partition's timing within 0.9 ps. The clock-to-output tables hold delays
  without derate, and the top's 1.05 and 0.95 bring them back to the
  partition's figures.
* Extraction, -0.3 ps. The views are written from ``6_final.spef``, while
  flat timing and the partition's own sign-off read the sign-off extraction.
  ``6_final.spef`` carries 6% more capacitance over all nets and 11% more on
  the clock nets, and gives some long routes a shorter wire delay.
* The port reference, 0 ps. Both runs count the budgets from the same top
  register, with the same arrival, at both corners.

The internal clock insertion itself is modelled faithfully. It moves only
through the extraction term above.

Output hold at the fast corner
------------------------------

The widest output hold gap at the fast corner is ``dram1_cmd_addr[8]``
(rising), 129.3 ps by the views and 134.6 ps flat, +5.2 ps. The budgets count
from ``g_column[2].u_column.u_request.out_data[24]`` at 335.2 ps in both runs.
The view's early clock-to-output arc (240.6 ps with the top's 0.95) is within
0.4 ps of the partition's own figure with the same SPEF. The sign-off
extraction makes the path 5.3 ps slower: the long net from ``_20743_`` to the
output buffer ``output4697`` takes 27.4 ps instead of 22.5 ps, and the
register's clock arrives 1.4 ps later. The boundary takes back 0.5 ps.

The other kinds of port follow the same pattern.

.. list-table:: Contributions to flat minus sign-off slack (ps), func
   :header-rows: 1

   * - Path
     - Gap
     - View's arc
     - Extraction
     - Boundary
     - Port reference
   * - ``dram0_rd_data[11]`` setup, slow, rising
     - +17.1
     - +8.5
     - -0.3
     - +8.9
     - 0
   * - ``dram2_rd_data[3]`` hold, slow, falling
     - -12.1
     - +0.1
     - +4.1
     - -16.3
     - 0
   * - ``dram4_cmd_addr[28]`` setup, slow, rising
     - +10.9
     - -0.4
     - +9.6
     - +1.7
     - 0
   * - ``dram1_cmd_addr[8]`` hold, fast, rising
     - +5.2
     - +0.4
     - +5.3
     - -0.5
     - 0

Inputs are governed by the boundary. The lumped pin capacitance makes the
views pessimistic for setup and optimistic for hold, on the same ports
(``dram_rd_data[3]`` of several DPUs reads +13.7 ps setup and -12.1 ps hold).
Outputs are governed by the extraction. At the slow corner the heavier
``6_final.spef`` makes the views' clock-to-output later for both checks
(median +6.7 ps setup, -5.5 ps hold over 848 ports). At the fast corner the
long nets' higher resistance in the sign-off extraction makes some paths
slower flat, hence +5.2 ps on hold.

Cause and what follows
----------------------

Three causes add up to every gap read, and the port reference is not one of
them. The boundary term comes from the format: a Liberty pin carries a
capacitance and no wire, so a long wire right behind a pin is lumped. It makes
the views pessimistic on input setup and optimistic on input hold. The
extraction term comes from the flow: the views are written from the flow's
own ``6_final.spef``, while the partition's sign-off and flat timing read the
sign-off extraction, which has 6% less capacitance over all nets and 11% less
on the clock nets. The third is a 9.1 ps offset in one rising setup table,
pessimistic, whose cause we did not find.

The extraction term would call for writing the views from the sign-off
extraction, so that the top's sign-off, the partition's and flat timing read
one extraction. We did not make that change in release 1.2. The views come
before the partition's sign-off in the flow because the top's layout is
built against them, so new views mean laying out the top again, which this
release does not do. Every DRAM path is also timed flat on the sign-off
extraction of both levels in every release, and ``make g900-flat-timing``
fails on any negative DRAM slack: its worst DRAM figures on the grade are
+57 ps setup and +19 ps hold. The change stays listed for the next layout of
the grade, with the boundary term, which only a buffer at each DRAM input pin
of the partition would shrink.

Not checked
-----------

* Only ``func`` at the slow and fast corners was compared. Capture, bist,
  shift and the typical corner were not.
* The 1.1 layouts were not examined again, so their gaps were not split.
* The views were not written again from the sign-off extraction, so the gain
  of that change is not measured.
* Only one pin's setup table was checked across its grid, other pins at one
  slew pair each.
