.. ===========================================================================
.. 26-end-code-and-bus-reset.rst : two mends, revisions D and E again
.. ===========================================================================

===========================================================
Run 26: two mends, revisions D and E laid out and signed off
===========================================================

Two faults were found in the RTL of every revision. TRUNCATED could count a
packet that ends before its messageType, and a bus reset falling while an
access waited to cross could make the core repeat the previous access
(interface 12). Revisions D and E, which are laid out from a patched copy,
took the mends, were laid out afresh and were signed off again. Revisions
A to C are frozen and keep both faults. All runs used 8 threads for the
layout and the sign-off command's version 1.6d, on a new machine whose
build folder started empty.

1 The faults and their mends
============================

The parser's first-burst decision tested the UDP port, messageType and
versionPTP as soon as their word was present, while the packet's last word
can hold any bytes after the end code. A 60-byte IPv6 packet whose bytes 62
and 63 happened to read 0x00 and 0x02 was therefore taken as an event
message cut short and counted in TRUNCATED. ``eco/0007`` makes the count
need the burst's valid bytes to reach the form's versionPTP byte, in the
first-burst decision and in the pair completion (a tagged held burst whose
next burst ends after 1 to 3 bytes). Every other decision that reads those
words either needs the correctionField, which lies past that byte, or reads
a continuing burst, whose words are whole, or turns the packet into no
event message, which is right for a packet that ended before the byte it
tested.

In the register block, ``request`` takes the bus reset at its D input while
the hold registers loaded on ``launch``, which held ``~bus_rst``. The
synchronizer asserts the bus reset through its asynchronous clear, so the
two loads can see it at different hclk edges, and ``request`` could rise
with the previous access still in the hold registers. ``eco/0007`` takes
the term out of ``launch``; ``request`` keeps its own reset branch. Zero-delay
simulation cannot order the two arrivals, so no run shows this fault or
its mend.

``eco/0008`` gives the reference model the rule (a packet that ends before
its versionPTP byte is no event message) and adds a third part to the hold
run, because the bench already has its limit of twelve runs. On revision
D's copy without ``eco/0007`` the hold run fails on three reads of
TRUNCATED::

    ERROR cycle 5691 (4034.273 ns): read of 03c gave 00000014, expected 00000000 (mask ffffffff)
    ERROR cycle 6009 (4260.273 ns): read of 03c gave 00000018, expected 00000000 (mask ffffffff)
    ERROR cycle 6717 (4762.273 ns): read of 03c gave 00000012, expected 0000000c (mask ffffffff)

With the mend it passes, at SLOTS = 2 and 1, in the project's simulator and
in Verilator. The other eleven case files are unchanged.

2 Revision D
============

