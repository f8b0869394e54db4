First synthesis and the number of contexts
==========================================

The partition was synthesized at the slow corner (RVT and LVT cells, both
SRAM views) with the core clock at 941 ps, once for each allowed value of
``NUM_CONTEXTS`` that was tried. The cell count grows by about 220 cells a
context, almost all of it context state.

.. list-table::
   :header-rows: 1

   * - NUM_CONTEXTS
     - Cells
     - Registers
   * - 12
     - 4,753
     - not recorded
   * - 16
     - 5,727
     - 2,480
   * - 24
     - 7,296
     - not recorded
   * - 32
     - 9,196
     - 4,202

The specification plans 22,000 cells a partition. No allowed value comes near
it, and 32 comes nearest, so ``NUM_CONTEXTS`` is set to 32 in the parameter
file. No logic was added to reach the estimate. At 32 contexts the
partition needs 4,202 scan flops, more than 16 chains of 250 can hold, so it
carries 20 chains.

The top was synthesized with the partition as a macro (its slow timing view):
19,028 cells and 8,092 registers, against the planned 15,000. About 4,300 of
its cells are inverters that come with scan flops that have only an inverted
output. The east strip holds 3,779 of the top's flops, which needs more than
12 chains of 250, so the top carries 20 chains in every stagger group.

The whole block therefore holds about 8 x 9,196 + 19,028 = 92,600 cells at
synthesis against the planned 191,000, and its 64 SRAMs.

The synthesis tool's own slack figures at this stage (-272 ps for the
partition, -129 ps for the top) count wires by fan-out before any repair, and
were not used to judge timing; placement was.
