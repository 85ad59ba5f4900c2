Compact cluster: flat timing against the top's run, port by port
================================================================

The compact partition's timing views are written from the sign-off
extraction, one corner a session, so that the top's sign-off run, which times
each partition by its view, and flat timing, which reads both netlists and
both SPEFs, should agree on every DRAM and host port. ``make
compact-flat-ports`` times the cluster flat in func (setup at the slow
corner, hold at the fast one) and compares each DRAM and host port's worst
slack with the top's sign-off table, over the endpoints that the table names
for the port.

Run 1: read-data buffers far from their pins
--------------------------------------------

The first run used the layouts and sign-off results of the clean-clone ``make
signoff-compact`` of ``d12cc7b`` (clone brought to ``eb91104``, which adds
only scripts and records), in 536 s.

.. code-block:: text

    TARGET flat_ports_difference/dram_inputs 18.81 5 FAIL
    TARGET flat_ports_difference/dram_outputs 0.77 5 PASS
    TARGET flat_ports_difference/host_inputs 0.00 5 PASS
    TARGET flat_ports_difference/host_outputs 0.00 5 PASS
    TARGET flat_ports_difference/all 18.81 5 FAIL

The widest, ``dram3_rd_data[6]``, read +264.8 ps of setup flat and +245.9 ps
in the top's run, and +27.9 ps and +34.8 ps of hold. Inside the partition
that pin's only load was ``rebuffer386`` at (107.6, 103.7) um, next to the DMA
engine, 77 um below the pin at (107.1, 181.1) um. The view gave the pin
15.5 fF, the whole wire lumped at the boundary, so the top's input buffer saw
a slower edge than it does on the real RC network: the view was pessimistic on
setup and optimistic on hold by those amounts. 25 of the 68 DRAM inputs had no
lone load within 10 um of the pin, up to 91 um away. The buffers were put
there by timing-driven global placement, ahead of ``buffer_ports``, which
then leaves a port that already drives one buffer alone.

Fix
---

After ``buffer_ports`` the placement stage moves each DRAM input's lone
buffer under its pin, sizes it to BUFx4 and holds it and the net from the pin
as they are, so that repair buffers the route behind it
(``flow/dpu_compact/place.tcl``). The final stage fails when a DRAM input
has no lone load within 10 um of its pin, and it fails as it must on run 1's
layout. The partition's flow slack moved from +70.1 to +63.5 ps
(setup) and from +18.3 to +16.5 ps (hold) in the flow's own final timing.

Run 2: buffers at the pins
--------------------------

The second run used the clean-clone ``make signoff-compact`` of ``44ddb2d``
(*Sign-off of release 1.3*), whose layouts are byte for byte those of the
working build on which the fix was first tried.

.. code-block:: text

    TARGET flat_ports_parasitics/func/slow 0 0 PASS
    TARGET flat_ports_found/setup/flat 0 0 PASS
    TARGET flat_ports_found/setup/top 0 0 PASS
    TARGET flat_ports_parasitics/func/fast 0 0 PASS
    TARGET flat_ports_found/hold/flat 0 0 PASS
    TARGET flat_ports_found/hold/top 0 0 PASS
    TARGET flat_ports_difference/dram_inputs 1.35 5 PASS
    TARGET flat_ports_difference/dram_outputs 0.93 5 PASS
    TARGET flat_ports_difference/host_inputs 0.00 5 PASS
    TARGET flat_ports_difference/host_outputs 0.00 5 PASS
    TARGET flat_ports_difference/all 1.35 5 PASS

.. list-table:: Flat minus the top's run (ps), by port group
   :header-rows: 1

   * - Ports
     - Run 1 setup
     - Run 1 hold
     - Run 2 setup
     - Run 2 hold
   * - ``dram_rd_data``, 512
     - +0.03 to +18.81
     - -7.70 to +0.11
     - -0.11 to +1.35
     - +0.01 to +0.25
   * - other DRAM inputs, 32
     - +0.01 to +0.27
     - +0.01 to +0.73
     - -0.10 to +0.21
     - +0.15 to +0.30
   * - DRAM outputs, 848
     - +0.06 to +0.77
     - -0.11 to +0.18
     - +0.08 to +0.93
     - -0.22 to +0.06
   * - host inputs and outputs, 285
     - 0.00
     - 0.00
     - 0.00
     - 0.00

The widest difference is now ``dram0_rd_data[5]``, +257.2 ps flat against
+255.8 ps in the top's run. ``dram3_rd_data[6]`` reads +303.1 ps of setup
and +19.6 ps of hold in both within 0.5 ps. The worst flat hold over all DRAM
ports is +17.6 ps (``dram7_rd_data[59]``), where run 1's view had hidden up
to 7.7 ps of it; the worst flat setup is +136.5 ps (``dram7_rd_valid``).

The comparison is made over the endpoints that the top's table names. Where
several inputs share an endpoint, the table keeps one start, and a worse path
of another is printed as a note, not bounded: in run 2, nine host inputs on
setup, by up to 144.6 ps (``host_req_dpu[2]``). ``make
compact-bad-flat-ports`` fails as it must on a table without the rows of
``dram0_rd_data[11]``.

Not checked
-----------

Only func was compared, and only at the slow (setup) and fast (hold)
corners.
