Compact cluster: flat timing against the top's run, port by port
================================================================

The compact partition's timing views are written from the sign-off
extraction, one corner a session, so that the top's sign-off run, which times
each partition by its view, and flat timing, which reads both netlists and
both SPEFs, should agree on every DRAM and host port. ``make
compact-flat-ports`` times the cluster flat in func (setup at the slow
corner, hold at the fast one) and compares each DRAM and host port's worst
slack with the top's sign-off table, over the endpoints that the table names
for the port. It ran on the layouts and sign-off results of the clean-clone
``make signoff-compact`` (clone brought to ``eb91104``, which adds only
scripts and records), in 536 s.

.. code-block:: text

    TARGET flat_ports_parasitics/func/slow 0 0 PASS
    TARGET flat_ports_found/setup/flat 0 0 PASS
    TARGET flat_ports_found/setup/top 0 0 PASS
    TARGET flat_ports_difference/dram_inputs 18.81 5 FAIL
    TARGET flat_ports_difference/dram_outputs 0.77 5 PASS
    TARGET flat_ports_difference/host_inputs 0.00 5 PASS
    TARGET flat_ports_difference/host_outputs 0.00 5 PASS
    TARGET flat_ports_difference/all 18.81 5 FAIL

.. list-table:: Flat minus the top's run (ps), by port group
   :header-rows: 1

   * - Ports
     - Setup
     - Hold
   * - ``dram_rd_data``, 512
     - +0.03 to +18.81 (120 over 5)
     - -7.70 to +0.11 (56 over 5)
   * - other DRAM inputs, 32
     - +0.01 to +0.27
     - +0.01 to +0.73
   * - DRAM outputs, 848
     - +0.06 to +0.77
     - -0.11 to +0.18
   * - host inputs and outputs, 285
     - 0.00
     - 0.00

The outputs, which differed by up to 12.1 ps on the grade (views from the
flow's extraction), now agree within 0.8 ps. The read-data inputs do not. The
widest, ``dram3_rd_data[6]``, reads +264.8 ps of setup flat and +245.9 ps in
the top's run, and +27.9 ps and +34.8 ps of hold. Inside the partition that
pin's only load is ``rebuffer386``, which setup repair put at (107.6, 103.7)
um, next to the DMA engine, 77 um below the pin at (107.1, 181.1) um. The view
gives the pin 15.5 fF, the whole wire lumped at the boundary, so the top's
input buffer sees a slower edge than it does on the real RC network: the view
is pessimistic on setup and optimistic on hold by those amounts. Both runs
pass, flat hold on every DRAM port by +22 ps or more.

The fix is in the partition's layout: the DRAM input buffers stay at their
pins, fixed and left alone by repair, so that the view's pin sees a short
wire. It means the partition's layout, views, the top's layout and both
sign-off runs again, and it did not fit the session; the item stands in
``signoff/pending`` with its figure.

The comparison is made over the endpoints that the top's table names. Where
several inputs share an endpoint, the table keeps one start, and a worse path
of another is printed as a note, not bounded: eight host inputs on setup, by
up to 171.6 ps (``host_req_dpu[3]``), and one on hold by 1.3 ps. ``make
compact-bad-flat-ports`` fails as it must on a table without the rows of
``dram0_rd_data[11]``.

Not checked
-----------

Only func was compared, and only at the slow (setup) and fast (hold)
corners.
