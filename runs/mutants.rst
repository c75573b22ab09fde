Surviving mutants
=================

The sign-off mutant check of the last runs (tile-route-2 and top-route-3, the default draw) left 5 of
the tile's 50 mutants and 7 of the top's alive. Each survivor was rebuilt with the benches of the
repository and run through every bench run. A scratch copy of the benches kept two running hashes of
the outputs in every cycle: one of every output bit, and one with the bits that the interface leaves
undefined masked (side and data while valid is low, SRAM address and data without a write, DMA data
while valid is low, register read data outside the acknowledge). Equal hashes over all runs mean that
no defined output changed in any cycle of those runs. They are no proof of equivalence.

.. list-table::
   :header-rows: 1

   * - mutant
     - level
     - change
     - verdict
   * - 12
     - tile
     - ``busy`` term of lane 4 stuck at 1
     - clock-gate enable only; every output equal
   * - 96
     - tile
     - reset term of lane 7's input and entry gates stuck at 1
     - gates only registers that have no reset; every output equal
   * - 98
     - tile
     - channel 0's gate enable stuck at 1
     - clock-gate enable only; every output equal
   * - 99
     - tile
     - output side and data load in every cycle
     - changes side and data only while valid is low; defined outputs equal
   * - 102
     - tile
     - ``barrier && !withholding`` with the second term stuck at 1
     - differs only after a second BARRIER before RESUME (seen in a scratch run), an order that the tile interface leaves undefined and the sequencer never issues
   * - 1
     - top
     - column 1 relay reset inverted in column 3's relay gate enable
     - outside reset the gate stays open, and in reset the flags clear anyway; every output equal
   * - 8
     - top
     - BIST data bit stuck at 0
     - writes and expects the same wrong pattern; only a faulty SRAM shows it (``tests/bist_fault``)
   * - 91
     - top
     - column 7's BIST mismatch stuck at 0
     - only a faulty SRAM shows it (``tests/bist_fault``)
   * - 94
     - top
     - reset term of an entry write gate stuck at 0
     - entries have no reset, are read only after a write, and empty slots are written as zeros; every output equal
   * - 101
     - top
     - relay reset stuck in ``pipeline_busy``
     - holds the port's gate open only, and the owners outlast the pipeline; every output equal
   * - 103
     - top
     - ``own_tile`` term of the port gate stuck at 0
     - the first open edge reloads it before a request uses it; every output equal
   * - 108
     - top
     - ``pending_valid`` inverted in the sequencer's reset branch
     - acknowledges a command early; seen only with reg_clk at 1.0 ns or faster, where flits sent after the acknowledge overtake the BARRIER token

At the specified 5.0 ns register clock, mutant 108's early acknowledge still crosses two reg_clk
synchronizer stages and the output register, about 20 core_clk cycles, and the tiles hold their
BARRIER by then. A bench run at a 1.0 ns register clock catches it with the existing barrier-window
check, but that clock lies outside the specification, so no such run was added. The mutant stays a
listed survivor, and the sequencer's reset of ``pending_valid`` is covered only by the clock ratio.

Sign-off's bench and mutant checks, run again on an unchanged copy of the repository, gave the same scores:
tile 29 of 30 and 16 of 20, top 28 of 30 and 15 of 20 (bars 85% and 70%).