Synthesis of the mended copy gave 71,094 cells in the flow's count
(71,059 in the sign-off's). The layout met setup from the clock tree on.

+------------------+--------------+-------------+-----------+-------------+
| Stage            | Setup (ps)   | Hold (ps)   | Overflow  | Cells       |
+==================+==============+=============+===========+=============+
| placement        | -120.9 (53)  |             |           | 80,131      |
+------------------+--------------+-------------+-----------+-------------+
| clock tree       | +7.5         |             |           | 93,324      |
+------------------+--------------+-------------+-----------+-------------+
| global route     | +3.4         |             | 1         | 98,368      |
+------------------+--------------+-------------+-----------+-------------+
| detailed route   | +10.5        | +5.3        | 0         | 98,368      |
+------------------+--------------+-------------+-----------+-------------+

The whole sign-off (``signoff run signoff/tsu_revd.toml --record``, 12:43
to 13:20 UTC) ended SIGNOFF OPEN with 26 checks passed::

    slack setup/func/SS pass 0.012388 ns (at least 0), u_front.u_ctx.u_ram_state.u_macro/rdata_out[3] to u_front.u_parse.g_copy[1].pair_q_field[44]$_DFF_P_/D
    slack hold/func/FF pass 0.003889 ns (at least 0), u_front.u_rx.head_data[12]$_DFF_P_/QN to u_front.u_rx.skid_data[0]$_DFF_P_/SI
    goals power_mw pass 118.7 (at most 119.8)
    equiv registers pass 17241 of 17241 registers' next states proved equal to the synthesised netlist

+---------------------------+---------------------+---------------------+
| Figure                    | Release 1.3         | With the mends      |
+===========================+=====================+=====================+
| Setup, func SS            | +28.2 ps            | +12.4 ps            |
+---------------------------+---------------------+---------------------+
| Hold, func FF             | +5.1 ps             | +3.9 ps             |
+---------------------------+---------------------+---------------------+
| Port skew, clk SS         | 12.0 ps             | 15.3 ps             |
+---------------------------+---------------------+---------------------+
| Power, workload TT        | 118.74 mW           | 118.7 mW            |
+---------------------------+---------------------+---------------------+
| IR drop VDD, VSS          | 1.16%, 1.45%        | 1.16%, 1.54%        |
+---------------------------+---------------------+---------------------+
| Utilization, SLVT share   | 59.8%, 14.2%        | 59.6%, 13.1%        |
+---------------------------+---------------------+---------------------+
| Placed cells              | 99,335              | 98,368              |
+---------------------------+---------------------+---------------------+

The worst setup path runs from the context RAM into the pair completion's
field register, which the mend does not touch; the new terms feed only the
count of a cut message, so the smaller margin comes from a different
layout of the same structure. The own checks passed (16 floorplan
rules, 8 chains flushed, the reset check, tree slew at most 60.0 ps at SS
against 70, port register skew 9.9 ps off the mean at SS).

3 Revision E
============

The first layout with the mends met setup (global route +11.1 ps, routed
+21.3 ps), but a sign-off run of its slack and electrical checks failed::

    fail slew/func/SS: 15 pins over; worst u_front.u_parse.g_copy[0].u_gate_take_6.u_icg/SE 0.336 ns (at most 0.32)
    fail slew/shift/SS: 15 pins over; worst u_front.u_parse.g_copy[0].u_gate_take_6.u_icg/SE 0.336 ns (at most 0.32)

All 15 pins lay on one ``test_mode`` net of 51 fF, driven by a BUFx2 that a
timing repair had placed, across 72 um of the parser. Case analysis holds
``test_mode`` and ``scan_en`` constant in the flow, so no repair saw their
slew: on the final layout the SE pins read 74 ps with case analysis, and
320 ps (estimated) or 351 ps (extracted) with the inputs free. The layout
scripts gained a last repair at global route, after the timing repairs,
with both inputs free and a slew margin of 15%, which revision E alone sets
(``TEST_NET_SLEW_MARGIN``). A first trial placed that repair ahead of the
timing repairs: it found nothing to mend, and the final layout kept the
same net. Placed last, it sized one inverter and added one buffer, and no
pin of the final layout is over the limit at SS with the inputs free.

The sized inverter, on chain 6's way to ``scan_out[6]``, became a
CKINVDCx20, which neither the floorplan check nor the scan chain tracer
took as an inverter, so both failed on chain 6. Both now take the kit's
clock inverter as one. With that inverter's input cut in a copy of the
database the floorplan check still reports that chain 6 does not reach
``scan_out[6]``; on the real layout all eight chains flush with 0
mismatches.

+------------------+---------------------+-----------------------------+
| Stage            | First layout        | With the last slew repair   |
+==================+=====================+=============================+
| global route     | +11.1 ps, 3 (0)     | +13.9 ps, 3 (0) overflow    |
+------------------+---------------------+-----------------------------+
| detailed route   | +21.3 ps, +2.0 ps   | +25.2 ps, +1.5 ps hold      |
+------------------+---------------------+-----------------------------+
| sign-off setup   | +30.7 ps            | +34.2 ps                    |
+------------------+---------------------+-----------------------------+
| sign-off hold    | +3.1 ps             | +2.7 ps                     |
+------------------+---------------------+-----------------------------+
| slew, SS         | 15 pins over        | 0 pins over                 |
+------------------+---------------------+-----------------------------+

The whole sign-off (13:20 to 13:56 UTC) ended SIGNOFF OPEN with 26 checks
passed: power 122.78 mW at 1.5 GHz, IR drop 1.30% and 1.58%, port skew
12.4 ps at SS (limit 33.3), clock slew 36.0 ps at TT, the frozen check
against revision D's new DEF with 0 changes to pins, pin order and outline.

4 The resets run and a surviving mutant
=======================================

``make revd-function-passing`` on the nine passing runs gave 100% of lines
and branches (1,230 and 650) and caught 28 of 30 and 19 of 20 mutants, the
survivors 12, 15 and 107 being revision A's (record 22). Draws held to the
parser and the register block from seeds 1 and 2 (``make
revd-logic-mutants``) left one survivor on the line that ``eco/0007``
changes, in seed 2: ``~core_reset_seen`` stuck at 1 in ``launch``. A core
reset seen on the bus side at exactly the edge that ends an address phase
then makes the bus side launch and abort at once, and the next access
hangs. No run timed a reset to that edge. ``eco/0009`` adds a part to the
resets run that lets ``rst_n`` fall 0 to 11 core cycles after the lanes
line up ahead of a CAL_LO write and a read, and checks CAL_LO and CAL_HI
after each reset. The run passes on revision D's copy and fails on the copy
with the mutant (18 errors, the first 'AHB-Lite access not ended after 400
hclk cycles'). It issues 30 core resets into the bench's table of 64.

With ``eco/0009`` in place the standard draw gave the same figures (lines
and branches 100%, 1,230 and 650; 28 of 30 and 19 of 20), and the draw held
to the register block from seed 2 caught the term's mutant in the resets
run. The draws' other survivors lie on the lines of ``eco/0005`` and
``eco/0006`` and belong to the classes of record 22: gate enables opened in
more cycles (``perform | core_rst``, ``ahead_next | rst``, ``~decided``),
the record queue's head gate (``queue_count != 0``), caught only by the
context and stacked runs, and a data register behind a gate
(``burst_field_need[5]``). No drawn mutant fell on the parser's new lines.
Those were changed by hand instead (either byte test off by one, either
parser copy left unmended), and the hold run failed on each.

+----------------------------+-------+------------------+--------+----------+
| Draw                       | Drawn | On patched lines | Caught | Survived |
+============================+=======+==================+========+==========+
| parser, seed 1             | 51    | 10               | 6      | 4        |
+----------------------------+-------+------------------+--------+----------+
| parser, seed 2             | 50    | 13               | 12     | 1        |
+----------------------------+-------+------------------+--------+----------+
| register block, seed 1     | 50    | 7                | 7      | 0        |
+----------------------------+-------+------------------+--------+----------+
| register block, seed 2,    | 50    | 5                | 3      | 2        |
| before eco/0009            |       |                  |        |          |
+----------------------------+-------+------------------+--------+----------+
| register block, seed 2,    | 50    | 5                | 4      | 1        |
| with eco/0009              |       |                  |        |          |
+----------------------------+-------+------------------+--------+----------+

5 Function with the last bench
==============================

``signoff run --only lock,design,bench,gatesim`` with ``eco/0009`` in place
gave, for revision D, 13 of 16 bench items and 18 of 24 gate-level items
passed, the failures being the context, pairs and stacked rows; for
revision E, 10 of 16 and 12 of 24, the failures being its six listed runs.
In the project's simulator, revision D's context, pairs and stacked runs
give 325, 25 and 721 late bursts at up to 19, 20 and 20 cycles, as before
the mends. The resets run's part passes on both netlists of both
revisions, and at
666 ps the resets run keeps its one listed error (``rx_ready`` low in cycle
168 in the sign-off's simulator).

6 Other runs
============

Revision B's equivalence check was tried again (``--only equiv``, 13:38 to
13:42 UTC): ``u_back.u_tx.s12_term[185]`` stays undecided, and its row
stands as a fault of the tool.

CI now judges revision D's and E's bench with the sign-off command, holds
each failing run at SLOTS = 1 to its error count and latency, and checks
that revision E's copy holds revision D's RTL, bench and case files. The
port trace comparison of revisions D and E in record 24 ran the same RTL,
bench and case files at the same period, so it could not differ, and it
is gone. On doctored copies of the patches, a threshold that never lowers
``rx_ready`` (``eco/0001``) failed both new bench steps, and a TAKEN clear
tied off (``eco/0003``) failed revision D's and stayed open in revision
E's, where the taken run already fails at 666 ps.

A probe of short bursts on revision D's copy found that at SLOTS = 2 a burst
of 6 data words or fewer whose two control words fall in one segment
leaves with end code 0, its end code following in an extra idle word (8 of
16 bursts). Interface 2.1 keeps the framer's bursts to 8 or more data
words, so no run sends one, and it stands open in signoff/pending.

Not run: the sign-off of revisions A to C, whose layouts did not change
(section 7), and coverage and mutants at 666 ps.

7 Rebuild and CI
================

A fresh checkout of 4f54c00 with an empty build folder ran ``make
THREADS=8`` from 14:15:41 to 14:39:00 UTC, beside the CI run below. Its
final DEF and GDS of revisions A, B and C were equal byte for byte to a
build of 25515e8 made at the start of this work, whose layout inputs are
release 1.3's, so the constraint comment, the optional repair and the
checks' clock inverter change none of them. Its revision D and E files were
equal byte for byte to the layouts signed off in sections 2 and 3.

CI on a clean clone of 4f54c00, with an empty home folder, passed 40 of 40
steps from 14:15:41 to 14:49:51 UTC (34 minutes 10 seconds, against 26
minutes 41 seconds for release 1.3 with no other run beside it)::

    PASS  reve-same-copy  (0 s)
    PASS  signoff  (76 s)
    PASS  revd-function  (57 s)
    PASS  reve-function  (61 s)
    40 passed, 0 failed
