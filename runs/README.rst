.. ===========================================================================
.. README.rst : table of runs of the Tabora-TSU flow
.. ===========================================================================

==================
Tabora-TSU runs
==================

The tables below list every run that decided something, failed ones too.
The commit is that of the RTL and scripts the run used; runs made on a
working copy before its commit say so. Slack figures are at SS for setup and
FF for hold, in picoseconds, and come from the flow's own reports unless the
run is a sign-off run. Overflow counts gcell edges over the held-back share
of tracks (over the physical tracks in parentheses).

1 Layout runs
=============

The layout runs are listed below.

+----+----------------------+------------+----------------+--------+-------+----------+------------+--------+--------+
| No | Run                  | Source     | Stage reached  | Setup  | Hold  | Overflow | Router DRC | Util.  | Cells  |
+====+======================+============+================+========+=======+==========+============+========+========+
| 01 | first synthesis      | pre-commit | synthesis      |        |       |          |            |        | 55,804 |
+----+----------------------+------------+----------------+--------+-------+----------+------------+--------+--------+
| 02 | first placement      | pre-commit | placement      | +35.3  |       |          |            | 52.6%  | 62,304 |
+----+----------------------+------------+----------------+--------+-------+----------+------------+--------+--------+
| 03 | cts1 to cts5         | pre-commit | clock tree     | +16.2  | +5.0  |          |            | 54.3%  | 69,997 |
+----+----------------------+------------+----------------+--------+-------+----------+------------+--------+--------+
| 03 | groute1, groute2     | pre-commit | global route   |        |       | 247, 78  |            |        |        |
+----+----------------------+------------+----------------+--------+-------+----------+------------+--------+--------+
| 03 | route3               | pre-commit | detailed route | +17.6  | +5.7  | 0        | 4,057      | 55.0%  |        |
+----+----------------------+------------+----------------+--------+-------+----------+------------+--------+--------+
| 05 | synthesis            | d4df1d8    | synthesis      |        |       |          |            |        | 54,173 |
+----+----------------------+------------+----------------+--------+-------+----------+------------+--------+--------+
| 05 | placement            | d4df1d8    | placement      | -62.3  |       |          |            | 52.1%  | 59,950 |
+----+----------------------+------------+----------------+--------+-------+----------+------------+--------+--------+
| 05 | clock tree           | d4df1d8    | clock tree     | +22.5  | +5.1  |          |            | 54.2%  |        |
+----+----------------------+------------+----------------+--------+-------+----------+------------+--------+--------+
| 05 | global route         | d4df1d8    | global route   |        |       | 1        |            |        |        |
+----+----------------------+------------+----------------+--------+-------+----------+------------+--------+--------+
| 06 | derived RAM view     | 14a03da    | detailed route | +19.4  | +4.4  | 0        | 0          | 54.8%  | 74,145 |
+----+----------------------+------------+----------------+--------+-------+----------+------------+--------+--------+
| 06 | first sign-off       | 723ac61    | sign-off       | +35.0  | +4.6  | 13 (0)   | 0          | 54.9%  | 74,904 |
+----+----------------------+------------+----------------+--------+-------+----------+------------+--------+--------+
| 06 | macro clock gates    | 88e2308    | detailed route | +14.9  | +4.1  | 6 (0)    | 0          | 55.1%  | 75,700 |
+----+----------------------+------------+----------------+--------+-------+----------+------------+--------+--------+
| 06 | second sign-off      | f8a768c    | sign-off       | +19.3  | +3.9  | 6 (0)    | 0          | 55.1%  | 75,700 |
+----+----------------------+------------+----------------+--------+-------+----------+------------+--------+--------+
| 07 | frozen RTL sign-off  | cea0197    | sign-off       | +24.9  | +4.4  | 3 (0)    | 0          | 54.8%  | 74,263 |
+----+----------------------+------------+----------------+--------+-------+----------+------------+--------+--------+
| 09 | synthesis, SLOTS = 1 | ea5b4d2    | synthesis      |        |       |          |            |        | 54,482 |
+----+----------------------+------------+----------------+--------+-------+----------+------------+--------+--------+
| 09 | synthesis, SLOTS = 2 | ea5b4d2    | synthesis      |        |       |          |            |        | 69,677 |
+----+----------------------+------------+----------------+--------+-------+----------+------------+--------+--------+
| 09 | SLOTS = 2, placement | ea5b4d2    | placement      | -216.3 |       |          |            | 56.1%  | 79,356 |
+----+----------------------+------------+----------------+--------+-------+----------+------------+--------+--------+
| 09 | SLOTS = 2, route     | ea5b4d2    | detailed route | +13.1  | +4.0  | 1 (0)    | 0          | 59.1%  | 95,634 |
+----+----------------------+------------+----------------+--------+-------+----------+------------+--------+--------+
| 09 | SLOTS = 2 sign-off   | ccc7a5a    | sign-off       | +20.1  | +2.9  |          | 0          | 59.1%  | 95,634 |
+----+----------------------+------------+----------------+--------+-------+----------+------------+--------+--------+
| 11 | held count fix       | 073045e    | detailed route | +16.3  | +5.7  | 24 (0)   | 0          | 59.3%  | 96,415 |
+----+----------------------+------------+----------------+--------+-------+----------+------------+--------+--------+
| 11 | frozen RTL sign-off  | 073045e    | sign-off       | +21.4  | +5.4  |          | 0          | 59.3%  | 96,415 |
+----+----------------------+------------+----------------+--------+-------+----------+------------+--------+--------+
| 12 | trial ECO, SLOTS = 1 | b7ad9d1    | sign-off, part | +26.4  | +4.4  |          | 0          | 54.8%  | 74,310 |
+----+----------------------+------------+----------------+--------+-------+----------+------------+--------+--------+
| 13 | revision A, final    | 63b24ac    | detailed route | +13.1  | +4.0  | 0        | 0          | 59.1%  | 95,634 |
+----+----------------------+------------+----------------+--------+-------+----------+------------+--------+--------+
| 13 | revision B ECO       | ad4c62f    | sign-off, part | +12.4  | +2.9  |          | 0          | 59.1%  | 95,744 |
+----+----------------------+------------+----------------+--------+-------+----------+------------+--------+--------+
| 14 | release, revision A  | 6ff4455    | sign-off       | +21.4  | +5.4  | 24 (0)   | 0          | 59.3%  | 96,415 |
+----+----------------------+------------+----------------+--------+-------+----------+------------+--------+--------+
| 14 | release, revision B  | 6ff4455    | sign-off       | +19.4  | +5.4  |          | 0          | 59.3%  | 96,464 |
+----+----------------------+------------+----------------+--------+-------+----------+------------+--------+--------+
| 16 | revision C, metal    | a35f264    | sign-off, part | +12.5  | +5.7  |          | 0          | 59.3%  | 96,464 |
+----+----------------------+------------+----------------+--------+-------+----------+------------+--------+--------+
| 16 | revision C sign-off  | e5cbbf0    | sign-off       | +19.4  | +5.4  |          | 0          | 59.3%  | 96,464 |
+----+----------------------+------------+----------------+--------+-------+----------+------------+--------+--------+
| 17 | release, revision A  | 82e75be    | sign-off       | +21.4  | +5.4  | 24 (0)   | 0          | 59.3%  | 96,415 |
+----+----------------------+------------+----------------+--------+-------+----------+------------+--------+--------+
| 17 | release, revision B  | 82e75be    | sign-off       | +19.4  | +5.4  |          | 0          | 59.3%  | 96,464 |
+----+----------------------+------------+----------------+--------+-------+----------+------------+--------+--------+
| 18 | release, revision A  | e3df5ba    | sign-off       | +21.4  | +5.4  |          | 0          | 59.3%  | 96,415 |
+----+----------------------+------------+----------------+--------+-------+----------+------------+--------+--------+
| 18 | release, revision B  | e3df5ba    | sign-off       | +19.4  | +5.4  |          | 0          | 59.3%  | 96,464 |
+----+----------------------+------------+----------------+--------+-------+----------+------------+--------+--------+
| 18 | release, revision C  | e3df5ba    | sign-off       | +19.4  | +5.4  |          | 0          | 59.3%  | 96,464 |
+----+----------------------+------------+----------------+--------+-------+----------+------------+--------+--------+
| 19 | revision D, first    | c36fffe    | detailed route | +23.0  |       | 0        | 0          | 59.6%  | 98,515 |
+----+----------------------+------------+----------------+--------+-------+----------+------------+--------+--------+
| 19 | revision D, power    | c36fffe    | sign-off, part | +31.2  | +3.1  |          |            |        |        |
+----+----------------------+------------+----------------+--------+-------+----------+------------+--------+--------+
| 20 | revision D, second   | f9e7e51    | detailed route | +21.4  | +5.3  | 8 (0)    | 0          | 59.8%  | 99,335 |
+----+----------------------+------------+----------------+--------+-------+----------+------------+--------+--------+
| 20 | second, power        | f9e7e51    | sign-off, part | +28.2  | +5.1  |          |            |        |        |
+----+----------------------+------------+----------------+--------+-------+----------+------------+--------+--------+
| 20 | chains by clock gate | pre-commit | sign-off, part | -0.9   | +4.6  | 11 (0)   | 0          | 58.1%  | 90,063 |
+----+----------------------+------------+----------------+--------+-------+----------+------------+--------+--------+
| 21 | candidate, rev. A    | 33f91ad    | sign-off       | +21.4  | +5.4  |          | 0          | 59.3%  | 96,415 |
+----+----------------------+------------+----------------+--------+-------+----------+------------+--------+--------+
| 21 | candidate, rev. B    | 33f91ad    | sign-off       | +19.4  | +5.4  |          | 0          | 59.3%  | 96,464 |
+----+----------------------+------------+----------------+--------+-------+----------+------------+--------+--------+
| 21 | candidate, rev. C    | 33f91ad    | sign-off, FAIL | +19.4  | +5.4  |          | 0          | 59.3%  | 96,464 |
+----+----------------------+------------+----------------+--------+-------+----------+------------+--------+--------+
| 21 | candidate, rev. D    | 33f91ad    | sign-off       | +28.2  | +5.1  |          | 0          | 59.8%  | 99,335 |
+----+----------------------+------------+----------------+--------+-------+----------+------------+--------+--------+
| 23 | release, revision A  | d7ced52    | sign-off       | +21.4  | +5.4  |          | 0          | 59.3%  | 96,415 |
+----+----------------------+------------+----------------+--------+-------+----------+------------+--------+--------+
| 23 | release, revision B  | d7ced52    | sign-off       | +19.4  | +5.4  |          | 0          | 59.3%  | 96,464 |
+----+----------------------+------------+----------------+--------+-------+----------+------------+--------+--------+
| 23 | release, revision C  | d7ced52    | sign-off       | +19.4  | +5.4  |          | 0          | 59.3%  | 96,464 |
+----+----------------------+------------+----------------+--------+-------+----------+------------+--------+--------+
| 23 | release, revision D  | d7ced52    | sign-off       | +28.2  | +5.1  |          | 0          | 59.8%  | 99,335 |
+----+----------------------+------------+----------------+--------+-------+----------+------------+--------+--------+
| 24 | rev. E, first run    | pre-commit | placement      | -62.1  |       |          |            | 56.2%  | 80,895 |
+----+----------------------+------------+----------------+--------+-------+----------+------------+--------+--------+
| 24 | rev. E, first run    | pre-commit | global route   | -24.0  | +6.0  | 7 (0)    |            | 59.9%  | 100,367|
+----+----------------------+------------+----------------+--------+-------+----------+------------+--------+--------+
| 24 | rev. E, gate in RTL  | pre-commit | detailed route | +23.7  | +4.1  | 2 (0)    | 0          |        |        |
+----+----------------------+------------+----------------+--------+-------+----------+------------+--------+--------+
| 24 | rev. E, slew aim 40  | pre-commit | global route   | +14.1  | +5.1  | 3 (0)    |            |        | 89,050 |
+----+----------------------+------------+----------------+--------+-------+----------+------------+--------+--------+
| 24 | revision E           | 79b2a1a    | detailed route | +12.1  | +5.4  | 0 (0)    | 0          | 58.0%  | 89,245 |
+----+----------------------+------------+----------------+--------+-------+----------+------------+--------+--------+
| 24 | revision E           | 79b2a1a    | sign-off, FAIL | +22.4  | +5.1  |          | 0          | 58.0%  | 89,245 |
+----+----------------------+------------+----------------+--------+-------+----------+------------+--------+--------+
| 25 | release, revision A  | 5a86826    | sign-off       | +21.4  | +5.4  |          | 0          | 59.3%  | 96,415 |
+----+----------------------+------------+----------------+--------+-------+----------+------------+--------+--------+
| 25 | release, revision B  | 5a86826    | sign-off       | +19.4  | +5.4  |          | 0          | 59.3%  | 96,464 |
+----+----------------------+------------+----------------+--------+-------+----------+------------+--------+--------+
| 25 | release, revision C  | 5a86826    | sign-off       | +19.4  | +5.4  |          | 0          | 59.3%  | 96,464 |
+----+----------------------+------------+----------------+--------+-------+----------+------------+--------+--------+
| 25 | release, revision D  | 5a86826    | sign-off       | +28.2  | +5.1  |          | 0          | 59.8%  | 99,335 |
+----+----------------------+------------+----------------+--------+-------+----------+------------+--------+--------+
| 25 | release, revision E  | 5a86826    | sign-off       | +22.4  | +5.1  |          | 0          | 58.0%  | 89,245 |
+----+----------------------+------------+----------------+--------+-------+----------+------------+--------+--------+
| 26 | revision D, mends    | 7b70796    | detailed route | +10.5  | +5.3  | 1 (0)    | 0          | 59.6%  | 98,368 |
+----+----------------------+------------+----------------+--------+-------+----------+------------+--------+--------+
| 26 | revision D, mends    | 63bfcf7    | sign-off       | +12.4  | +3.9  |          | 0          | 59.6%  | 98,368 |
+----+----------------------+------------+----------------+--------+-------+----------+------------+--------+--------+
| 26 | revision E, mends    | 7b70796    | detailed route | +21.3  | +2.0  | 3 (0)    | 0          | 58.0%  | 89,144 |
+----+----------------------+------------+----------------+--------+-------+----------+------------+--------+--------+
| 26 | revision E, mends    | 7b70796    | slack, FAIL    | +30.7  | +3.1  |          |            | 58.0%  | 89,144 |
+----+----------------------+------------+----------------+--------+-------+----------+------------+--------+--------+
| 26 | rev. E, slew repair  | c9449f2    | detailed route | +25.2  | +1.5  | 3 (0)    | 0          | 58.0%  | 89,145 |
+----+----------------------+------------+----------------+--------+-------+----------+------------+--------+--------+
| 26 | rev. E, slew repair  | 22a1ed7    | sign-off       | +34.2  | +2.7  |          | 0          | 58.0%  | 89,145 |
+----+----------------------+------------+----------------+--------+-------+----------+------------+--------+--------+

