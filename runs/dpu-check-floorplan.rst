DPU: the floorplan check on a bad input
=======================================

``scripts/check_floorplan.tcl`` holds the placed DEF and the flow settings of
``flow/dpu/setup.tcl`` to the floorplan and scan targets of *Swamphen-DPU
plan*. On the first
placement it passed every check (*DPU: first synthesis and placement*). To
see it fail, we ran it on the same DEF with an edited copy of the settings,
``tests/cases/check_floorplan_m7_setup.tcl``, in which the signal layers and
the grid's pin layer are raised from M6 to M7::

    make check-floorplan-dpu DPU_CHECK_SETUP=tests/cases/check_floorplan_m7_setup.tcl

The check exited with 1, make stopped with ``Error 1``, and the check
printed:

.. code-block:: text

    FAIL routing layers: settings route signals on M2-M7 and clocks on M4-M6, grid pins on M7; the partition owns M6 and below
    check_floorplan: 1 checks failed

.. list-table::
   :header-rows: 1

   * - Settings
     - Routing layers
     - Other checks
     - Exit
   * - ``flow/dpu/setup.tcl``
     - PASS
     - 12 of 12 PASS
     - 0
   * - ``tests/cases/check_floorplan_m7_setup.tcl``
     - FAIL
     - 12 of 12 PASS
     - 1

Not checked
-----------

The geometric checks were seen to fail only while the check was written. On
the first placement of the complete RTL the pin side check failed for
``bist_status_out``, whose pin lay inside the east end span by its centre but
not by its edge; the check now judges a pin by its centre. No bad DEF is kept,
since a placed DEF is a database.
