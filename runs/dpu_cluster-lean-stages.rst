dpu_cluster: lean column stages, bit slices and a reset register per column
============================================================================

These runs take the channel route from where the first global routes left it
(see *dpu_cluster: central channel at global route*). They use the same
partition views, written at the slow, fast and typical corners from the
partition's placement with the cluster pin plan, and the same tools. The top
was synthesized from a scratch folder whose copy of the kit file allows the
asynchronous-clear flip-flops (see *dpu_cluster: first synthesis*), and the
floorplan, placement and global route scripts ran as ``flow/dpu_cluster.mk``
runs them.

Baseline
--------

The RTL as handed over was synthesized again and laid out with the flow as it
stood, on today's tree, so that every later row compares with the same
partition views and the same other modules. It differs from the last rows of
the earlier records because other modules of the top had changed since their
netlist was written (3,985 registers against 3,674). Its worst paths are the
reset path of the placement record, and its tightest routing is at the mouth of
the channel::

    -122.50 Path Group: clk | Startpoint: u_reset.clk_stage_n$_DFF_P_ | Endpoint: dram7_cmd_valid
    overflow 2728 tracks on 2515 gcell edges, 134 edges short of tracks
    tightest area (28.5, 191.5) (30.8, 193.8) um at 113% of the detailed router's capacity, 0.1% of the die above 100%

Cause
-----

Each column stage held two 149-bit request entries and two 128-bit response
entries, all reset. The spare entry's data and the output's multiplexer took
their enable from the handshakes, so one net reached 130 to 150 loads, and the
reset added a gate to every data bit. The placer drew each stage's slices
together around these nets, and their wires to the partition pins, which the
pin plan spreads over 177 um, then ran along the channel. The partitions took
``rst_n`` from one register in the west strip, 700 um from columns 3 and 7.

Fix
---

* Every stage of the link is now a single-entry stage
  (``rtl/cluster_pipe_stage.sv``) whose ready is its registered empty flag. It
  takes a transfer every two cycles. Payload registers have no reset and
  follow their input while the stage is empty, and the load enable is one
  register per 16-bit slice.
* The response multiplexer takes its one-hot selects from per-slice copies of
  the order FIFO's head. The copies are one cycle behind the head, so a new
  head is armed for a cycle before its source may hand over, which costs no
  throughput at one transfer every two cycles.
* Only valid, control and the BIST valid, shift and clear registers are reset.
  BIST write, address and data follow valid.
* Each column registers the synchronized reset twice, once for its two
  partitions and once for its own logic. The west strip keeps its own register.
  ``rst_n`` still reaches the partitions through one register stage, and the
  handshake outputs still fall within four cycles of the pin.
* The floorplan places each column's request and response registers under
  their own bit's pins in the middle of the channel, packed into three rows per
  stage, and holds them there through global placement
  (``flow/dpu_cluster/floorplan.tcl``, section bit slices).
* A second run took each unnamed gate into the group of its sources before
  that of its loads, so that the gates in front of a link wire stay with the
  stage that sends it. It mattered only for the west stage (next record).

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - Registers
     - WNS place (ps)
     - TNS place (ps)
     - Hold (ps)
     - Overflow (tracks)
     - Channel worst, mean
     - WNS global route (ps)
   * - Handed-over RTL
     - 14,474
     - 3,985
     - -122.5
     - -1,075
     - +2.8
     - 2,728
     - 97.4%, 61.4%
     - -32.8
   * - Lean stages, column resets, bit slices
     - 9,704
     - 2,730
     - -59.1
     - -362
     - +0.2
     - 872
     - 88.0%, 57.2%
     - +18.0
   * - Gates grouped by their sources first
     - 9,704
     - 2,730
     - -13.2
     - -69
     - +3.9
     - 906
     - 91.8%, 57.2%
     - +39.1

Cells and registers are synthesis's counts with the eight partitions. Hold is
at the fast corner with ideal clocks. The fill counts every route guide that
crosses a cut of the channel, as the first records did.

The reset paths to the far partitions are gone from the top of the report. The
remaining worst path ran from the ``rst_n`` pin through the columns' scan
bypass to the DRAM outputs of partition 7 (-51 ps in the first run). Synthesis
builds the bypass without glitches, as a gate with a consensus term in which
``rst_n`` still reaches the output when ``scan_mode`` is 0, so case analysis
does not remove the path in func mode. Repair met it in the next runs, and a
later run cuts it in func and bist mode (see *dpu_cluster: the west stage beside
its pins, and the port buffers*).

Behaviour
---------

.. list-table:: Cluster testbench in Verilator 5.046 (``--binary --timing``), real DPU RTL
   :header-rows: 1

   * - Run
     - Handed-over RTL
     - Final RTL
   * - workload, broadcast, refused, ring, ring_wake, tap, idle, reset
     - pass
     - pass
   * - bist
     - fail
     - fail

Both fail ``bist`` at the same check, in the TAP's start crossing, which this
change does not touch::

    [56899000] ERROR: trst_n 25 ns after entering Update-DR: BIST_STATUS 0000, expected a run, because the falling edge in Update-DR had passed

The top's smoke test passes in the simulator and in Verilator (37 checks each),
lint (``verilator --lint-only -Wall``) shows no warning in the top's own files,
and Yosys's ``read_slang`` reads the whole design. A random test of the host
link on the smoke test's DPU stand-in (writes, broadcasts, reads and refused
reads, with ``host_rsp_ready`` taken away at random) checked every response and
its order over five seeds. Writes streamed at 1.00 transfer a cycle before and
at 0.50 after.

Not checked: equivalence of the new netlist with the RTL, the sign-off rtl
check, and any figure on the partition's final layout. The random link test
and its DPU stand-ins live in the build folder only.
