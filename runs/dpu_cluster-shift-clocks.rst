dpu_cluster: shift clocks at the partitions' pins
=================================================

In shift the tester drives ``clk`` and ``ring_clk`` as one clock, and both
levels time every path between them. The partition signed off alone, but flat
timing of both levels missed hold in shift at the fast corner::

    TARGET flat_hold/shift/fast -0.015 0 FAIL

The worst paths ran inside a ring stop between its ``clk`` and ``ring_clk``
registers, in both directions: from ``rsp_rdata[28]`` to ``answer_data[28]``
in DPU 0 (-14.9 ps) and from ``req`` to ``u_sync_req.stage1`` in DPU 2
(-10.3 ps). The top built the two clocks as two trees from two pins. At the
partitions' pins ``ring_clk`` came 34 ps after ``clk`` at DPU 0 and 49 ps
before it at DPU 2 at the fast corner, OCV included, and 5 to 29 ps before it
at the slow corner by the midpoints. Two trees with no common wire also carry
5% OCV each, 23 ps at the fast corner and 37 ps at the slow one over about
230 and 370 ps of insertion, so even a perfect match of the midpoints would
have left too little of the partition's own margin.

Fix
---

The two pins now share a net in shift. Right after the tree is built, the top's
clock stage puts a mux (AO22x2 and an inverter for the select) beside each
partition's ``ring_clk`` pin. With ``scan_en`` high it passes the net of the
partition's ``clk`` pin, after the root gate and its buffer; with ``scan_en``
low it passes the ``ring_clk`` tree. Every mode holds ``scan_en`` by case
analysis, so each mode sees one clock at each pin. The equivalence and RTL
checks hold ``scan_en`` at 0, where the mux is a wire of ``ring_clk``.

``ring_clk`` then follows ``clk`` by one mux delay at every corner. The top's
flow reports it after the tree and after extraction
(``reports/6_final.shift_pins.txt``; the worst figure credits the common net,
as hold does):

.. list-table:: ``ring_clk`` after ``clk`` at the partitions' pins, after extraction (ps)
   :header-rows: 1

   * - Corner
     - By midpoints, all eight partitions
     - Worst for hold
   * - slow
     - 23.5 to 23.8
     - 25.8
   * - fast
     - 13.1 to 13.4
     - 14.6

The plan states the budget, 0 to 40 ps at the partitions' pins, and the
partition's shift constraints add 40 ps to the hold uncertainty from ``clk``
into ``ring_clk``. The partition's hold repair absorbed it with a few buffers on
the ring stop's crossing registers.

The cluster's own pins get a budget too, 50 ps either way, as hold uncertainty
between the two clocks in the top's shift constraints. In shift the cluster's
``ring_clk`` pin now clocks only the top's own ring registers.

One side effect had to be met. With 40 ps more hold from ``clk`` into
``ring_clk``, a scan input that feeds a ``ring_clk`` register first got hold
buffers, and the same path is bounded in func as a crossing of 1,250 ps after
the port's 65% input delay. Between the two, the partition's run missed hold
on ``scan_in[6]`` by 5.8 ps. A scan input changes no earlier than 40% of the
period, where the tester drives the cluster's scan inputs, and every hop
between partitions leaves a lockup latch that opens at 50%, so the
partition's constraints and its port budget now give ``scan_in`` that earliest
arrival. The trial before it, a false path on ``scan_in``'s setup into ``clk``
registers, left the crossing into ``ring_clk`` registers unbounded, which the
sign-off command's ``constrained`` check rejects.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - ``ring_clk`` against ``clk`` at the partitions' pins, fast
     - -49 to +34 ps, two trees
     - +13.1 to +14.6 ps, one net and a mux
   * - Flat hold in shift at the fast corner
     - -15 ps
     - +17 ps (*dpu_cluster: flat timing*, ``make signoff``)
   * - Partition's sign-off, setup / hold
     - +64.3 ps / +15.0 ps (run 6)
     - +120.2 ps / +18.5 ps (run 7, ``make signoff``)

Not checked
-----------

The mux switches the clock of every ring stop when ``scan_en`` changes. No
timing mode covers that switch, so the scan protocol asks for ``scan_en`` to
change only while both clocks are low (*Swamphen-DPU scan test*). The scan
shift simulation runs without delays and does not see a glitch there.
