dpu_cluster: flat timing
========================

``make flat-timing`` reads the top's final netlist and each partition's final
netlist under its instance, with the parasitics of both levels' sign-off runs
(each partition's SPEF read once a copy with its instance path), and times
every mode at the slow and the fast corner in a session of its own, under the
top's constraints. It compares each figure with the top's own sign-off run,
which times the partitions by their Liberty views.

Release 1.0
-----------

In ``make signoff`` from a clean clone of commit ``26958f4`` every check
passed:

.. list-table:: Worst slack, flat and in the top's run (ps)
   :header-rows: 1

   * - Mode
     - Setup slow
     - Setup fast
     - Hold slow
     - Hold fast
   * - func, capture, bist
     - +30 (top +49)
     - +317 (+327)
     - +49 (+49)
     - +17 (+17)
   * - shift
     - 0 (0)
     - 0 (0)
     - +49 (+49)
     - +17 (+17)

Hold in shift at the fast corner went from -15 ps to +17 ps. In shift each
partition's ``ring_clk`` pin now takes the net of its ``clk`` pin through a mux
(*dpu_cluster: shift clocks at the partitions' pins*), and the partition's
shift constraints carry the 40 ps budget for it. Flat hold now equals the top's
own figure in every mode. Setup in func is 19 ps worse flat than by the views, on
the top's own input path from ``host_req_dpu[3]`` into the west stage, which
is also the top's worst path in its own run. The port's input delay is counted
from the mean clock arrival over the registers, and flat timing counts the
partitions' registers in that mean too; we did not look further into the
difference.

Every driver has parasitics. The 85 drivers that the first runs reported
without them are carry outputs of adder cells that drive nothing, so they have
no wire and no entry in either SPEF. The sessions give them an empty pi model,
and any other driver without parasitics, or with parasitics on one side of a
partition's boundary only, fails the run::

    TARGET flat_parasitics/func/slow 0 0 PASS
    func/slow: 85 outputs that drive nothing get an empty pi model

``make bad-flat-parasitics`` drops one loaded net (the partition's ``clk``
net) from the partition's SPEF, and the check fails as it must::

    flat-parasitics: TARGET flat_parasitics/func/slow 32 0 FAIL

First run
---------

The first run, on commit ``262d136``, used the runs of
*dpu_cluster: sign-off* (seventh run) and *DPU: sign-off runs* (run 6).

.. list-table:: Worst slack, flat and in the top's run (ps)
   :header-rows: 1

   * - Mode
     - Setup slow
     - Setup fast
     - Hold slow
     - Hold fast
   * - func, bist
     - +103 (top +90)
     - +346 (+338)
     - +50 (+53)
     - +14 (+17)
   * - capture
     - +22 (+90)
     - +346 (+338)
     - +50 (+53)
     - +14 (+17)
   * - shift
     - 0 (0)
     - 0 (0)
     - +17 (+53)
     - **-15** (+17)

The check fails on hold in shift at the fast corner::

    TARGET flat_hold/shift/fast -0.015 0 FAIL

Hold in func and bist is 3 ps worse flat than by the views, about the margin
that the closing notes of the sign-off command give for a block inside its top.
Setup in capture is 68 ps worse flat. Its binding path runs from ``rst_n``,
which scan mode takes straight to every register, to DPU 7's working memory
write-back register, a path that the partition's view shows only to its pin.

The status chain meets with room. Its worst hop, from DPU 5's last fail bit to
DPU 4's first along the south row, has +153.4 ps at the slow corner in func.

Hold in shift
-------------

The ten worst shift hold paths all run inside a partition, from a clk register
of the ring stop to a ring_clk register (for example
``g_dpu[4].u_dpu/u_ring_stop.rsp_rdata[28]`` to ``answer_data[28]``, -14.5 ps).
In shift the two clocks are one, so the path is timed. At the fast corner the
top delivers ring_clk to the partition's pin at 249.9 ps and clk at 216.1 ps,
34 ps later, while the partition's own run, with both pins ideal, leaves these
paths 15 ps. At the slow corner ring_clk reaches the pins 5 to 29 ps before clk,
and the same paths pass.

These paths end on D pins, which ``scan_en`` deselects for the whole of shift,
and the chains' own crossings between the clocks go through lockup latches with
half a cycle of margin. The scan shift simulation of the final netlists passes.
The miss therefore costs no pattern, but the check stays failed and the item is
in the pending list. Either the top's ring_clk tree is balanced to clk at the
partitions' pins at both corners, or both levels' shift constraints cut the D
pins of scan flops with the scan enable as proof.

We tried a third way in one partition build: 45 ps of hold uncertainty between
clk and ring_clk in the partition's shift constraints, so that its repair would
leave room for the top's skew. The uncertainty also covers the ``scan_in``
ports, which the constraints time on clk, into the ring stop's ring_clk flops.
Hold repair put four buffers on that path, and its setup in func, bounded at
1,250 ps, fell from +64.3 ps in the partition's sign-off to +6.0 ps, while shift hold at the
fast corner still read -0.1 ps at the flow's extraction::

    6_final slow          setup WNS     6.0 TNS       0.0  hold WNS    41.3 TNS       0.0
    6_final shift_fast    setup WNS   798.1 TNS       0.0  hold WNS    -0.1 TNS      -0.1

The change was taken back and the partition rebuilt as signed off.

Not checked
-----------

The flat sessions take the top's constraints alone. The SRAM macros carry the
partition's 10% derate on their typical view.