2 Bench runs
============

The bench runs on the RTL are listed below.

+----+----------------------+------------+------------------------------------------------------+
| No | Run                  | Source     | Result                                               |
+====+======================+============+======================================================+
| 04 | bench, first         | ed8f1ae    | 7 of 10 runs pass, latency 17 cycles                 |
+----+----------------------+------------+------------------------------------------------------+
| 04 | bench, after fixes   | d4df1d8    | 10 of 10 runs pass, latency 16, traffic 470.0 Gb/s   |
+----+----------------------+------------+------------------------------------------------------+
| 06 | bench, gated macros  | f5a9b38    | 10 of 10 runs pass, latency 16, traffic 470.0 Gb/s   |
+----+----------------------+------------+------------------------------------------------------+
| 07 | bench, new cases     | 4925028    | forms run fails (truncated IPv4 edited)              |
+----+----------------------+------------+------------------------------------------------------+
| 07 | bench, parser fix    | 5e00b73    | 10 of 10 runs pass, latency 16, traffic 470 Gb/s     |
+----+----------------------+------------+------------------------------------------------------+
| 08 | bench, latency bound | b35f902    | 9 of 11 runs pass, workload and context fail at      |
|    |                      |            | latency 16 and 18, throughput 339.8 Gb/s             |
+----+----------------------+------------+------------------------------------------------------+
| 09 | bench, SLOTS = 2     | e350578    | 9 of 11 runs pass, context and pairs fail at latency |
|    |                      |            | 19 and 20, workload 15 cycles and 470.0 Gb/s,        |
|    |                      |            | throughput 641.8 Gb/s                                |
+----+----------------------+------------+------------------------------------------------------+
| 09 | bench, SLOTS = 1     | e350578    | 7 of 11 runs pass, workload, forms, context and      |
|    |                      |            | pairs fail at latency 16, 16, 20 and 20              |
+----+----------------------+------------+------------------------------------------------------+
| 09 | coverage and mutants | e0e541c    | on the nine passing runs: 100% lines and branches,   |
|    | on passing runs      |            | mutants 26 of 30 and 17 of 20                        |
+----+----------------------+------------+------------------------------------------------------+
| 10 | mutants, new cases   | 1b98615    | 28 of 30 and 19 of 20 mutants caught, survivors 14,  |
|    |                      |            | 24 and 109                                           |
+----+----------------------+------------+------------------------------------------------------+
| 15 | edge run             | bb10097    | passes at 15 cycles, 0 of 307 bursts over; with the  |
|    |                      |            | pairs 6 cycles apart (scratch copy) 18 cycles        |
+----+----------------------+------------+------------------------------------------------------+
| 15 | threshold runs,      | bb10097    | context 19 cycles at 0 and 1 (338 and 330 bursts     |
|    | revision B           |            | over), pairs 20 (18 and 23 over)                     |
+----+----------------------+------------+------------------------------------------------------+
| 15 | benches of nine runs | pre-commit | revision B's stacked run: context 19 cycles at 0 and |
|    |                      |            | 1 (338 and 342 over), pairs 20 (18 and 23 over)      |
+----+----------------------+------------+------------------------------------------------------+
| 18 | forms run, EDIT      | 2d89969    | passes on revisions A, B and C at 15 cycles; with    |
|    | cleared while held   |            | the old model's input TRUNCATED reads low, twice     |
+----+----------------------+------------+------------------------------------------------------+
| 18 | coverage and mutants | 2d89969,   | revisions B and C: 100% lines and branches, 28 of 30 |
|    | on passing runs      | pre-commit | and 19 of 20; draws held to the patched modules put  |
|    |                      |            | 27 and 34 mutants on patched lines, all caught       |
+----+----------------------+------------+------------------------------------------------------+
| 20 | port traces, C and D | f9e7e51    | revision D with eco/0006 equal to revision C in each |
|    |                      |            | cycle of every run at SLOTS 2 and 1 but for the ID   |
|    |                      |            | and idle tx_data; 9 of 12 and 6 of 11 runs pass on   |
|    |                      |            | both                                                 |
+----+----------------------+------------+------------------------------------------------------+
| 22 | coverage and mutants | 2416c7b    | revision D: 100% lines and branches, 28 of 30 and 19 |
|    | on passing runs,     |            | of 20; draws held to the changed modules put 208     |
|    | revision D           |            | mutants on patched lines, 160 caught; 48 survivors   |
|    |                      |            | in five classes, each written out and run            |
+----+----------------------+------------+------------------------------------------------------+
| 22 | hold run, parser     | d7ced52    | a part that takes messages which prove not to be     |
|    | copy 1               |            | events to the second parser copy; every run of A to  |
|    |                      |            | D as before; catches that copy's message type flag   |
+----+----------------------+------------+------------------------------------------------------+
| 24 | port traces, D and E | 79b2a1a    | both copies at 666 ps equal in every cycle of every  |
|    | at 666 ps            |            | run at SLOTS 2 and 1, idle tx_data included; 6 of 12 |
|    |                      |            | and 5 of 11 runs pass on both                        |
+----+----------------------+------------+------------------------------------------------------+
| 24 | bench at other clock | 79b2a1a    | registers fails at 650 to 690 ps (table of 64 core   |
|    | periods, revision E  |            | resets); resets passes at 650, taken at 650 and 665; |
|    |                      |            | all three pass at 709 ps                             |
+----+----------------------+------------+------------------------------------------------------+
| 26 | hold run, third part | fc4695e    | fails on revision D's copy without eco/0007 on three |
|    |                      |            | reads of TRUNCATED, passes with it at SLOTS 2 and 1  |
+----+----------------------+------------+------------------------------------------------------+
| 26 | resets run, address  | e28681c    | passes on revision D's copy, fails with the launch   |
|    | phase resets         |            | term's core reset removed (18 errors, a hung access) |
+----+----------------------+------------+------------------------------------------------------+
| 26 | coverage and mutants | e28681c    | revision D: 100% lines and branches (1,230 and 650), |
|    | on passing runs,     |            | 28 of 30 and 19 of 20, survivors 12, 15 and 107      |
|    | revision D           |            |                                                      |
+----+----------------------+------------+------------------------------------------------------+
| 27 | latency probe,       | 884a185,   | traffic within both conditions reaches 33 cycles at  |
|    | withheld slots       | scratch    | SLOTS = 2 and 29 at SLOTS = 1 (32 and 24 with held   |
|    |                      | copies     | bursts of 14 words), on revisions A and D            |
+----+----------------------+------------+------------------------------------------------------+

Records: 01-first-synthesis, 02-first-placement, 03-clock-tree-and-routing,
04-latency-behind-releases, 05-full-flow-d4df1d8,
06-routing-and-first-signoff, 07-late-fixes-and-second-signoff,
08-latency-bound-and-minimum-bursts, 09-slots-two, 10-surviving-mutants,
11-signoff-frozen-slots-two, 12-eco-trial-patch, 13-eco-revision-b,
14-release-1.0, 15-latency-condition, 16-revc-metal-eco, 17-release-1.0.1,
18-release-1.1, 19-revd-first-layout, 20-revd-parser-gates,
21-release-1.2-candidate, 22-revd-coverage-and-mutants, 23-release-1.2,
24-reve-closure, 25-release-1.3, 26-end-code-and-bus-reset and
27-latency-withheld-slots. In the ECO rows, a partial sign-off ran only the
checks that its record names, and the cells are counted with taps from the
stage's report.
