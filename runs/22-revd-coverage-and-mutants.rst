.. ===========================================================================
.. 22-revd-coverage-and-mutants.rst : revision D's coverage and mutants
.. ===========================================================================

=================================================
Run 22: revision D's coverage and mutants
=================================================

Revisions B and C state their coverage and mutants on the runs that pass
(record 18); revision D did not. This run measures them the same way on
revision D's patched copy, and draws again with the mutants held to each of
the seven modules that ``eco/0005`` and ``eco/0006`` change. Every class of
survivor was then written out by hand and run on every bench run. All runs
used the sign-off command's version 1.6d and 4 threads, on commit 2416c7b.
Every draw was made twice, first on the working copy of 2a8d628 and then on
2416c7b, with the same verdict for every mutant; the run named as the one
that caught a mutant can differ, since the runs go in parallel.

1 The standard draw on the passing runs
=======================================

``make revd-function-passing`` runs coverage and mutants on a design file
without the runs that signoff/pending lists for revision D (context, pairs
and stacked), nine runs in all.

+---------------------+------------------------------+
| Figure              | Revision D, 9 runs           |
+=====================+==============================+
| Lines               | 100% (1,227)                 |
+---------------------+------------------------------+
| Branches            | 100% (640)                   |
+---------------------+------------------------------+
| Mutants, all        | 28 of 30                     |
+---------------------+------------------------------+
| Mutants, control    | 19 of 20                     |
+---------------------+------------------------------+
| Survivors           | 12, 15, 107                  |
+---------------------+------------------------------+

Both checks end FAIL in this run on one item each, 'nothing fails under the
pending row ... remove the row': the rows ``tsu_revd:coverage:run`` and
``tsu_revd:mutants:run`` are written for the whole sign-off, where the
three failing runs stop both checks, and this run leaves those runs out.
Every other item passed.

The draw comes from each expression's text, and revision D's patches add
expressions, so revision D draws other mutants than revisions A to C. Three
of the 50 mutants of the draw lie on lines that the patches add, all caught.
The three survivors lie in revision A's logic, which the patches leave as it
is:

* 12: ``'|s3_first'`` stuck at 1 in the context reader's waiting input
  (tsu_front.v line 194);
* 15: ``'~record_released[slot]'`` stuck at 1 in the launch stage's
  ``release_due`` (tsu_launch.v line 532);
* 107: ``g_copy[1].continues`` stuck at 1 in ``'start | continues'`` of the
  parser's ``merge_bytes`` (tsu_parse.v line 366).

Written out by hand (section 3), none of the three changes the result of
any of the twelve runs, the three failing ones included. That was measured
on these runs and not proved.

2 Draws held to the changed modules
===================================

