# Tabora-TSU

Revisions D and E carry two mends since release 1.3: TRUNCATED counts a
message cut short only where its packet reaches the versionPTP byte, and a
bus reset that falls while an access waits to cross can no longer make the
core repeat the previous access (interface 12, specification 5.1, 5.2 and
10.3). Both revisions were laid out afresh with them and signed off again
(runs/, record 26):

```
SIGNOFF OPEN tsu_revd (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, levels, faults, record
SIGNOFF OPEN tsu_reve (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, levels, faults, record
```

Revision D meets setup with **+12.4 ps** and hold with **+3.9 ps** at 709
ps and draws 118.7 mW; revision E, its RTL at **666 ps (1.5 GHz)**, meets
them with **+34.2 ps** and **+2.7 ps** and draws 122.78 mW (81.8 pJ a
cycle against revision D's 84.2). Revisions A, B and C are frozen and keep
both faults, as interface 12 lists; their sign-off figures are release
1.3's (record 25). A fresh checkout of 4f54c00 rebuilt revisions A to C
byte for byte as a build of release 1.3's layout inputs, and revisions D
and E byte for byte as the layouts signed off here, and CI passed on a
clean clone of it. No revision is signed off. What is open is what
signoff/pending lists: the latency bound under stacked releases, which
traffic within the interface's conditions takes to 33 cycles where the
gearbox withholds slots (29 at SLOTS = 1, specification 14.3, runs/ record
27), and which the context and pairs runs of every revision and the
stacked run of revisions B to E miss on the RTL and on both netlists
(bench and gatesim); revision E's registers, resets and taken runs, which
fail at 666 ps on causes traced to the locked bench, on the RTL and both
netlists; coverage and mutants of every revision, which sign-off measures
only when every run passes; revision B's one undecided CRC24 register in
its equivalence check, a fault of the tool, tried again in records 26 and
27; at SLOTS = 1, the forms, context, pairs and edge runs; and short
bursts whose two control words share a segment at SLOTS = 2, input outside
interface 2.1's rules, seen in a probe. Release 1.3 (5a86826, record 25)
is the last release, and the figures below name their runs.

Tabora-TSU is a one-step PTP timestamping unit for the Interlaken system side of
a 400G PHY, in ASAP7 at 1.41 GHz (709 ps). It takes one 512-bit segment of
eight 64-bit words a cycle from the receive framer, checks each burst's CRC24,
adds the residence time and a calibrated constant to the correctionField of
PTP event messages over Ethernet, VLAN, IPv4 and IPv6 UDP, zeroes the IPv4 UDP
checksum, fixes the IPv6 checksum trailer, and passes the stream to the
line-side gearbox with every control word and CRC24 built afresh. An IPv6
message whose correctionField or trailer continues into the channel's next
burst waits in a hold buffer of 32 RAM macros and leaves directly ahead of
that burst. Three RAM macros hold per-channel context. Configuration and
counters sit behind AHB-Lite. The block carries two bursts a segment
(SLOTS = 2), with a parser and an editor copy for each.

![Floorplan: context RAMs in the west column, hold RAMs north and south, segment pins on the west and east edges](doc/floorplan.png)

The routed layout is in runs/layout.png.

Revision A, the frozen RTL of commit b5086c1 at SLOTS = 2, is routed in its 60%
outline and through the whole sign-off: every layout, timing, power,
equivalence and crossing check passes, and what is open is the latency bound
under stacked releases, with the checks that depend on every bench run
passing. Revision B, which adds a held-entry threshold, is built as an ECO on
revision A's routed database, and its sign-off leaves open the same items and
one register of the equivalence check, listed as a fault of the tool.
Revision C, built from eleven of revision B's spare cells with no cell added,
removed, moved or resized, keeps the base layers, proves equal to its RTL
and leaves open the same latency items. The RTL freeze is b5086c1, with the
outline of the specification, section 15.

## Targets and results

The figures of revisions A to C come from one `make signoff` of the five
revisions on a clean checkout of the release commit 5a86826 (runs/, record
25), equal to release 1.2's (record 23). Those of revisions D and E come
from their sign-off runs of record 26, after the layout with the mends,
unless the last column names another run.

| Target | Limit | Revision A | Revision B | Revision C | Revision D | Revision E (666 ps) | Source |
|---|---|---|---|---|---|---|---|
| Setup, func and shift, SS/TT/FF | slack >= 0 | +21.4 ps (func, SS) | +19.4 ps (func, SS) | +19.4 ps (func, SS) | +12.4 ps (func, SS) | +34.2 ps (func, SS) | sign-off |
| Hold, func and shift, SS/TT/FF | slack >= 0 | +5.4 ps (func, FF) | +5.4 ps (func, FF) | +5.4 ps (func, FF) | +3.9 ps (func, FF) | +2.7 ps (func, FF) | sign-off |
| Skew at port registers, clk | 5% of the period (35.5 ps) | 17.5 ps at SS | 17.5 ps at SS | 17.5 ps at SS | 15.3 ps at SS | 12.4 ps (limit 33.3 ps) | sign-off |
| Clock slew at register and macro clock pins, TT | 60 ps | 35.0 ps | 35.0 ps | 35.0 ps | 37.6 ps | 36.0 ps | sign-off |
| Clock slew at every tree pin, each mode and corner | 70 ps (specification 14.2) | 56.1 ps at SS, 0 pins over | 56.1 ps at SS, 0 pins over | 56.1 ps at SS, 0 pins over | 60.0 ps at SS, 0 pins over | 55.0 ps at SS, 0 pins over | own check |
| Static IR drop | 3% per rail | 1.23% VDD, 1.58% VSS | 1.23% VDD, 1.58% VSS | 1.23% VDD, 1.58% VSS | 1.16% VDD, 1.54% VSS | 1.30% VDD, 1.58% VSS | sign-off, estimate (typical RAM view) |
| Power, workload run, TT | revision D: 119.8 mW (goal) | 133.2 mW | 133.1 mW | 133.1 mW (133.07) | 118.7 mW | 122.78 mW at 1.5 GHz (81.8 pJ a cycle, against revision D's 84.2) | sign-off, estimate (typical RAM view) |
| Traffic in the workload run | >= 450 Gb/s | 470 Gb/s | 470 Gb/s at threshold 0 | 470 Gb/s at threshold 0 | 470 Gb/s at threshold 0 | 500.4 Gb/s at threshold 0 | sign-off |
| Latency of an unheld burst | <= 15 cycles | 15 in the workload and edge runs; **19** (context) and **20** (pairs) under stacked releases; **33** where the gearbox withholds slots (probe) | same, and **19** and **20** at thresholds 0 and 1 | same as revision B | same as revision C | 15 in the workload and edge runs; 19 and 20 under stacked releases, and 33, as revision D | sign-off, open; runs/ records 15 and 27 |
| 64-byte bursts back to back | 641.9 Gb/s at SLOTS = 2 (specification 14.3) | 641.8 Gb/s | same | same | 641.8 Gb/s (runs/ record 20) | not run | bench of e350578, runs/ record 09 |
| Router violations, DRC, LVS | 0 | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 | sign-off |
| Utilization | 60% | 59.3% | 59.3% | 59.3% | 59.6% | 58.0% | own check |
| SLVT share | <= 25% | 3.8% | 3.9% | 3.9% | 13.1% | 18.5% | own check |
| Outline | 42,606 um2 at 1.5:1 | 168.588 x 252.72 um, 42,606 um2 (1.499:1) | same | same | same | same | sign-off goals |
| Cells | about 78,000 expected | 70,593 synthesized (70,628 with the 35 RAM macros), 96,415 placed (12,239 taps) | 70,531 synthesized, 96,464 placed | 70,411 synthesized, 96,464 placed | 71,059 synthesized, 98,368 placed | 70,963 synthesized, 89,145 placed | sign-off (`synth_cells`, placed cells), flow |
| ECO: start instances moved or resized | <= 300 | | 33 (1 moved, 33 resized; 112 added, 63 removed) | 0 (1 spare renamed, 26 nets rerouted) | laid out afresh | laid out afresh | own check, sign-off frozen |
| ECO: new flops on existing leaves and chains | all | | 9 of 9 on leaf buffers and in chains, 8 chains flushed | 1 of 1, spare flop in chain 5 | laid out afresh | laid out afresh | own check |
| Equivalence with the RTL | proved | proved (sign-off; routed netlist also by `make equivalence`) | one CRC24 register undecided by sign-off (open, tool); proved by `make eco-checks` | proved (sign-off, 17,241 of 17,241 registers) | proved (sign-off, 17,241 of 17,241 registers; `make revd-equivalence` in CI) | proved (sign-off, 17,241 of 17,241 registers; `make reve-equivalence` in CI) | sign-off, own check |
| Coverage, passing runs only | 90% lines and branches | 100% and 100% | 100% and 100% | 100% and 100% | 100% and 100% (1,230 and 650) | revision D's RTL file for file: revision D's figures stand | make function-passing at 1b98615; make eco- and revc-function-passing, runs/ record 18; make revd-function-passing, record 26 |
| Mutants, passing runs only | 85% and 70% | 28 of 30, 19 of 20 | 28 of 30, 19 of 20; 27 on the patched lines, all caught | 28 of 30, 19 of 20; 34 on the patched lines, all caught | 28 of 30, 19 of 20; 208 on the power patches' lines, 160 caught, 48 survivors (record 22); the one survivor on the mend's lines caught by eco/0009 (record 26) | revision D's RTL file for file: revision D's figures stand | the same runs, and make eco-, revc- and revd-logic-mutants |

## What is closed and what is open

Closed:

* the block at SLOTS = 2, chosen by synthesizing both values at the same
  settings (54,482 cells at SLOTS = 1, 69,677 at SLOTS = 2, runs/ record 09),
  with the outline derived for 60% at 1.5:1 (specification 13.1) and the RTL
  frozen at b5086c1 (specification 15);
* the review of the two-slot change (doc/design_review.rst, S1 to S7 and the
  twelve open points) and the context model at both values (`make model`);
* SLOTS as one header that synthesis, the bench and the flow read; the
  short bench runs at SLOTS = 1 run in CI, where four fail as listed misses,
  each held to the number of errors, all on the latency bound, and the
  latency that its row gives;
* a clock-path slew limit of 70 ps in both modes, met at every tree pin at
  each corner and mode by the tree's structure;
* the whole flow and sign-off of revision A with every layout, timing, power
  and equivalence check passing;
* revision B: its specification, review rows, reference model, RTL and bench
  patches, the ECO stage on revision A's routed database, its own checks and
  its sign-off configuration;
* the hand-off views of both revisions (`make views`, `make eco-views`), each
  read in a fresh session, and the integration notes (doc/integration.rst);
* revision C: specification 17 and interface 9, reference model, review
  rows R38 to R43, RTL and bench patches (`eco/0003`, `eco/0004`, the taken
  run passing), the metal-only stage built from eleven of revision B's spare
  cells with no cell added, removed, moved or resized, its own checks, its
  views, and its sign-off ending SIGNOFF OPEN with the base layers kept and
  every register proved equal (runs/ records 16 and 18);
* the reference model's TRUNCATED count as the interface gives it (5.1),
  with a part of the forms run that clears EDIT while bursts are held and
  sets it again, passing on all three revisions, and failing on the RTL with
  the old model's input (runs/ record 18);
* coverage and mutants of revisions B and C on their passing runs, with
  draws held to the modules that the patches change: no survivor lies on a
  patched line (runs/ record 18);
* coverage and mutants of revision D on its passing runs, with draws held to
  the seven modules that its power patches change, and each class of
  survivor written out by hand and run on every bench run (`make
  revd-probes`, runs/ record 22), with a part of the hold run that takes
  messages which prove not to be events to the second parser copy;
* revision D's plan and build: the power table of revision C by group and
  kind (integration notes 6.3), specification 18, interface 10, review rows
  R44 to R51, the RTL patch `eco/0005` with every bench run giving revision
  C's result, the layout by revision A's flow from the patched copy with its
  own checks, equivalence, views and frozen check (pins, pin order, outline)
  passing, and its sign-off configuration with the power goal (runs/ record
  19);
* revision D's power table by group and unit (integration notes 6.3), the
  flow's power report with the workload activity (`make revd-power`), the
  parser's gates of `eco/0006` (specification 18.3, review rows R52 to R55)
  and the power goal met at 118.74 mW in the second attempt, with revision
  D's port traces equal to revision C's (`make revd-ports`, runs/ record 20),
  and revision D's whole sign-off ending SIGNOFF OPEN with the goal passed
  (record 21);
* revision E: specification 19, interface 11, integration notes 11, review
  rows R56 to R63, constraints whose period, budgets and bounds come from
  named values, the first run's worst paths grouped by structure and each
  cause addressed, the layout at 666 ps with setup and hold met in its
  sign-off, its own checks, equivalence, views read at 666 ps, and the
  frozen check against revision D's DEF (runs/ record 24);
* the two mends of revisions D and E (`eco/0007`): TRUNCATED counts a
  message cut short only where its packet reaches the versionPTP byte,
  with the reference model given the same rule and a third part of the
  hold run that fails on the RTL without the mend and passes with it at
  both SLOTS values (`eco/0008`); and the hold registers of the register
  crossing load without the bus reset term, a fault that follows from the
  reset path and that no zero-delay simulation can show; a part of the
  resets run that times a core reset to the end of an address phase
  (`eco/0009`) kills the one mutant left on the changed launch line;
  both revisions laid out afresh and signed off, revision E with a last
  slew repair of the test input nets (runs/ record 26);
* the documents' latency conditions, now stated as needed but not
  sufficient with the cases that exceed them, the release cost table
  bounded to held bursts of 8 to 15 words, the throughput table's
  condition on content, and the gaps of the interface closed (idle output
  words, short messageLength, reserved addresses, reset effects and edges);
* CI on a clean clone, with revision A's, D's and E's flows and own checks,
  the bench of revisions D and E judged by the sign-off command at 709 and
  666 ps with each failure held to its row, and a check that revision E's
  copy holds revision D's RTL, bench and case files;
* release 1.1 judged by one `make signoff` of all three revisions (runs/
  record 18), release 1.2 by one `make` and one `make signoff` of all
  four on a fresh checkout, revisions A to C on release 1.1's layouts and
  every revision SIGNOFF OPEN (record 23), and release 1.3 the same way for
  all five, revisions A to D on release 1.2's layouts and every revision
  SIGNOFF OPEN (record 25).

Open, each listed in signoff/pending with its figure:

* The latency bound fails under stacked releases. Where the gearbox
  withholds slots, seven parts, each with a release, can stand ahead of a
  burst, and traffic that keeps both conditions below takes it up to 33
  cycles (29 at SLOTS = 1), a count of specification 14.3 that a probe
  reached on revisions A and D (runs/ record 27). The context run measures
  up to 19 cycles on 325 of 2,782 bursts and the pairs run up to 20 on 25 of
  650, on the RTL and on both netlists, at every revision at 709 ps. A
  release must precede its channel's next burst, and every part already in
  the unit waits for its cycles, so two releases close together exceed the 3
  cycles that the 12-cycle path leaves (specification 14.3). The attempts
  made were SLOTS = 2, which removes the split cycle; release sharing of a
  segment with a waiting slot; and releases that start from S6. Meeting the
  bound in these cases needs the traffic to keep to a condition: every
  release costs 3 cycles at most, and a pair's second burst arrives 7 cycles
  or more after the previous pair's (specification 14.3, integration notes
  3.3). The edge run holds pairs at exactly that spacing and passes at 15
  cycles. Revision B's threshold takes framer cycles for releases but does
  not restore the bound for bursts already in the unit: its stacked run, the
  context and pairs inputs at thresholds 0 and 1, still reaches 19 and 20
  cycles (338, 342, 18 and 23 late bursts), listed as a miss of revision B
  (runs/ record 15).
* Coverage and mutants: sign-off measures them only when every bench run
  passes, so they stand open at every revision. On the passing runs, `make
  function-passing`, `make eco-function-passing` and `make
  revc-function-passing` give the figures in the table; the survivors 14, 24
  and 109 are revision A's and were shown to leave the east port unchanged in
  every run, which is not a proof (runs/ record 10). The draws held to the
  patched modules judge only the mutants that their seeds drew. Revision D's
  standard draw leaves 12, 15 and 107, in revision A's logic, and its held
  draws leave 48 of 208 mutants on the patched lines (runs/ record 22):
  38 open a gate in more cycles or keep it closed only in reset, and change
  no run when written out together; 3 in the parser's record queue are
  caught only by the context and stacked runs, which fail on latency; 2 on
  the skid register's arrival-time gate are caught only at SLOTS = 1; and 5
  are revision C's data registers moved behind a gate, four of which change
  no run, while the fifth, the message type flag of parser copy 1, is caught
  by a part that the hold run gained for it. With the mends, the standard
  draw gives the same figures, and draws held to the parser and the
  register block from two seeds put no mutant on the parser's new lines;
  the one survivor on the register block's changed line is caught by the
  resets run's part of `eco/0009` (runs/ record 26). The parser's new byte
  tests were changed by hand (off by one, either parser copy left
  unmended), and the hold run failed on each.
* Revision B's equivalence check in sign-off leaves one register,
  `u_back.u_tx.s12_term[185]`, undecided in its SAT step. The routed netlist
  keeps revision A's CRC24 tree, which the ECO does not touch, while the
  netlist it is compared with is revision B's own synthesis, which built the
  same XOR function in another structure. The row starts with 'tool:', and
  the check tried again in records 26 and 27 leaves the same register
  undecided. `make eco-checks` proves the routed netlist equal to revision
  B's synthesized netlist register by register, and that netlist equal to
  the patched RTL.
* Revision C keeps revision B's latency misses (context, pairs and stacked
  runs), listed in signoff/pending.
