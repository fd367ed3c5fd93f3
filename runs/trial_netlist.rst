Trial netlist and selector count
================================

The first synthesis of the complete RTL, with ``NUM_SELECTORS`` at 20, gave
70,923 cells, 15,281 of them flops, and 10,113 um2 of standard cells at the
slow corner. The estimate for the block was about 50,000 placed instances, so
the selector count was set to 16, the value in the allowed range of 16 to 20
that comes nearest the estimate. The key then holds at most 256 bits, and the
throughput is unchanged (the workload run gives 1000 packets per 1,000 packet
cycles at both values).

.. list-table::
   :header-rows: 1

   * - Run
     - ``NUM_SELECTORS``
     - Cells
     - Flops
     - Cell area (um2)
     - SLVT cells
   * - first synthesis
     - 20
     - 70,923
     - 15,281
     - 10,113
     - 33
   * - ``scangate`` (synthesis of commit 4dde986)
     - 16
     - 68,364
     - 14,713
     - 9,726
     - 33

The cell count stays well above the estimate because of the per-tag state
(about 27,000 cells for 256 tags of busy, stage, generation, attempts, age and
hold-off bits with their sweep and pick logic), the new-request queue of 256
tag numbers in flops (about 6,000) and the field select (about 7,500 at 20
selectors). Every register is kept through synthesis, so that the sign-off's
RTL comparison can follow each one, which adds an inverter to many flops.
None of this was padded, and reaching 50,000 would need a change of
architecture (for example the per-tag state in a macro), which was not made.

After placement the ``scangate`` run has about 75,000 standard cells and 8,200
tap and end cells beside the 14 macros.
