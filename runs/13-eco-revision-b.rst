.. ===========================================================================
.. 13-eco-revision-b.rst : revision B ECO on the SLOTS = 2 database
.. ===========================================================================

====================================================
Run 13: revision B as an ECO on the SLOTS = 2 layout
====================================================

Revision B is made from the two patches in ``eco/``, remade for the
two-slot RTL and bench. ``0001-held-threshold.patch`` adds HELD_THRESHOLD
(word 0x005, offset 0x014, reset 0x80) and the ID value 0x54535542, a
release flag in the launch stage that is set when a release is launched
while the held count lies above the threshold and that lowers ``rx_ready``
one cycle later, and a term that clears the flag copy of a part arriving in
the cycle in which its channel's release ends. ``0002-bench-threshold.patch``
changes only the bench and its cases. This run used the patches as they
stood at 606fe2b. The flag copy correction has since moved into revision A's
RTL (b5086c1), so the later ``0001`` no longer carries it, and the figures
of the release run replace these.

Revision A was built by ``make final THREADS=4`` in 9 minutes 5 seconds at
63b24ac, whose RTL, constraints and layout scripts are those of ea5b4d2.
Its flow gives +13.1 ps of setup at SS and +4.0 ps of hold at FF, with no
router violation. The ECO stage then ran on that database with 4 threads.
Unless stated otherwise, the figures below are from ad4c62f. A second run
of the stage from an empty folder gave a byte-identical DEF and netlist.

1 Register comparison
=====================

Revision B's synthesis has 70,566 cells against revision A's 69,677. The
comparison of the two synthesized netlists found 19 register inputs that
differ: ``rx_ready``, ``u_back.u_launch.s7_flag``, ``read_data[7:0]``, and
the nine new flops ``held_threshold[7:0]`` and ``release_above``.

At SLOTS = 2, the equivalence checker stopped at the points that its simulation showed to
differ, and it left 12,157 points undecided. A sweep of every point
(``search: points``) counted 19 differing points but named only 10. The
comparison therefore runs in rounds (68894d4). Each round cuts the points
found so far from their nets to ports of their own in both netlists, and
the list is whole once a round ends EQUIVALENT. Here the second round did.

2 Faults found on the way
=========================

The first patched layout failed the proof against revision B's
synthesized netlist::

    Found difference for PO: u_back.u_launch.s7_flag$_SDFFE_PP0P_:data (index 0)
    diagnosis: suspect: _124412_ (OA21x2_ASAP7_75t_SL) net _072030_,
    should be the golden's _072725_; a change here can mend all

The cone builder had matched the whole new input of ``s7_flag`` to its old
input. The two differ only when the release's last cycle and a channel
match of two 7-bit channel numbers meet, which no 16,384 random patterns
showed, and the cone has more than 20 inputs, so no exhaustive test was
made. A match on more inputs is now proved by a SAT solver on a miter of
both cones (9790152). In this run it proved 13 matches and refused 2.

With the right cone, setup fell to -32.8 ps on the path from
``u_front.u_parse.part_first[1]`` to ``s7_flag``. The last new cell of
that cone stood 63 um west of the flag, because every pin of the
synchronous reset net had counted toward its place. New cells are now
placed at the mean of their nets' centres, and nets of more than 8 pins are
left out where a cell has others. Setup came back to +13.1 ps, but the new
release flag then stood 72 um west of the release arbiter, drawn by its
output toward the west pin register. It took no spare, and the floorplan
check failed because the arbiter's spare group lay 23.4 um from its flops.
A new flop now goes by its inputs alone and takes a free spare flop of the
group whose anchor flops match its name, and cells fed by a new flop go by
their other nets (6fe29bc). One step in between drew the ``rx_ready`` cone
toward the flag and gave -12.7 ps, which the last rule removed.

3 Results
=========