* Revision D keeps revision C's latency misses (context, pairs and stacked
  runs), listed in signoff/pending.
* Revisions A to C keep the two faults that revisions D and E mend
  (interface 12). They are frozen, and no layout of theirs was changed.
* Revision E keeps them at 666 ps (331, 25 and 718 late bursts), and three
  more runs fail at this clock on revision D's RTL and bench, each traced
  to the bench: the registers run outgrows its table of 64 core resets, the
  resets run meets a backlog low cycle of `rx_ready` that the bench accepts
  only behind a transfer, and the taken run a core reset that the bench
  judges a cycle late (specification 19.4). The bench is locked, so these
  stand as listed misses, on the RTL and on both netlists. Revision E's
  coverage and mutants stand on revision D's figures, since its RTL is
  revision D's file for file.
* At SLOTS = 2 a burst of 6 data words or fewer whose two control words
  fall in one input segment leaves with end code 0 and its end code in an
  extra idle control word (8 of 16 such bursts in a probe on revision D's
  copy). Such bursts are input outside the rules, since interface 2.1
  keeps the framer's bursts to 8 to 32 data words, and no bench run sends
  them. Interface 4.3 and 12 and specification 5.2 name bursts shorter than
  8 words only as input that 2.1 excludes. It is not mended and stands in
  signoff/pending as a row of the project's own.

