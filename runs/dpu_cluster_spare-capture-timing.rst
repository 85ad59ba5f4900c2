Spare cluster: capture-mode setup, flat against the top's run
=============================================================

In capture mode 1.3's flat timing read +114 ps of setup where the top's
sign-off run read +128 ps, and the difference was not traced. We read both
path reports, on 1.3's layouts and again on 1.4's, and the two numbers are
the worst of two different paths, each timed correctly.

The paths
---------

.. list-table:: Worst capture-mode setup, slow corner
   :header-rows: 1

   * - Session
     - 1.3
     - 1.4
     - Path
   * - Top against the views
     - +127.7 ps
     - +95.6 ps
     - ``host_req_dpu[4]`` (1.3) or ``[7]`` (1.4) into
       ``u_host_west.u_input.out_data[153]``
   * - Flat, both levels
     - +113.9 ps
     - +50.6 ps
     - ``rst_n`` into a DPU's register (1.3: ``g_dpu[6]``'s
       ``u_dma.wr_data[26]``; 1.4: ``g_dpu[7]``'s ``u_execute.ma_result[17]``)
   * - Top, the flat worst path at the view's ``rst_n`` pin
     - +331.2 ps
     - +264.4 ps
     - the same ``rst_n`` path, ending at the view's setup arc
   * - Partition's own capture run, that register
     - +154.1 ps
     - +104.6 ps
     - ``rst_n`` as a clocked input with its budget

The host path reads the same in both sessions (+127.7 ps in 1.3). The ``rst_n``
path is bounded in capture by the top's ``set_max_delay 1250
-ignore_clock_latency -from rst_n``, the tester's reset, and ends on a register
inside a partition. Flat timing ignores every clock latency on it, so the
register's required time is 1,250 ps less its setup. At the top the path ends
on the view's ``rst_n`` setup arc, which already has the partition's own clock
insertion to the register subtracted (217.4 ps in 1.3), and
``-ignore_clock_latency`` at the top can drop only the top's part. In 1.3:
501.3 ps inside the partition + 27.5 ps of setup - 217.4 ps = 311.4 ps,
against the view's 311.5 ps. Cells, wires, derates, uncertainty and
pessimism removal are the same in both sessions. In func and bist the top's
constraints cut ``rst_n`` into the partitions, which is why those modes agree.

What it means
-------------

Neither session is wrong. A Liberty view cannot carry a bound that ignores
the block's own clock latency, so the capture-mode ``rst_n`` bound into the
partitions is held as written by flat timing alone, which is the stricter of
the two. No constraint, view or layout changes. In 1.4 the ``rst_n`` path to
the execute stage's result register is longer inside the partition (the
partition's own run reads +104.6 ps there, against +154.1 ps on 1.3's worst
register), so flat capture reads +50.6 ps, still above 0; the top's host
path lost 32 ps to hold buffering (*Spare cluster: layout*).

How it was read
---------------

Three sessions, one after another at four threads, slow corner, capture
mode: the top in OpenROAD on the sign-off run's database and parasitics with
the partition's slow view, flat timing as ``make flat-timing`` runs it
(``scripts/targets/flat_timing.tcl``, which reproduced the saved capture report
byte for byte on 1.3), and the partition on its own sign-off database with
its capture constraints. The 1.4 reading used the layouts and sign-off runs of
``make signoff-spare`` from the clean clone of ``5f83bfb``. The scripts of these
sessions were scratch copies and are not committed.

Not checked
-----------

Only the slow corner was traced; the fast corner agrees in func, capture and
bist. Whether ``rst_n`` can change during at-speed capture at all was not
examined. Flat hold at the slow corner (+41 ps in 1.3) also differs from the
top's (+55 ps), because flat's worst hold path lies inside a partition, which
the top does not time.
