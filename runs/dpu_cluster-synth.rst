dpu_cluster: first synthesis of the top's own logic
====================================================

The top was synthesized with the shared synthesis script, each ``dpu`` a black
box timed by the provisional slow view of the partition, against
``constraints/dpu_cluster/func.sdc``.

Failure
-------

``make synth-dpu_cluster`` stops in mapping::

    ERROR: [MAP-004] rtl/cluster_tap.sv:137: register u_tap.dr_shift[0]: the libraries have no flip-flop with clear that may be used

The kit's list of cells kept out of synthesis bars ``DFFASRHQN*``, the only
flip-flops with an asynchronous clear. The top needs them in the TAP, which
``trst_n`` resets asynchronously, and in the three reset synchronizers. The
partition has none, so its synthesis does not meet the problem.

Run with the clear allowed
--------------------------

To get on with the floorplan, the same synthesis script was run from a scratch
folder whose copy of the kit file differs only in that ``DFFASRHQN*`` is left
off the list. That netlist is the one that the floorplan and placement below
use. The repository's target still fails until the kit allows the cell for
these registers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells (8 partitions included)
     - 14,425
   * - Registers
     - 3,674
   * - Worst slack by synthesis's own estimate
     - -326 ps
   * - Asynchronous-clear flip-flops
     - 120 (114 in the TAP, 6 in the reset synchronizers)

The estimate's worst paths run from the read-order FIFO's pointer and from
``host_rsp_ready`` to the 131 bits of a response skid buffer, in the west
stage and in each column. They are met after placement and repair (see the
placement record).

Lean column stages
------------------

The column stages were rebuilt as single-entry stages without reset on their
data (see *dpu_cluster: lean column stages, bit slices and a reset register per
column*). The same scratch kit file still serves, because the repository's
target stops at the same error. For the top to synthesize in the repository,
the kit's list of cells kept out of synthesis must not bar ``DFFASRHQN*``,
either by leaving it off that list or by letting the top's run drop it, since
the 114 TAP flip-flops and the 6 synchronizer flip-flops need the
asynchronous clear and the partition has none.

.. list-table::
   :header-rows: 1

   * - Figure
     - Handed-over RTL, synthesized again
     - Lean stages
   * - Cells (8 partitions included)
     - 14,474
     - 8,585
   * - Registers
     - 3,985
     - 2,483
   * - Worst slack by synthesis's own estimate
     - -306 ps
     - -108 ps
   * - Slack by synthesis's estimate of the layout
     - +21 ps
     - -3 ps
   * - Asynchronous-clear flip-flops
     - 120
     - 120

The handed-over RTL gives more registers than the first run above because
other modules of the top changed in between. The estimate's worst path now runs
from the west strip's reset register through an unbuffered net to the BIST
sequencer, and placement buffers and meets it. Since the constraints cut the
``rst_n`` pin's path through the scan bypass in func mode, synthesis warns 16
times that a change of ``scan_mode`` may pulse a partition's reset: the
warning names ``rtl/dpu_cluster.sv`` line 369, where ``scan_mode`` reaches the
``rst_n`` pin of each partition by two ways that act against each other.

``scan_mode`` is held for the whole test, so only entering or leaving test mode
could see such a pulse, and the cluster is reset before functional use.

Not checked: equivalence of these netlists with the RTL, and the rtl check of
sign-off.
