RTL freeze
==========

The RTL is frozen as it stands at commit 6aaf0bb, the last commit that
changed ``rtl/``. Every module, its parameters and ``NUM_CONTEXTS`` = 32 in
``rtl/prs_params.vh`` are part of the freeze. From here on an RTL change
needs a reason from a report, a review or a failing test, and where it comes
after sign-off it goes in as an ECO patch under ``eco/``.

Why now
-------

The runs since the first routed top asked for no RTL change:

- The partition is signed off on this RTL (runs, Partition sign-off).
- The top's misses were in the layout, its constraints and the sign-off
  configuration: routing congestion at the strips' mouths, hold on the
  control port's inputs in shift and capture, and port nets that sign-off
  read as loops. Each was fixed there (runs, Top: test modes in the flow,
  fences off before the tree, gated scan order; runs, Top sign-off).
- The bench passes at 12, 16 and 32 contexts, with 99.7% line coverage, and
  the mutant survivors are listed in the specification with their cause.

Top outline
-----------

The outline follows from the partition's 53% utilization and the 10 um
channels, as the specification derives it (Top outline):

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Value
   * - Partition
     - 145.9 x 80.2 um core at 53%, with a 2.16 um margin
     - 150.2 x 84.5 um
   * - Width
     - west strip 24.2 + 4 x 150.2 + 3 x 9.7 + east strip 40.0
     - 694.2 um
   * - Height
     - 2 x 84.5 + spine 48.1
     - 217.1 um
   * - Area
     - 694.2 x 217.1
     - 0.151 mm2

The channels are 9.72 um, within the 10 um bar, and the routed partition
reads 52.9% utilization (runs, Partition sign-off).