* At SLOTS = 1, the forms, context, pairs and edge runs fail on latency (16,
  20, 20 and 17 cycles), and the workload run at 16.

Known weak points:

* Sign-off's comparison of the synthesized netlist with the RTL rests on
  random cycles for a few hundred registers of the CRC24 trees; the routed
  netlist is proved equal to the RTL by `make equivalence`.

* The RAM timing view is typical only, so paths through the RAMs, the RAMs'
  power and the IR drop are estimates.
* The layout uses a copy of the kit's RAM abstract whose M4 supply stripes
  end 0.076 um clear of the signal pins, where the kit's view leaves 0.024 um.
  The RAM's supplier must confirm it.
* The flow's power report (`make revd-power`) reads the logic about 3.5
  times too high, because the timer propagates register activity through
  XOR trees and adders as if each input switched apart. It judges the
  clock, flip-flop and buffer groups of a layout, not its total.
* Revision D's equality with revision C at the ports, the mends aside,
  rests on the bench runs' port traces on revision C's case files, compared
  cycle by cycle at both SLOTS values; no proof compares the two revisions.
  Its gates were judged against revision C's function by reading the RTL
  and by those runs.
* The revision B bench accepts a low `rx_ready` that follows a transfer, a
  revision A low cycle, or idle ready cycles after one, outside the stretches
  that its cases mark as below capacity.
