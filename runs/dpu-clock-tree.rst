DPU: clock trees at the clock entry
===================================

The clock stage (``make clock-dpu``, ``flow/dpu/clock.tcl``) builds the clk and
ring_clk trees of the placed partition and repairs it in all four modes at the
slow and the fast corner. The five clock gates (pipeline, DMA, working memory,
instruction memory, register file) are moved into a column just above the clk
pin, at x = 87.8 um and y = 1.1 to 2.2 um, and fixed there, so every gated
branch starts at the root. The trees are built at the slow corner with clock
wires valued on M5, a skew bound of 30 ps and a slew aim of 55 ps at the
registers. The port budgets are read again once the trees stand, so that they
count from the mean arrival, and the repair then runs with a setup margin of
15 ps and a hold margin of 20 ps.

Macro clock pins
----------------

The first version took the SRAM clock pins off their gated nets before the
tree and hung each macro back on the register tree afterwards, with a buffer
of its own beside the pin, driven from the net that feeds the nearest leaf
buffer. With this tree builder that made the macros late, because the feeding
nets run far from the pins. Left on their gated nets, the builder gives each
macro pin a leaf buffer of its own in its branch, balanced with the
registers. Both runs below used the same placement (3,399 flops) and a hold
margin of 15 ps. Latencies are placement estimates at the slow corner.

.. list-table::
   :header-rows: 1

   * - Macro clock pins
     - Registers (ps)
     - Macros (ps)
     - Hold buffers
     - Setup WNS (ps)
   * - Taken off and hung back by a buffer each
     - 216 to 266
     - 274 to 323
     - 971
     - +102.7
   * - Left on their gated nets
     - 218 to 239
     - 237 to 241
     - 323
     - +110.5

The flow therefore leaves the macro pins connected, and the tree report lists
the macros' arrival beside the registers' so that a drift shows.

ring_clk against clk
--------------------

In shift, clk and ring_clk are one 100 MHz tester clock, and the ring stop's
crossings and the lockup latches are timed between them. The builder made the
ring_clk tree 90 to 106 ps deep against about 240 ps for clk, and it does not
balance the two, whichever mode is loaded. The stage therefore puts a chain of
BUFx4 cells at the ring_clk port until one more would clock the ring registers
later than the clk registers. The first rule took the chain length nearest to
clk's mean, which came out late, and failed hold after extraction:

.. code-block:: text

    Startpoint: scan_in[6] (input port clocked by clk)
    Endpoint: u_ring_stop.answer_data[4]$_SDFFE_PP0P_ (rising edge-triggered flip-flop clocked by ring_clk)
    Mode: shift  Corner: shift_fast
                     -9.96   slack (VIOLATED)

That flop is the first of chain 6 and takes scan_in[6] straight from its port.
In func the same path is a crossing bounded by 1,250 ps that starts from the
port's 65% input delay, so it had the least setup slack of the partition and
could not take hold buffers. A ring_clk tree a little early costs only hold
buffers on the ring stop's own crossings, which have setup to spare.

.. list-table::
   :header-rows: 1

   * - Chain rule
     - Buffers
     - ring_clk / clk mean, slow (ps)
     - Hold, shift fast, extracted (ps)
   * - Nearest to clk
     - 8
     - 292.6 / 281.9
     - -10.0
   * - Never later than clk
     - 7
     - 268.5 / 281.9
     - +9.5

With the present netlist the chain has six buffers (242.8 ps against 244.2 ps
at the tree).

Trees of the last run
---------------------

Insertion delay and skew over the registers' clock pins, from the final
layout's extracted parasitics (``build/dpu/reports/6_final.tree.txt``):

.. list-table::
   :header-rows: 1

   * - Tree
     - Corner
     - Registers
     - Latency (ps)
     - Mean (ps)
     - Skew (ps)
     - Macros (ps)
   * - clk
     - slow
     - 3,348
     - 217.7 to 247.9
     - 233.9
     - 30.1
     - 241.4 to 254.6
   * - ring_clk
     - slow
     - 89
     - 231.4 to 236.2
     - 235.5
     - 4.8
     -
   * - clk
     - fast
     - 3,348
     - 124.5 to 155.2
     - 136.3
     - 30.8
     - 132.2 to 157.8
   * - ring_clk
     - fast
     - 89
     - 133.9 to 136.8
     - 136.3
     - 2.9
     -

The worst slew at a register's clock pin is 41.2 ps at the typical corner and
54.5 ps at the slow one, against the limit of 60 ps at typical. Inside the
tree the net from the working memory gate's first buffer to the north band is
about 150 um long, and the input of the buffer at its end sees 85 ps at
typical. Limiting the distance between tree cells to 60 um brought that pin to
68 ps at the slow corner but made the clk tree 74 ps deeper (320.6 to 340.8 ps
against 243.9 to 263.6 ps), which the scan input paths above cannot afford, so
the flow keeps the builder's own spacing.

Not checked
-----------

The latencies and slews above come from the flow's own extraction. Sign-off's
figures are in *DPU: sign-off runs*. The macros' timing views are typical only, so
their arrivals at the slow and fast corner are estimates.
