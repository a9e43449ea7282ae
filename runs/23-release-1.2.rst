.. ===========================================================================
.. 23-release-1.2.rst : make signoff of release 1.2
.. ===========================================================================

===================================
Run 23: make signoff of release 1.2
===================================

Release 1.2 is commit d7ced52. It holds revisions A, B and C as released in
1.1, with the sorted points of the register comparison (65f655e) that keep
revisions B and C on release 1.1's layouts, and revision D with the gates
of ``eco/0005`` and ``eco/0006`` (records 19 and 20), its coverage and
mutants on the passing runs, and the hold run's part for the second parser
copy (record 22). It was judged by one ``make signoff`` of the four
revisions on a fresh checkout, after a build whose revision A, B and C
layouts were compared with release 1.1's. All four revisions ended SIGNOFF
OPEN.

1 The run
=========

CI passed on a clean clone of d7ced52 in 16 minutes 54 seconds (26 of 26
steps), with an empty home folder. A fresh checkout of the same commit,
with an empty build folder (a link to a new folder under /var/cache) and an
empty home folder, then ran ``make THREADS=8``, which built the four
revisions to GDS with their views and bump feed points, from 18:18:06 to
18:30:24 UTC. Revision A's, B's and C's final DEF and GDS were then
compared with release 1.1's, from the run of record 18, with ``cmp``: all
six files were equal byte for byte. ``make signoff THREADS=8`` followed in
the same checkout, from 18:30:25 to 20:53:40 UTC, reusing the build; it
made the own checks and the four sign-off runs one after the other. No
other heavy run stood beside it. The machine's memory in use, sampled every
30 seconds, peaked at 25.8 GB, and the largest process held
16.7 GB.

+-----------------------------------+----------------------+-----------+
| Part                              | From, to (UTC)       | Duration  |
+===================================+======================+===========+
| Build of A, B, C and D (``make``) | 18:18:06 to 18:30:24 | 12.3 min  |
+-----------------------------------+----------------------+-----------+
| Comparison with release 1.1       | 18:30:24 to 18:30:25 | 1 s       |
+-----------------------------------+----------------------+-----------+
| Own checks of the four revisions  | 18:30:25 to 18:38:46 | 8.4 min   |
+-----------------------------------+----------------------+-----------+
| Sign-off of revision A            | 18:38:46 to 19:13:54 | 35.1 min  |
+-----------------------------------+----------------------+-----------+
| Sign-off of revision B            | 19:13:58 to 19:46:07 | 32.2 min  |
+-----------------------------------+----------------------+-----------+
| Sign-off of revision C            | 19:46:12 to 20:20:25 | 34.2 min  |
+-----------------------------------+----------------------+-----------+
| Sign-off of revision D            | 20:20:30 to 20:53:35 | 33.1 min  |
+-----------------------------------+----------------------+-----------+

The four verdict lines were:

::

    SIGNOFF OPEN tsu (not signed off): 26 passed; open: bench, coverage,
    mutants, gatesim; not applicable: frozen, antenna, levels, faults
    SIGNOFF OPEN tsu_eco (not signed off): 26 passed; open: bench,
    coverage, mutants, gatesim, equiv; not applicable: antenna, levels, faults
    SIGNOFF OPEN tsu_revc (not signed off): 27 passed; open: bench,
    coverage, mutants, gatesim; not applicable: antenna, levels, faults
    SIGNOFF OPEN tsu_revd (not signed off): 27 passed; open: bench,
    coverage, mutants, gatesim; not applicable: antenna, levels, faults