* Revision E runs the locked bench, written for 709 ps, at 666 ps. Three
  of its runs fail there on the bench's own bookkeeping, traced in dumps,
  and its coverage and mutants were not measured at 666 ps; they stand on
  revision D's, since the RTL is the same. Its equality with revision D at
  the ports rests on that: CI checks that its copy holds revision D's
  RTL, bench and case files, and no simulation compares the two.
* The sign-off command judges a failing run by its row alone, so a new
  fault that shows only in a run that already fails as listed (revision
  D's context, pairs and stacked runs, and revision E's six) stays open
  rather than failing. Revision D's bench at 709 ps, judged in CI too,
  passes the registers, resets and taken runs that fail at 666 ps.
* Revision D's hold margin at sign-off is 3.9 ps at FF and revision E's
  2.7 ps, from layouts made afresh with the mends.
* The sign-off's mutant draw runs at the header's SLOTS = 2 on the passing
  runs only. Two states that revision D's gates depend on are reached there
  by no passing run: a parser copy's record queue two deep (only the context
  and stacked runs, whose releases stack), and a segment waiting a second
  cycle in the skid register (only at SLOTS = 1). Mutants of those gates are
  caught by those runs and by nothing that the draw counts (runs/ record
  22).

## Building

The project needs the `signoff` command (the sign-off checks), the ASAP7 kit
and the flow platform under `$FLOW_HOME`, Verilator, KLayout's Python module
under `$PYTHON_EXE`, and the tools named in tools/README.rst, which also says
which tool runs each step. Everything else comes from the checkout. `build/`
holds every result and may be a link. Each stage depends on a stamp of its
inputs' content, so a fresh checkout redoes only what changed.

