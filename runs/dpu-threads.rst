DPU cell count against the thread count
=======================================

The partition's size follows ``THREADS`` in the DPU package, which the
specification accepts from 12 to 16. We synthesized the RTL once for each of
12, 14 and 16 threads and kept the value whose count comes nearest the
estimate of 26,000 cells.

Each count comes from a copy of the RTL in ``build/synth/dpu-threadsN/rtl``
with only the ``THREADS`` line of the package changed, synthesized at the slow
corner with the partition's own script and constraints (``func`` mode)::

    make dpu-thread-counts

which copies the RTL for N in 12, 14 and 16, edits the package, and runs the
synthesis script (``tools/``) with ``top=dpu out=build/synth/dpu-threadsN
sdc=constraints/dpu/func.sdc`` on the copied files.

Results
-------

.. list-table::
   :header-rows: 1

   * - THREADS
     - Cells
     - Registers
     - Area (um2, Liberty, macros included)
   * - 12
     - 17,619
     - 3,081
     - 16,759.8
   * - 14
     - 18,232
     - 3,239
     - 16,852.7
   * - 16
     - 18,910
     - 3,399
     - 16,945.7

The cells include the 12 macros and the five clock gates. Every count lies
below the estimate, and 16 threads comes nearest it (18,910 cells, 27% under
26,000), so the package keeps ``THREADS = 16``. Each thread adds about 320
cells and 80 registers. By the register records of the two runs, the DMA
engine takes 212 of the 318 registers that 16 threads add over 12 (one
descriptor per thread), the dispatcher 92, and the registers and ring stop
the other 14.

Not checked
-----------

The counts are from synthesis alone. The placed count at 16 threads is in
*DPU: first synthesis and placement*.