+------------------------+-------------+-------------+-------------+-------------+
| Figure                 | Revision A  | Revision B  | Revision C  | Revision D  |
+========================+=============+=============+=============+=============+
| Verdict                | OPEN        | OPEN        | OPEN        | OPEN        |
+------------------------+-------------+-------------+-------------+-------------+
| Checks passed          | 26          | 26          | 27          | 27          |
+------------------------+-------------+-------------+-------------+-------------+
| Setup, SS              | +21.4 ps    | +19.4 ps    | +19.4 ps    | +28.2 ps    |
+------------------------+-------------+-------------+-------------+-------------+
| Hold, FF               | +5.4 ps     | +5.4 ps     | +5.4 ps     | +5.1 ps     |
+------------------------+-------------+-------------+-------------+-------------+
| Port skew, clk, SS     | 17.5 ps     | 17.5 ps     | 17.5 ps     | 12.0 ps     |
+------------------------+-------------+-------------+-------------+-------------+
| Clock slew, TT         | 35.0 ps     | 35.0 ps     | 35.0 ps     | 36.5 ps     |
+------------------------+-------------+-------------+-------------+-------------+
| IR drop, VDD and VSS   | 1.23, 1.58% | 1.23, 1.58% | 1.23, 1.58% | 1.16, 1.45% |
+------------------------+-------------+-------------+-------------+-------------+
| Power, TT              | 133.24 mW   | 133.13 mW   | 133.07 mW   | 118.74 mW   |
+------------------------+-------------+-------------+-------------+-------------+
| Placed cells           | 96,415      | 96,464      | 96,464      | 99,335      |
+------------------------+-------------+-------------+-------------+-------------+
| Frozen                 | n/a         | 5 of 5      | 6 of 6      | 3 of 3      |
+------------------------+-------------+-------------+-------------+-------------+
| Equivalence, registers | 17,231 of   | 1 undecided | 17,241 of   | 17,241 of   |
|                        | 17,231      | (listed)    | 17,241      | 17,241      |
+------------------------+-------------+-------------+-------------+-------------+
| Record                 | 17 of 17    | 17 of 17    | 17 of 17    | 17 of 17    |
+------------------------+-------------+-------------+-------------+-------------+

2 The revisions
===============

Revision A. Its sign-off gave the figures of release 1.1 (record 18) to
the last digit: setup +21.4 ps at SS, hold +5.4 ps at FF, port skew
17.5 ps, 133.24 mW, equivalence 6 of 6 items, record 17 of 17.

Revision B. The figures are release 1.1's again. Its equivalence check,
tried again with version 1.6d of the sign-off command, leaves the CRC24
term ``u_back.u_tx.s12_term[185]`` undecided, as its 'tool:' row in
signoff/pending says, so the row stands; its frozen check passed 5 of 5.

Revision C. Its layout is release 1.1's byte for byte, and its
equivalence check proved 17,241 of 17,241 registers' next states equal,
where the candidate run of record 21 left one undecided on a layout that
had varied. Frozen passed 6 of 6 with the base layers unchanged.

Revision D. Its layout is byte for byte the candidate's of record 21 (DEF and
GDS compared with ``cmp``), and its sign-off gave that run's figures: the
power goal passed at 118.74 mW (at most 119.8), 10.8% below revision C's
133.07 mW in the same run; setup +28.2 ps at SS, hold +5.1 ps at FF; the
frozen check passed 3 of 3 with revision C's pins, pin order and outline;
equivalence proved 17,241 of 17,241 registers; IR drop 1.16% and 1.45%.

3 Figures and record
====================

Every figure equals the one that runs/signoff.csv holds for its
revision, and the record check passed 17 of 17 items for each, so no figure
moved and ``--record`` was not run; runs/signoff.csv is unchanged.

4 What is open
==============

No revision is signed off. What is open is what signoff/pending lists:

* the latency bound under stacked releases, in the context and pairs runs
  of every revision and in the stacked run of revisions B, C and D, on the
  RTL and on both netlists (bench and gatesim rows);
* coverage and mutants of every revision, which the sign-off measures only
  when every run passes; on the passing runs they are those of records 10,
  18 and 22;
* revision B's undecided CRC24 register in its equivalence check, a 'tool:'
  row;
* at SLOTS = 1, the forms, context, pairs and edge runs, which fail on
  latency (own-check rows).
