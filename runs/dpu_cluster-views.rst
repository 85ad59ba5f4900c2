dpu_cluster: hand-off views
===========================

``make handoff`` gathers what chip integration needs of both levels into
``build/handoff/dpu`` and ``build/handoff/dpu_cluster``: the final database,
DEF, GDS and netlist, the LEF abstract, a Liberty view at the slow, typical and
fast corners, the sign-off run's parasitics at each corner, and every mode's
constraints written out flat. A ``manifest.tsv`` in each folder lists every
file with its size, sha256, source and the run that made it, under the git
commit and whether the tree was clean. The partition's LEF and Liberty come
from its own flow. The top's are written here, each in a session of its own,
on the final layout with the sign-off parasitics of the same corner and the
``func`` constraints without ``set_driving_cell``, as for the partition.

Nothing upstream is rebuilt. Each source is copied when its content differs,
and every session reads the copies. A file that a sign-off run read (the DEF,
the GDS and the partition's views) must have the sha256 that the run's report
gives, because the parasitics in the folder come from that run.

Release 1.0
-----------

The hand-off of release 1.0 ran in the clean clone of commit ``26958f4``
right after its ``make signoff`` (both levels SIGNOFF PASS), in 43.8 s. Both
manifests record the tree as changed in 7 tracked files, which are the files
that ``make signoff`` itself rewrites: the scan chain descriptions and the
recorded figures. Every mode's SDC matched the one that sign-off wrote (0
differences), and the view check passed at every corner::

    slow: worst setup slack in func, this session 47.0 ps, sign-off 48.5 ps  ok
    slow: worst hold slack in func, this session 47.0 ps, sign-off 48.7 ps  ok
    typ: worst setup slack in func, this session 230.8 ps, sign-off 231.8 ps  ok
    typ: worst hold slack in func, this session 31.7 ps, sign-off 31.7 ps  ok
    fast: worst setup slack in func, this session 327.4 ps, sign-off 327.4 ps  ok
    fast: worst hold slack in func, this session 16.6 ps, sign-off 16.6 ps  ok
    views: PASS (0 failures, tolerance 2.0 ps)

The most optimistic arc was 0.6 ps, the hold of ``host_req_data[44]`` at the
slow corner. The LEF's outline equals the DEF's die (786.078 x 380.16 um), its
410 west-edge pin shapes are on M4 and M6, and the 696 north and 696 south
DRAM pins are on M5.

First trial
-----------