The draw over all modules puts few mutants on the added lines, so ``make
revd-logic-mutants`` draws again from seeds 1 to 6 with the mutants held to
one changed module and its parents, every other branch of the hierarchy and
the clock gate's own module kept as written, as ``make revc-logic-mutants``
does for revision C. ``scripts/eco_mutants.py`` lists the mutants on lines
that differ from revision C's copy, which are the lines of ``eco/0005`` and
``eco/0006``: the gate enables, the hold flags' gate, the clocks of the
registers moved behind gates (the S9, S10, S11 and S12 stages, the packet
values, the held-entry flags and count, the arrival-time registers, the
parser's copies and record queue), and the register block's access gate.

+----------------------+---------+-------------+--------+----------+
| Module               | Drawn   | On added    | Caught | Survived |
|                      |         | lines,      |        |          |
|                      |         | distinct    |        |          |
+======================+=========+=============+========+==========+
| editor (tsu_edit)    | 304     | 70          | 52     | 18       |
+----------------------+---------+-------------+--------+----------+
| hold store (tsu_hold)| 300     | 14          | 10     | 4        |
+----------------------+---------+-------------+--------+----------+
| launch stage         | 301     | 39          | 36     | 3        |
+----------------------+---------+-------------+--------+----------+
| output stage (tsu_tx)| 304     | 25          | 19     | 6        |
+----------------------+---------+-------------+--------+----------+
| register block       | 302     | 13          | 12     | 1        |
+----------------------+---------+-------------+--------+----------+
| input stage (tsu_rx) | 306     | 4           | 1      | 3        |
+----------------------+---------+-------------+--------+----------+
| parser (tsu_parse)   | 304     | 43          | 30     | 13       |
+----------------------+---------+-------------+--------+----------+
| All                  | 2,121   | 208         | 160    | 48       |
+----------------------+---------+-------------+--------+----------+

Eleven distinct mutants have no source line, since synthesis made their
cells without one. The listing gives them with the logic that they belong
to: ten were caught, and one survived, bit 0 of a 'not' stuck at 0 in the
logic of ``u_back.u_tx.g_check[6].state``, the output stage's CRC24 check,
which is revision A's logic.

3 The survivors by class, and the probes
========================================

``make revd-probes`` writes each class of survivor out by hand in a copy of
revision D's copy (tests/cases/revd_mutant_probes.txt), runs every bench run
with it in the project's simulator, and sets each run against the unchanged
copy's: a run that passes unchanged and fails with the probe catches it,
and a run that fails unchanged is compared by its error count. The script
stops on a change that does not match exactly once or on a run without a
verdict and summary; both were seen to stop it on made-up inputs.

+-------+----------------------------------+-----+----------------------------------+
| Class | Survivors on the added lines     | No. | Probe and outcome                |
+=======+==================================+=====+==================================+
| W     | an enable term stuck at 1, a     | 34  | gates-open: the 14 gates that    |
|       | reset term stuck at 1 or         |     | carry them opened in every cycle |
|       | inverted, a test pin raised:     |     | at once; no run changes, and the |
|       | the gate opens in more cycles.   |     | failing runs keep 325, 25 and    |
|       | Each of these gates' registers   |     | 721 errors                       |
|       | keeps its own load condition, or |     |                                  |
|       | reaches the ports only through a |     |                                  |
|       | later gated stage or as tx_data  |     |                                  |
|       | while tx_valid is low            |     |                                  |
+-------+----------------------------------+-----+----------------------------------+
| R     | a reset term stuck at 0: the     | 4   | gates-without-reset: the five    |
|       | gate stays closed during reset,  |     | reset terms of the S9, S10,      |
|       | for registers without a reset    |     | values, S11 and S12 gates        |
|       |                                  |     | removed; no run changes          |
+-------+----------------------------------+-----+----------------------------------+
| Q     | the parser's record queue:       | 3   | head-without-queue-term: context |
|       | ``'queue_count != 0'`` stuck at  |     | 325 to 813 errors, stacked 721   |
|       | 0 in the head register's gate    |     | to 796; entry-without-tail-term: |
|       | (both copies), ``'queue_tail ==  |     | context 325 to 588, stacked 721  |
|       | entry'`` stuck at 1 in an        |     | to 658; no passing run changes   |
|       | entry's gate                     |     |                                  |
+-------+----------------------------------+-----+----------------------------------+
| S     | the skid register's arrival-time | 2   | skid-time-closed: at SLOTS = 2   |
|       | gate stuck at 0, or with         |     | no run changes; at SLOTS = 1 the |
|       | skid_fresh inverted              |     | hold, resets, threshold and      |
|       |                                  |     | taken runs catch it (126, 8, 78  |
|       |                                  |     | and 6 errors)                    |
+-------+----------------------------------+-----+----------------------------------+
| D     | revision C's data registers that | 5   | s9-load-inverted,                |
|       | the patches moved behind a gate: |     | field-need-bit5-inverted and     |
|       | S9's load flags inverted (2),    |     | ip6-next-high: no run changes;   |
|       | the parser's ``burst_field_need  |     | type-seen-copy1-high: no run     |
|       | [5]`` inverted, ``burst_type_    |     | changes at 2416c7b, the hold run |
|       | seen`` of copy 1 and             |     | catches it with its new part (10 |
|       | ``seen_untagged_ip6_next`` of    |     | errors); type-seen-both-high:    |
|       | copy 0 stuck at 1                |     | the hold run catches it (10      |
|       |                                  |     | errors, 20 with the new part)    |
+-------+----------------------------------+-----+----------------------------------+

What the classes mean for the bench:

* W and R. Written out all at once, these mutants change no run, and the
  RTL shows why: the gates that carry them guard registers that keep their
  own load condition (the packet values, the held-entry flags and count,
  the arrival-time registers, the queue head), or registers whose contents
  reach the ports only through a later stage that loads behind a valid part,
  or as tx_data while tx_valid is low, which the interface leaves undefined
  (specification 18.1). An enable that opens in more cycles gives those
  registers revision C's loading. No bench part can catch these; the tool's
  proof, which would replace them as equivalent, did not decide within its
  time.
* Q. The head register and the entries matter only while two records wait
  in one parser copy's queue. A probe in the parser counted such cycles: 22
  and 23 in the two copies in the context run, 60 and 59 in the stacked
  run, none in the other ten. Both runs that reach the state catch these
  mutants, and both fail on the latency bound as listed; the traffic that
  fills a queue two deep is the context model's, whose releases stack. No
  traffic that keeps to the latency condition of specification 14.3 was
  found to reach it, so no passing run could be given the part: the runs
  that have it fail for the listed reason.
* S. The arrival time in the skid register is read only when a segment
  waits two cycles or more in the skid register. A probe counted the
  cycles in which a segment stood there for a second cycle or more: none at
  SLOTS = 2 in any run but the resets run, whose 25 fall in its first
  122 ns, in the random input ahead of the first reset; at SLOTS = 1, where
  split segments hold the head register, 3 to 2,105 in ten of the eleven
  short runs. The short runs at SLOTS = 1 in CI therefore catch the mutant, but
  the sign-off's draw runs at the header's SLOTS = 2, where no input was
  found that reaches the state. At SLOTS = 2 rx_ready falls ahead of each
  stall that the unit foresees, so a segment in the skid register moves to
  the head register in the next cycle; this is reasoned from the RTL, not
  proved.
* D. These are revision C's data registers on the lines whose clock the
  patches changed, drawn because the held draws take whole modules. Four
  change no run. ``burst_type_seen`` stuck at 1 was caught by the hold run
  in parser copy 0 and not in copy 1: the hold run's messages that prove
  not to be events (a general message type, or version 1, in the second
  burst of a held IPv6 message) reach copy 0 only, and their records are
  completed from the context kept beside S4. A probe in the parser showed
  which copy completes such a record. Three attempts at a bench part failed
  to reach copy 1 in that way and were not kept: the pairs completed beside
  S4 repeated with a short burst ahead of every other packet, the four
  messages with a short burst ahead, and with a short burst between each
  held burst and its next. With two short bursts of another channel ahead,
  the four messages go to copy 1. That part now ends the hold run, on
  revisions A to D (``eco/0002``, ``eco/0004`` and ``eco/0005`` regenerated
  by scripts/eco_patch.py from copies whose case files their own generators
  wrote; only hold.hex and the generator's lines differ). Every run of every
  revision gives its earlier result, the hold run passes at both SLOTS
  values, and type-seen-copy1-high is caught by it (10 errors). On commit
  d7ced52, which holds the part, the parser's six held draws were made
  again: two verdicts changed, both now caught by the hold run, mutant 99
  of seed 3 (copy 1's ``burst_type_seen`` stuck at 1, on an added line) and
  mutant 14 of seed 4 (copy 1's ``pair_type_pass`` stuck at 1, revision A's
  logic); the standard draw, made again there, gave the figures and
  survivors of section 1. The other 36 held draws were not made again, so
  the module table above stands as measured on 2416c7b, with 161 of the 208
  caught once the parser's draws of d7ced52 are counted.

No survivor of classes W, R, Q and S shows a gate enable that is wrong in a
cycle in which its registers are read on traffic that a passing run can
carry. Classes Q and S are wrong in such cycles, and the bench has inputs
that catch them, in the context and stacked runs and at SLOTS = 1; none of
those counts in the sign-off's draw on the passing runs at SLOTS = 2.

4 What remains open
===================

* Coverage and mutants stay open in revision D's sign-off, as for the other
  revisions, because the context, pairs and stacked runs fail on the latency
  bound (signoff/pending).
* The survivors listed above stand: the standard draw's 12, 15 and 107, 47
  of the 48 survivors on the added lines (the copy 1 message type flag is
  now caught) and the one in the CRC24 check. They were measured on the
  twelve runs and reasoned from the RTL; none was proved equivalent.
* The draws judge only the mutants that their seeds drew.
