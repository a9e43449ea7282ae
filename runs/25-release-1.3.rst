.. ===========================================================================
.. 25-release-1.3.rst : make signoff of release 1.3
.. ===========================================================================

===================================
Run 25: make signoff of release 1.3
===================================

Release 1.3 is commit 5a86826. It holds revisions A to D as released in
1.2 and adds revision E, revision D's RTL at 666 ps (record 24). It was
judged by one ``make signoff`` of the five revisions on a fresh checkout,
after a build whose revision A, B, C and D layouts were compared with
release 1.2's. All five revisions ended SIGNOFF OPEN.

1 The run
=========

CI passed on a clean clone of 5a86826 in 26 minutes 41 seconds (38 of 38
steps), with an empty home folder. A fresh checkout of the same commit,
with an empty build folder (a link to a new folder under /var/cache) and an
empty home folder, then ran ``make THREADS=8``, which built the five
revisions to GDS with their views and bump feed points, from 23:45:51 to
00:02:13 UTC. Revision A's, B's, C's and D's final DEF and GDS were then
compared with release 1.2's, from the run of record 23, with ``cmp``: all
eight files were equal byte for byte. ``make signoff THREADS=8`` followed
in the same checkout, from 00:02:14 to 03:03:45 UTC, reusing the build; it
made the own checks and the five sign-off runs one after the other. No
other heavy run stood beside it. The machine's memory in use, sampled every
30 seconds, peaked at 26.4 GB, and the largest process held 17.3 GB.

+-----------------------------------+----------------------+-----------+
| Part                              | From, to (UTC)       | Duration  |
+===================================+======================+===========+
| Build of A to E (``make``)        | 23:45:51 to 00:02:13 | 16.4 min  |
+-----------------------------------+----------------------+-----------+
| Comparison with release 1.2       | 00:02:13 to 00:02:14 | 1 s       |
+-----------------------------------+----------------------+-----------+
| Own checks of the five revisions  | 00:02:14 to 00:12:31 | 10.3 min  |
+-----------------------------------+----------------------+-----------+
| Sign-off of revision A            | 00:12:31 to 00:48:38 | 36.1 min  |
+-----------------------------------+----------------------+-----------+
| Sign-off of revision B            | 00:48:43 to 01:25:25 | 36.7 min  |
+-----------------------------------+----------------------+-----------+
| Sign-off of revision C            | 01:25:31 to 02:00:42 | 35.2 min  |
+-----------------------------------+----------------------+-----------+
| Sign-off of revision D            | 02:00:59 to 02:33:46 | 32.8 min  |
+-----------------------------------+----------------------+-----------+
| Sign-off of revision E            | 02:33:51 to 03:03:40 | 29.8 min  |
+-----------------------------------+----------------------+-----------+

The five verdict lines were:

::

    SIGNOFF OPEN tsu (not signed off): 26 passed; open: bench, coverage,
    mutants, gatesim; not applicable: frozen, antenna, levels, faults
    SIGNOFF OPEN tsu_eco (not signed off): 26 passed; open: bench,
    coverage, mutants, gatesim, equiv; not applicable: antenna, levels, faults
    SIGNOFF OPEN tsu_revc (not signed off): 27 passed; open: bench,
    coverage, mutants, gatesim; not applicable: antenna, levels, faults
    SIGNOFF OPEN tsu_revd (not signed off): 27 passed; open: bench,
    coverage, mutants, gatesim; not applicable: antenna, levels, faults
    SIGNOFF OPEN tsu_reve (not signed off): 27 passed; open: bench,
    coverage, mutants, gatesim; not applicable: antenna, levels, faults

