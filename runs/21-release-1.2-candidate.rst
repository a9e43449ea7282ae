.. ===========================================================================
.. 21-release-1.2-candidate.rst : make signoff of the release 1.2 candidate
.. ===========================================================================

==================================================
Run 21: make signoff of the release 1.2 candidate
==================================================

The candidate for release 1.2 was commit 33f91ad: revisions A, B and C as
released in 1.1, and revision D with the gates of ``eco/0005`` and
``eco/0006`` (record 20). It was judged by one ``make signoff`` of the four
revisions. Revisions A, B and D ended SIGNOFF OPEN, and revision C ended
SIGNOFF FAIL on its equivalence check, so the candidate is not released and
release 1.1 stays the release.

1 The run
=========

CI passed on a clean clone of 33f91ad in 21 minutes 47 seconds (26 of 26
steps). ``make signoff THREADS=8`` then ran once on a fresh checkout of the
same commit, with an empty build folder, from 12:31:22 to 15:32:07 UTC
(3 hours 1 minute), with no other heavy run beside it until revision C's
sign-off had ended. The memory in use peaked at about 30 GB, and the
largest process held 18.2 GB.

+-----------------------------------+----------------------+-----------+
| Part                              | From, to (UTC)       | Duration  |
+===================================+======================+===========+
| Build of A, B, C and D, own       | 12:31:22 to 13:01:19 | 30 min    |
| checks, views                     |                      |           |
+-----------------------------------+----------------------+-----------+
| Sign-off of revision A            | 13:01:19 to 13:39:35 | 38.3 min  |
+-----------------------------------+----------------------+-----------+
| Sign-off of revision B            | 13:39:40 to 14:16:47 | 37.1 min  |
+-----------------------------------+----------------------+-----------+
| Sign-off of revision C            | 14:16:52 to 14:53:47 | 36.9 min  |
+-----------------------------------+----------------------+-----------+
| Sign-off of revision D            | 14:53:53 to 15:32:02 | 38.2 min  |
+-----------------------------------+----------------------+-----------+

The four verdict lines were:

::

    SIGNOFF OPEN tsu (not signed off): 26 passed; open: bench, coverage,
    mutants, gatesim; not applicable: frozen, antenna, levels, faults
    SIGNOFF OPEN tsu_eco (not signed off): 26 passed; open: bench,
    coverage, mutants, gatesim, equiv; not applicable: antenna, levels, faults
    SIGNOFF FAIL tsu_revc (not signed off): 26 passed; failed: equiv; open:
    bench, coverage, mutants, gatesim; not applicable: antenna, levels, faults
    SIGNOFF OPEN tsu_revd (not signed off): 27 passed; open: bench,
    coverage, mutants, gatesim; not applicable: antenna, levels, faults

+------------------------+-------------+-------------+-------------+-------------+
| Figure                 | Revision A  | Revision B  | Revision C  | Revision D  |
+========================+=============+=============+=============+=============+
| Verdict                | OPEN        | OPEN        | FAIL        | OPEN        |
+------------------------+-------------+-------------+-------------+-------------+
| Checks passed          | 26          | 26          | 26          | 27          |
+------------------------+-------------+-------------+-------------+-------------+
| Setup, SS              | +21.4 ps    | +19.4 ps    | +19.4 ps    | +28.2 ps    |
+------------------------+-------------+-------------+-------------+-------------+
| Hold, FF               | +5.4 ps     | +5.4 ps     | +5.4 ps     | +5.1 ps     |
+------------------------+-------------+-------------+-------------+-------------+
| Port skew, clk, SS     | 17.5 ps     | 17.5 ps     | 17.5 ps     | 12.0 ps     |
+------------------------+-------------+-------------+-------------+-------------+
| IR drop, VDD and VSS   | 1.23, 1.58% | 1.23, 1.58% | 1.23, 1.58% | 1.16, 1.45% |
+------------------------+-------------+-------------+-------------+-------------+
| Power, TT              | 133.24 mW   | 133.13 mW   | 133.07 mW   | 118.74 mW   |
+------------------------+-------------+-------------+-------------+-------------+
| Equivalence, registers | 17,231 of   | 1 undecided | 1 undecided | 17,241 of   |
|                        | 17,231      | (listed)    | (failed)    | 17,241      |
+------------------------+-------------+-------------+-------------+-------------+
| Record                 | 17 of 17    | 17 of 17    | 17 of 17    | 17 of 17    |
+------------------------+-------------+-------------+-------------+-------------+

Revision D's sign-off passed the power goal (118.74 mW, at most 119.8),
the frozen check with revision C's pins, pin order and outline (3 of 3),
and every layout, timing, clock, IR and equivalence check. Its layout is
byte for byte the one that record 20 measured. Its open items are revision
C's latency misses, listed in signoff/pending.

2 Revision C's failure
======================

Revision C's equivalence check left one register undecided in its SAT step,
the CRC24 term ``u_back.u_tx.s12_term[176]``, where release 1.1's run of
the same check proved 17,241 of 17,241. Revision A's final DEF was byte for
byte release 1.1's, but revision B's and C's were not: the ECO cells of the
register block's read data stood in another order, with other masters for
some of them, and in other places.

The cause is the order of the register comparison's points. The comparison
reports the register inputs that differ in rounds, and in this run it
reported ``u_regs.read_data[3]`` in its second round, where release 1.1's
build had it in the first. The patch builds the cones in the order of the
points, so the cells of the read data cones came out in another order, and
the placement and the netlist that the sign-off compares changed with them.
The same logic in another structure was enough to leave one CRC24 term
undecided, as revision B's row in signoff/pending already records for
revision B.

Commit 65f655e sorts the points. Rebuilt with it from revision A's database
of this run (``make eco revc``, 4 threads), revision B's patch was release
1.1's, and revision B's and C's final DEF and GDS were byte for byte
release 1.1's, under two different hash seeds of the patch script for the
patch. On that rebuilt revision C, ``signoff run signoff/tsu_revc.toml
--only equiv`` passed 6 of 6 items, with 17,241 of 17,241 registers' next
states proved equal (278 s).

3 What follows
==============

No revision C row was added to signoff/pending: the failure came from a
build that varied, and the fix returns revision C to release 1.1's layout.
Release 1.2 needs CI and one ``make signoff`` of the four revisions on a
commit that holds the fix, which did not fit into this session after this
run.
