Partition placed at 32 contexts
===============================

The partition flow ran from synthesis through detailed placement and repair
at ``NUM_CONTEXTS`` = 32, with 4 threads, in about 30 s. The core is sized for
53% utilization of cells and macros and came out at 54.5% after repair, with
the eight SRAMs in facing pairs along the outer (north) edge and all 502 pins
on the spine (south) edge.

Setup at SS with ideal clocks met with 60.6 ps to spare. The worst endpoints,
from the placement report::

    worst slack max 60.6
    wns max 0.0
    tns max 0.0
    Design area 5950 um^2 54% utilization.

The worst paths end at the result output register, fed by ``res_ready``
through the release logic, and at the register file's read address, fed by
the round-robin pick over 32 contexts. The table path of P3 (SRAM output,
bank select, both tag compares) had about 150 ps to spare, so the plan's
fallback for P3 was not needed.

Nothing failed in this run. Hold, the clock tree and routing were not run at
this stage.