+------------------------+-------------+-------------+-------------+-------------+-------------+
| Figure                 | Revision A  | Revision B  | Revision C  | Revision D  | Revision E  |
+========================+=============+=============+=============+=============+=============+
| Clock                  | 709 ps      | 709 ps      | 709 ps      | 709 ps      | 666 ps      |
+------------------------+-------------+-------------+-------------+-------------+-------------+
| Verdict                | OPEN        | OPEN        | OPEN        | OPEN        | OPEN        |
+------------------------+-------------+-------------+-------------+-------------+-------------+
| Checks passed          | 26          | 26          | 27          | 27          | 27          |
+------------------------+-------------+-------------+-------------+-------------+-------------+
| Setup, SS              | +21.4 ps    | +19.4 ps    | +19.4 ps    | +28.2 ps    | +22.4 ps    |
+------------------------+-------------+-------------+-------------+-------------+-------------+
| Hold, FF               | +5.4 ps     | +5.4 ps     | +5.4 ps     | +5.1 ps     | +5.1 ps     |
+------------------------+-------------+-------------+-------------+-------------+-------------+
| Port skew, clk         | 17.5 ps     | 17.5 ps     | 17.5 ps     | 14.1 ps     | 18.8 ps     |
+------------------------+-------------+-------------+-------------+-------------+-------------+
| Clock slew, TT         | 35.0 ps     | 35.0 ps     | 35.0 ps     | 36.5 ps     | 35.9 ps     |
+------------------------+-------------+-------------+-------------+-------------+-------------+
| IR drop, VDD and VSS   | 1.23, 1.58% | 1.23, 1.58% | 1.23, 1.58% | 1.16, 1.45% | 1.37, 1.71% |
+------------------------+-------------+-------------+-------------+-------------+-------------+
| Power, TT              | 133.24 mW   | 133.13 mW   | 133.07 mW   | 118.74 mW   | 122.53 mW   |
+------------------------+-------------+-------------+-------------+-------------+-------------+
| Frozen                 | n/a         | 5 of 5      | 6 of 6      | 3 of 3      | 3 of 3      |
+------------------------+-------------+-------------+-------------+-------------+-------------+
| Equivalence items      | 6 of 6      | 5 of 6      | 6 of 6      | 6 of 6      | 6 of 6      |
|                        |             | (listed)    |             |             |             |
+------------------------+-------------+-------------+-------------+-------------+-------------+
| Record                 | 17 of 17    | 17 of 17    | 17 of 17    | 17 of 17    | 17 of 17    |
+------------------------+-------------+-------------+-------------+-------------+-------------+

The port skew is the sign-off's figure, the largest distance from the mean
over the corners; record 23 gave 12.0 ps for revision D from another
reading, and the figure is the same in both runs' reports.

2 The revisions
===============

Revisions A to D gave release 1.2's figures to the last digit, with their
layouts byte for byte release 1.2's. Revision B's equivalence check, tried
again with the sign-off command as installed (version 1.6d), leaves the
CRC24 term ``u_back.u_tx.s12_term[185]`` undecided, so its 'tool:' row
stands. Revision D's power goal passed at 118.74 mW.

Revision E. Its final DEF is byte for byte that of record 24's working
layout and of the CI clone, and its sign-off gave record 24's figures,
which runs/signoff.csv holds: setup +22.4 ps at SS and hold +5.1 ps at FF
at 666 ps, power 122.53 mW at 1.5 GHz (81.6 pJ a cycle against revision D's
84.2 pJ), traffic 500.4 Gb/s, IR drop 1.37% and 1.71%, equivalence 6 of 6
items, and the frozen check 3 of 3 with revision D's pins, pin order and
outline. With the rows that record 24 wrote into signoff/pending, the six
runs that fail at 666 ps are open and not failed, and the verdict is SIGNOFF
OPEN, where record 24's run, which started before those rows, ended SIGNOFF
FAIL.

3 Figures and record
====================

Every figure equals the one that runs/signoff.csv holds for its revision,
and the record check passed 17 of 17 items for each, so ``--record`` was not
run; runs/signoff.csv is unchanged.

4 What is open
===============

No revision is signed off. What is open is what signoff/pending lists:

* the latency bound under stacked releases, in the context and pairs runs
  of every revision and in the stacked run of revisions B to E, on the RTL
  and on both netlists (bench and gatesim rows);
* revision E's registers, resets and taken runs at 666 ps, each traced to
  the locked bench (specification 19.4), on the RTL and both netlists;
* coverage and mutants of every revision, which the sign-off measures only
  when every run passes; on the passing runs they are those of records 10,
  18 and 22, and revision E's RTL is revision D's file for file;
* revision B's undecided CRC24 register in its equivalence check, a 'tool:'
  row;
* at SLOTS = 1, the forms, context, pairs and edge runs, which fail on
  latency (own-check rows).