Sign-off was run as ``signoff run signoff/tsu_eco.toml --only
frozen,equiv,slack,routing,clocks,electrical -j 4``. It took 42 minutes,
most of it in the clock check (2,512 s)::

    PASS  frozen       5 of 5 items passed, 261 s
    OPEN  equiv        5 of 6 items passed, 526 s
          error registers: 2 of 17240 registers' next states are undecided:
          u_back.u_tx.s12_term[179], u_back.u_tx.s12_term[185]
    PASS  electrical   13 of 13 items passed, 599 s
    PASS  slack        36 of 36 items passed, 602 s
    PASS  routing      6 of 6 items passed, 974 s
    PASS  clocks       16 of 16 items passed, 2512 s

The table below sets the ECO's layout against its start.

+----------------------------------+------------------+------------------+
| Figure                           | Revision A       | Revision B       |
+==================================+==================+==================+
| Setup at SS, flow (ps)           | +13.1            | +4.2             |
+----------------------------------+------------------+------------------+
| Hold at FF, flow (ps)            | +4.0             | +3.9             |
+----------------------------------+------------------+------------------+
| Setup at SS / hold at FF,        | not run          | +12.4 / +2.9     |
| sign-off (ps)                    |                  |                  |
+----------------------------------+------------------+------------------+
| Cells placed, taps included      | 95,634           | 95,744           |
+----------------------------------+------------------+------------------+
| Utilization                      | 59.1%            | 59.1%            |
+----------------------------------+------------------+------------------+
| SLVT share                       | 13.7%            | 13.8%            |
+----------------------------------+------------------+------------------+
| Router violations                | 0                | 0                |
+----------------------------------+------------------+------------------+

The changes are listed below, from sign-off's ``frozen`` figures and the
stage's own report. The own ECO check gave the same counts.

+--------------------------------------------------+--------+
| Change                                           | Count  |
+==================================================+========+
| Cells added (127 from the patch, 9 spare flops   | 174    |
| under new names, 38 repair cells)                |        |
+--------------------------------------------------+--------+
| Cells removed (55 old cone cells, 9 spare names) | 64     |
+--------------------------------------------------+--------+
| Spares used (9 flops, 14 gates)                  | 23     |
+--------------------------------------------------+--------+
| Start instances resized                          | 142    |
+--------------------------------------------------+--------+
| Start instances moved                            | 84     |
+--------------------------------------------------+--------+
| Start instances moved or resized, of 300 allowed | 173    |
+--------------------------------------------------+--------+
| Nets rerouted (sign-off's count)                 | 924    |
+--------------------------------------------------+--------+

Every new flop took a spare flop on a leaf of the start tree, the eight
threshold flops from the register block's group and the release flag from
the arbiter's. The flag's spare is clocked from the clock port with no
gate, as the patch requires. Each new flop joined an existing chain beside
flops of its clock, and the scan shift check passed on all 8 chains. No
macro, pin or tree buffer changed. Every own check passed (``make
eco-checks``, 4 minutes): the ECO rules, the floorplan rules, scan shift,
the four-state reset check, skew at the port registers, clock tree slew in
both modes (worst 56.4 ps at SS against 70 ps), and both equivalence steps.
The routed netlist is proved equal to revision B's synthesized netlist,
register by register, and that netlist to the patched RTL.

The stage's steps took 1 s for the patched copy, 37 s for synthesis, 39 s
for the register comparison, 31 s for the cones and 148 s for the stage
and its GDS, with 7 s of detailed routing.

4 Open and unchecked
====================

Sign-off's equivalence leaves two CRC24 terms of the output stage
undecided. The ECO does not touch them, but revision B's synthesis built
them anew, and the check's SAT step does not settle the two trees within
its budget. The item stays in the pending list, with the own two-step
proof in its place. The trial patch at SLOTS = 1 left one such term (record
09). On the trial patch rebased to SLOTS = 2 (26942c2) the check left
``u_back.u_tx.s12_term[185]`` alone, and passed the other five checks with
+19.2 ps of setup and +3.0 ps of hold.

Not run: revision B's bench, gate-level, coverage and mutant checks, its
layout checks beyond routing (antenna, power, IR drop, DRC, LVS), a whole
sign-off of either revision, and revision B's views. Revision A's sign-off
figures for this database were not taken.
