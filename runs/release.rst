Release runs
============

``signoff run --release`` applies the release bars: the mutant score counts
the design's own bench alone, the project's planted faults apply, and an
item on the pending list fails instead of standing open. It ran at each
level on the routed databases of the release, each with its own output
folder.

Partition
---------

The partition's layout has not changed since the RTL freeze. Its release
run was made three times, because the bench changed twice under it:

.. list-table::
   :header-rows: 1

   * - Commit
     - Verdict
     - Mutants (all / control)
     - Note
   * - 9f324c4 and the bench while its collision checks were written
     - SIGNOFF PASS, 29 passed
     - 96.7% / 85%
     - not a clean tree, kept only as a first look
   * - 67a5e34
     - SIGNOFF PASS, 29 passed
     - 96.7% / 85%
     - the collision checks in the bench
   * - e217037
     - SIGNOFF PASS, 29 passed
     - 100% / 90%
     - the bench's full-rate table-write phase kills mutants 13 and 96

::

    PASS  mutants      2 of 2 items passed, 2561 s
            note: survivor 97 (control): rtl/prs_engine_table.v:123: u_table.g_bank[2].u_ram.enable stuck at 1
            note: survivor 109 (control): rtl/prs_engine_issue.v:83: 'position[2:1] == 2'd0' stuck at 1 in ...
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS prs_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both survivors change only which SRAM is read in a cycle whose read data no
result uses: bank 2 is also read while idle, and window macro 0 on every
issue, while the next stage takes the data only of the macro that the
good design reads too. No bench run can see them at the ports. ``faults``
is not applicable because the project lists no planted fault of its own.

Top
---

The top's release run was made on the layout of 21fb16d, from a tree at
67a5e34, and ran for 2.5 hours, most of it the DRC deck on 308 of the die's
1,540 windows:

::

    PASS  mutants      2 of 2 items passed, 1423 s
    ERROR crossings    2 of 3 items passed, 1501 s
            error run: mode capture: no clock of the SDC reaches a register [open: tool: ...]
    PASS  slack        54 of 54 items passed, 3307 s
    PASS  drc          3 of 3 items passed, 8961 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL prs_top (not signed off): 29 passed; failed: crossings; not applicable: frozen, antenna, rebuilt, faults

It ends on the crossings row and on nothing else. At a release a pending row
fails, and this one is a fault of the check, not of the design: in capture
it takes ``scan_en``, the four scan clocks and every ``scan_in`` bit as 0,
so no clock of the capture constraints reaches a register. The row and its
stand-ins are in ``signoff/pending``.

The top's mutants at the release, on its own bench alone, were 93.3% of all
and 85% of control mutants. The five survivors are beyond any bench run of
40 seconds: three counter bits that a test reaches only after 2^16 to 2^29
events, the order FIFO's near-full flag, which credits keep out of reach
(Specification, order FIFO), and the same idle-read choice of a window macro
as survivor 109 of the partition.

Before the release run, the crossings check alone was run again on the top
(``--only crossings``, signoff 1.6d, layout of a5d20c7) to see whether the
command still takes the scan clocks as 0 in capture. It does, and its notes
name the inputs it holds: ``scan_en``, ``scan_clk[0]`` to ``scan_clk[3]`` and
``scan_in[0]`` to ``scan_in[239]``, with shift not searched. That decided the
wording of the pending row.

The bench of e217037 was also run at the top with ``--only
design,bench,coverage,mutants,gatesim``: all passed, lines 99.7% and
branches 99.6%, mutants 28 of 30 and 17 of 20, the same five survivors.

Not run at the release: the project's own checks, which ``make signoff``
runs (runs, Top sign-off).
