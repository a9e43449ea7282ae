.. ===========================================================================
.. 17-release-1.0.1.rst : make signoff of release 1.0.1
.. ===========================================================================

=====================================
Run 17: make signoff of release 1.0.1
=====================================

Release 1.0.1 is commit 82e75be. CI passed on a clean clone of it in about
12 minutes (14 of 14 steps, the four SLOTS = 1 misses listed). ``make signoff
THREADS=8`` then ran once on a fresh checkout of the same commit, with an
empty home folder and an empty build folder, from 01:28 to 03:14 UTC (1 hour
46 minutes). The build took about 16 minutes, the sign-off of revision A 47
and that of revision B 44. The largest process held 18.9 GB, and the
machine's memory in use peaked at about 25 GB.

Revision A. The flow gave the database of records 11 and 14: 96,415 cells
with 12,239 taps, utilization 59.3%, SLVT 3.8%, 8 scan chains flushed, the
tree slew at most 56.1 ps at SS against 70. The sign-off ended SIGNOFF OPEN.

::

    slack setup/func/SS 0.021351 ns (at least 0)
    slack hold/func/FF 0.005398 ns (at least 0), hwdata[0] to u_regs.hold_wdata[0]
    clocks port_skew/func/SS/clk 0.017506 ns (at most 0.03545)
    clocks slew/func/TT 34.955 ps (at most 60)
    ir drop/VDD 1.2341 % (at most 3), drop/VSS 1.5776 % (at most 3)
    goals die_area_um2 42606 (at most 42606)
    PASS  record       17 of 17 items passed
    SIGNOFF OPEN tsu (not signed off): 26 passed; open: bench, coverage,
    mutants, gatesim; not applicable: frozen, antenna, levels, faults

Revision B. The ECO stage gave the database of record 14 (112 cells added,
63 removed, 33 start instances resized and 1 moved, 9 new flops on leaf
buffers and in chains). Its figures were recorded by the command's own
``--record`` run before the release (runs/signoff.csv unchanged), and the
record check passed on them. The sign-off ended SIGNOFF OPEN.

::

    PASS  frozen       5 of 5 items passed
    slack setup/func/SS 0.01936 ns (at least 0), s7_valid to release_above
    slack hold/func/FF 0.005394 ns (at least 0)
    clocks port_skew/func/SS/clk 0.017455 ns (at most 0.03545)
    ir drop/VDD 1.2317 % (at most 3), drop/VSS 1.5756 % (at most 3)
    OPEN  equiv        5 of 6 items passed
          error registers: 1 of 17240 registers' next states are undecided:
          u_back.u_tx.s12_term[185] [open: tool: ...]
    PASS  record       17 of 17 items passed
    SIGNOFF OPEN tsu_eco (not signed off): 26 passed; open: bench, coverage,
    mutants, gatesim, equiv; not applicable: antenna, levels, faults

What is open in both runs is listed in signoff/pending. The context and
pairs runs, and revision B's stacked run, fail on the latency bound alone on
the RTL and both netlists, and coverage and mutants wait for every run to
pass. Revision B's equivalence leaves the CRC24 register that revision A's
netlist keeps and revision B's synthesis rebuilt, which the project's own
equivalence proves. The edge run passed on the RTL and both netlists of
both revisions.

+------------------------+-------------+-------------+-------------+-------------+
| Figure                 | A, 1.0      | A, 1.0.1    | B, 1.0      | B, 1.0.1    |
+========================+=============+=============+=============+=============+
| Verdict                | OPEN        | OPEN        | FAIL        | OPEN        |
+------------------------+-------------+-------------+-------------+-------------+
| Setup, SS              | +21.4 ps    | +21.4 ps    | +19.4 ps    | +19.4 ps    |
+------------------------+-------------+-------------+-------------+-------------+
| Hold, FF               | +5.4 ps     | +5.4 ps     | +5.4 ps     | +5.4 ps     |
+------------------------+-------------+-------------+-------------+-------------+
| Power, TT              | 133.2 mW    | 133.2 mW    | 133.1 mW    | 133.1 mW    |
+------------------------+-------------+-------------+-------------+-------------+
| Bench items passed     | 14 of 16    | 11 of 13    | 14 of 16    | 12 of 15    |
+------------------------+-------------+-------------+-------------+-------------+
| Record                 | 17 of 17    | 17 of 17    | no rows     | 17 of 17    |
+------------------------+-------------+-------------+-------------+-------------+

Not run in this release: revision C, whose whole sign-off was started
afterwards on its own (runs, record 16 and the README).
