DPU: scan port budgets that add up
==================================

The first constraints gave ``scan_in`` 60% of the period as input delay and
``scan_out`` 20% as output delay. Across a hop between two partitions these do
not add up. A chain leaves its partition through the end lockup latch, which
opens at the falling edge, so half the period has passed before the data
moves. With 60% in, the sender and the wire share 10%, and the receiver keeps
40%. The sender's 20% output delay, however, promised the receiver and the wire
only 20%, so both sides could use their budgets and still miss at the top.

The budgets now follow one split of the 10 ns shift period: half for the
latch, 10% for the sender to reach its pin, 5% for the wire and 35% for the
receiver to reach its first SI pin. That is 65% in and 40% out. At 800 MHz in
``func``, ``capture`` and ``bist`` the 40% output delay leaves the latch
path 125 ps after the falling edge, which it cannot meet and need not, since
only shift moves data along the chains. Those three modes therefore drop the
setup check to ``scan_out`` with a written reason and keep its hold check.

.. list-table::
   :header-rows: 1

   * - Constraints
     - scan_in
     - scan_out
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Global route, die above 100%
   * - First
     - 60%
     - 20%
     - +87.6
     - +14.3
     - 11.6%
   * - Consistent split
     - 65%
     - 40%, setup in shift only
     - +112.1
     - +14.6
     - 11.7%

Both rows are ``make check-floorplan-dpu`` runs with the cluster's pin plan;
the netlist had the same 18,910 cells in both. Synthesis and placement ran
again because the constraints changed, and the placer, no longer pulled by the
scan outputs' 800 MHz paths, found a placement with 24 ps more slack. The
worst path is again the EX stage, ``u_regfile.rs1_value[0]`` to
``u_execute.ma_rd_write``:

.. code-block:: text

    3_place: setup WNS 112.1 ps TNS 0.0 ps (slow), hold WNS 14.6 ps TNS 0.0 ps (fast)

The clock stage on this placement gives +89.8 ps of setup and +7.1 ps of hold
with 67 hold buffers. The early sign-off run passed ``sdc`` with the new
budgets in the copy of the configuration that carries ``[[timing.port]]``
entries.

Not checked
-----------

The shift mode's hops between partitions are only timed against these
budgets; the top's timing of the chains across partitions was not run.