| Command | Result |
|---|---|
| `make ci` | the landing checks (the test command; `.ci/run` calls it) |
| `make` | the five revisions to GDS, their hand-off views and the bump feed points |
| `make synth` | `build/tsu/synth.v` |
| `make floorplan`, `place`, `cts`, `groute`, `route` | stage databases, DEF and netlists in `build/tsu/` |
| `make final` | `build/tsu/6_final.{odb,def,v,gds}` |
| `make views`, `make views-read` | revision A's views in `build/tsu/views/`, and their reading in a fresh session |
| `make eco`, `make eco-views`, `make eco-views-read` | revision B in `build/eco/` and its views |
| `make revc`, `make revc-views`, `make revc-views-read` | revision C in `build/revc/` and its views |
| `make revd`, `make revd-views`, `make revd-views-read` | revision D laid out afresh in `build/revd/` and its views |
| `make reve`, `make reve-views`, `make reve-views-read` | revision E at 666 ps in `build/reve/` and its views, read at 666 ps |
| `make own-checks`, `make eco-checks`, `make revc-checks`, `make revd-checks`, `make reve-checks` | the project's own checks of each revision |
| `make signoff` | the five revisions rebuilt, their own checks and the five sign-off runs, one at a time |
| `make function-passing` | coverage and mutants on the runs that pass, for the record |
| `make eco-function-passing`, `make revc-function-passing` | the same for revisions B and C on their patched copies |
| `make eco-logic-mutants`, `make revc-logic-mutants`, `make revd-logic-mutants` | mutants drawn in each module that the patches change, listing those on the added lines |
| `make revd-function-passing` | coverage and mutants of revision D on its passing runs |
| `make revd-probes` | hand-written mutants of revision D's copy, one for each class of survivor, run on every bench run |
| `make bench`, `make bench-slots1`, `make bench-slots2` | the bench in the simulator, at the header's SLOTS or the one named |
| `make revc-bench`, `make revd-bench`, `make reve-bench` | revision C's, D's or E's bench on its patched copy, E's at 666 ps |
| `make revd-ports` | revision C's and D's RTL on revision C's case files with port traces, compared cycle by cycle at SLOTS 2 and 1 (traces only, no verdicts) |
| `make reve-worst-paths WORST_STAGE=5_groute`, `make reve-structure-slack` | revision E's worst setup endpoints of a stage by structure, and the slack of each risk structure on its final layout |
| `make revd-activity`, `make revd-power POWER_STAGE=5_groute` | the workload run's activity on revision D's RTL, and the flow's power report of a stage with it |
| `make equivalence` | the routed netlist proved equal to the RTL |
| `make layout-picture`, `make floorplan-picture` | `runs/layout.png`, `doc/floorplan.png` |
| `make model` | the Murphi models (needs Debian's rumur; outside CI) |

`make ci` runs the reset check, the short bench runs at the other SLOTS
value held to their rows, revision A's flow from synthesis to GDS with
`signoff run --early` on the placed design, equivalence of the routed
netlist, the own checks, `signoff run --only
lock,design,bench,coverage,mutants`, and revision D's flow in the same way
with its equivalence, floorplan and scan checks, its power report and its
port traces against revision C's, revision E's flow with its equivalence,
floorplan, scan and clock checks and the check that its copy holds revision
D's files, and `signoff run --only lock,design,bench` on revisions D and E.
The port traces judge no run: the bench verdicts of revisions D and E come
from those two sign-off steps. On a clean clone of 4f54c00 it passed all 40
steps in 34 minutes 10 seconds on this machine with 8 threads, with a
`make` of another checkout running beside it (runs/ record 26). Release
1.3's commit 5a86826 took 26 minutes 41 seconds and passed 38.

On 8 threads, release 1.3's `make` of the five revisions took 16 minutes on
an empty build folder, and `make signoff` after it 3 hours 1 minute, of
which each revision's sign-off took 30 to 37 minutes; the memory in use
peaked at about 26 GB (runs/ record 25).