The sections below describe the first trial, on a copy of both levels and
their sign-off runs built at commit ``262d136`` (the partition's sign-off PASS
and the top's OPEN), into ``build/trial/handoff``. It ran from an export of that commit with the
hand-off's files added, because the working tree's constraints had changed
since the sign-off runs (see *Mode constraints*). It took 50.2 s from an
empty folder on four threads, and both manifests record the tree as clean.
The three corners' SPEF of each level are the same file, since sign-off extracts
once with the kit's one rule set.

Liberty against the top's own timing
------------------------------------

The check compares the top's Liberty with the top's own timing of the host
link (``host_req_*``, ``host_rsp_*``), DRAM (``dram0_`` to ``dram7_``) and
ring ports (``ring_req_*``, ``ring_rsp_*``), 1,759 ports at each corner. It
compares clock-to-output at the latest and earliest arrival, and setup and
hold at the inputs. The top is timed on the final layout with the sign-off
parasitics, first under the sign-off constraints as they stand. That session
gives the worst slack, held against the run's ``report.json``, and the slew
that each port's driving cell makes. A second session reads the view's
constraints and gives each input those slews as its transition, and its
arrival and required times at the pins are what the Liberty must reproduce.
The sign-off reports themselves hold only the worst paths of each group, so
they give no figure for most ports.

.. list-table:: Worst slack in func under sign-off's constraints, this session against sign-off (ps)
   :header-rows: 1

   * - Corner
     - Setup
     - Sign-off
     - Hold
     - Sign-off
   * - slow (SS)
     - +90.1
     - +90.2
     - +52.7
     - +52.7
   * - typical (TT)
     - +252.8
     - +253.0
     - +32.6
     - +32.6
   * - fast (FF)
     - +337.9
     - +337.8
     - +16.5
     - +16.8

Each arc is looked up at the slews of the clock port and of the data port and
at the port's load, as a timer does. A port's optimism is how much earlier
the Liberty puts an output's latest arrival, later its earliest, or how much
less setup or hold it asks than the top's own timing does. The check fails on
any port and edge that is more than 2 ps optimistic. The tables came within
0.7 ps of the top's timing on this layout, and 2 ps stays well under the 8 ps
hold uncertainty that every check carries.

.. list-table:: Most optimistic port of any group (ps; negative is pessimistic)
   :header-rows: 1

   * - Corner
     - Clock-to-output, late
     - Clock-to-output, early
     - Setup
     - Hold
   * - slow
     - -0.2
     - -0.2
     - +0.5 (``ring_req_dpu[0]``)
     - +0.6 (``host_req_addr[11]``)
   * - typical
     - -0.1
     - 0.0
     - +0.4 (``host_req_valid``)
     - +0.4 (``ring_req_addr[0]``)
   * - fast
     - 0.0
     - -0.3
     - +0.2 (``host_req_data[60]``)
     - +0.3 (``host_req_addr[11]``)

The check passes at every corner::

    views: PASS (0 failures, tolerance 2.0 ps)

How the arcs are read
---------------------

The first reading timed the top under the sign-off constraints alone, took
the clock driver's delay off the outputs' arrivals, and looked the arcs up at
the load alone. It put the outputs' latest arrival up to 50 ps too early.
Three things were behind it. The first shows in the top's path reports, and
the other two were confirmed on a netlist that holds only the top's Liberty
cell.

* A driving cell adds its own delay between the input delay and the pin
  (12 ps on ``clk`` at the slow corner), which no arc counts. The second
  session therefore uses the drivers' slews without the drivers.
* The timer adds the output pin's own capacitance, which stands for the top's
  wire to the port (up to 1.7 fF on the host link), to the load. Left out, it
  made the host link's outputs up to 5.9 ps early.
* The clock-to-output arcs come out without the 5% OCV derates, while setup
  and hold arcs include them. With ``set_timing_derate -early 0.95 -late
  1.05``, the timer derates the cell's arcs like any other cell's, and
  ``host_rsp_data[80]`` went from 776.2 ps to 815.0 ps. The check therefore
  applies the derates of the written ``func`` constraints to those arcs.

.. list-table:: Most optimistic port at the slow corner, by reading (ps)
   :header-rows: 1

   * - Reading
     - Late output
     - Early output
     - Setup
     - Hold
   * - Sign-off constraints, load alone
     - +50.1
     - +46.8
     - +6.7
     - +1.1
   * - Drivers' slews, derated, load alone
     - +5.9
     - -0.6
     - +0.5
     - +0.6
   * - Drivers' slews, derated, pin capacitance added
     - -0.2
     - -0.2
     - +0.5
     - +0.6

Chip integration must therefore time the top's Liberty with the same 5%
derates. Without them its clock-to-output is about 5% short, up to 47 ps at
the slow corner (``dram0_cmd_len[1]``). With an ideal clock the timer starts
the cell's arcs 624 ps early at the slow corner, taking off the clock
insertion delay that the cell gives, so only propagated clocks give the
figures above.

LEF
---

The abstract's outline is 786.078 x 380.16 um, the DEF's die from (0, 0). Its
1,802 signal pins are those of the DEF. All 410 pins of the host link, ring,
TAP, clocks, resets and scan lie on the west edge, 233 on M4 and 177 on M6.
Each ``dramK_`` pin lies on the north edge for DPUs 0 to 3 and on the south
edge for 4 to 7, 696 on each, all on M5. Each lies at the x of its
partition's ``dram_`` pin within 0.5 nm, inside that partition's span, on the
partition pin's layer.

Mode constraints
----------------

Each mode's constraints are read on the final layout with the sign-off
parasitics at the slow corner and ``::clock_tree_built`` set, and written out
flat. Every line is then held against the constraints that sign-off's run of
the same mode wrote at the slow corner, with times in ps on one side and ns on
the other. All eight files matched (1,584 to 1,590 lines in the partition,
5,419 to 5,435 in the top). The reference register that ``at_mean_arrival``
picks for each clock may differ from sign-off's only where the two registers'
clock arrivals lie within 1 ps.

.. list-table:: Reference registers at the slow corner, every mode alike
   :header-rows: 1

   * - Level
     - Clock
     - Written
     - Sign-off
     - Arrival gap (ps)
   * - dpu
     - clk
     - ``u_dispatch.thread_pc[171]``
     - ``u_execute.ma_stop``
     - +0.05
   * - dpu
     - ring_clk
     - ``u_ring_stop.answer_data[21]``
     - ``u_ring_stop.answer_data[14]``
     - -0.45
   * - dpu_cluster
     - clk
     - ``g_column[1].u_column.bist_payload[14]``
     - the same
     - 0.00
   * - dpu_cluster
     - ring_clk
     - ``u_ring_master.ring_rsp_data[10]``
     - ``u_ring_master.request_dpu[2]``
     - -0.53
   * - dpu_cluster
     - tck
     - ``u_tap.dr_shift[63]``
     - ``u_tap.dr_shift[78]``
     - -0.19

The same run on the working tree stopped at five of the eight files. The
partition's ``scan_in`` inputs now have a minimum input delay of 40% of the
period (500 ps in func, capture and bist, 4,000 ps in shift) where sign-off
ran with 0, and both levels' shift constraints add hold uncertainty between clk and
ring_clk (4 lines in the partition, 8 in the top)::

    sdc: (500.0,) against (0.0,): set_input_delay # -clock [get_clocks {clk}] -min -add_delay ... [get_ports {scan_in[0]}]
    sdc: build/trial/handoff/dpu/dpu_func.sdc differs from .../signoff/dpu/timing/func/SS/effective.sdc (1589 lines, 16 differences)

A hand-off of these constraints needs both sign-off runs again.

Failing inputs
--------------

``make handoff-check-faster`` runs the check on a copy of the slow view with
the late clock-to-output arc of ``host_rsp_valid`` made 5 ps faster, and
passes only if the check fails::

    FAIL slow: c2o max of host_rsp_valid (rise) is 4.7 ps optimistic (Liberty 851.7, top 856.4)
    FAIL slow: c2o max of host_rsp_valid (fall) is 4.6 ps optimistic (Liberty 848.8, top 853.4)
    views: FAIL (2 failures, tolerance 2.0 ps)

A copy of the LEF with ``host_req_valid`` moved 0.5 um off the west edge
failed with ``LEF: host_req_valid off the west edge at x 0.5``, and one with
the outline 0.24 um taller failed on the outline and on all 696 north-edge
pins.

Commands
--------

From the export of commit ``262d136``, with ``GIT_DIR`` set to the
repository's own::

    make -f Makefile -f scripts/handoff.mk handoff handoff-check-faster \
        HANDOFF_DIR=build/trial/handoff \
        HANDOFF_DPU=build/trial/dpu HANDOFF_CLUSTER=build/trial/dpu_cluster \
        HANDOFF_SIGNOFF=build/trial/signoff \
        HANDOFF_NOTE="layouts and sign-off runs from build/trial, built at commit 262d136..."

The defaults take ``build/dpu``, ``build/dpu_cluster`` and ``build/signoff``
and write ``build/handoff``. The check's full report is
``build/handoff/work/dpu_cluster/views_check.txt``.

Not checked
-----------

* The top's Liberty is written in ``func`` alone, as the partition's is, and
  the check covers ``func``. Ports outside the three groups (TAP, scan, resets)
  are not compared.
* When writing the model, the place-and-route tool leaves out exceptions given
  with ``-through`` or ``-to``, so arcs that such exceptions cover can be
  tighter than the top's timing. No compared port showed it, and the others
  were not looked at.
* The mode constraints are written at the slow corner. Sign-off's typical and
  fast runs pick other reference registers (for clk in the top,
  ``bist_control[3]`` and ``u_request.load[3]`` of ``g_column[1]``).
* The partition's LEF and Liberty are handed off as its flow wrote them and
  as the top's sign-off read them. This check does not hold them against the
  partition's own timing.
* The database is not held against the DEF. Sign-off reads only the DEF, and
  both come from the same final session.
* The LEF check covers outline, pin sides, layers and the DRAM pins' places,
  not obstructions, pin sizes or antenna data.
