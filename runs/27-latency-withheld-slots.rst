.. ===========================================================================
.. 27-latency-withheld-slots.rst : latency behind releases, withheld slots
.. ===========================================================================

=================================================================
Run 27: latency behind releases where the gearbox withholds slots
=================================================================

The documents gave the context and pairs runs' 19 and 20 cycles as the
extent of the latency miss. Traffic that keeps both conditions of interface
3.3 goes further when the gearbox withholds slots steadily, because the
front fills and releases stand one behind another. A probe measured how
far, and specification 14.3 now counts it. No RTL, constraint, flow, bench
run or case file changed.

1 Probe
=======

The probe ran in the project's simulator on revision D's patched copy of
884a185, at SLOTS = 2 and 1, and on revision A's RTL of the same commit for
the two cases of section 2. A scratch copy of the bench added a gearbox
that raises ``tx_ready`` in K consecutive cycles of every Q, from a
marker in the case file on, and printed every transferred and presented
segment. Scratch case files were written with the case library's run class
and a spacing rule that starts the segment holding a pair's control word 7
cycles or more after the previous one. The smallest spacing seen in the
transfers was 7 cycles. Neither the bench copy nor the generator is kept,
so ``make`` does not rebuild these figures.

The structured inputs send held first bursts on 16 channels (IPv6 UDP
Sync messages, EDIT 1), each followed by an 8-word burst of another
channel, then the 16 next bursts of 8 data words back to back, six plain
bursts and idle segments, six times over. The random inputs hold 6 to 16
channels a pass, with held bursts of 8 to 15 words, next bursts of 8 to 10
words in random order and plain bursts between them. In all 4,871 runs the
errors were the late bursts and nothing else, so every word, end code and
CRC24 that the bench checks was correct.

Held bursts of 9 words with ``tx_ready`` high in every fourth cycle
reached 25 cycles at SLOTS = 2, and 22 at SLOTS = 1 with every third
cycle. Grants every 2 to 10 cycles, runs of 2 to 6 grants
in every 10 to 60 cycles, held bursts of 8 to 15 words, and 1,500 random
inputs under the bench's random gearbox pauses gave at most 30 at SLOTS = 2
and 29 at SLOTS = 1.

2 The count and the case that reaches it
========================================

The traces showed what stands ahead of a late burst: the parts in S1 to S7
when its closing word arrives, each with the release that it opens, and
the granted cycles from launch cycle t - 4 that parts already gone still
take. Specification 14.3 counts these, 4 + 7 x 4 + 1 = 33 at SLOTS = 2 and
4 + 9 + 5 x 3 + 1 = 29 at SLOTS = 1, and the count names the arrangement
that reaches them. The seven parts must open pairs at positions 0 to 6, so
the next bursts start at position 7, and the burst must be the last pair,
whose closing segment opens no pair and so follows its last part in the
next cycle. The gearbox must grant four cycles in a row as the part ahead
of them leaves. With runs of 5 grants in every 40 cycles, at every offset
tried, this input reaches the count in both builds.

The figures are below. The last column but one is revision D's copy, the
last revision A's RTL.

+------------------------------------------------+---------+-------------+-------------+
| Input                                          | SLOTS   | Revision D  | Revision A  |
+================================================+=========+=============+=============+
| held bursts of 9 words, ``tx_ready`` every 4th | 2       | 25          | not run     |
| cycle (every 3rd at SLOTS = 1)                 | 1       | 22          | not run     |
+------------------------------------------------+---------+-------------+-------------+
| held bursts of 14 words, pairs from position   | 2       | 32          | 32          |
| 7, 5 grants in every 40 cycles                 | 1       | 24          | 24          |
+------------------------------------------------+---------+-------------+-------------+
| held bursts of 15 words, the same              | 2       | 33          | 33          |
|                                                | 1       | 29          | 29          |
+------------------------------------------------+---------+-------------+-------------+
| held bursts of 15 words, HELD_THRESHOLD 0 or 1 | 2       | 31          | not run     |
| written before traffic                         | 1       | 29          | not run     |
+------------------------------------------------+---------+-------------+-------------+
| 1,500 random inputs                            | 2       | at most 30  | not run     |
|                                                | 1       | at most 29  | not run     |
+------------------------------------------------+---------+-------------+-------------+

The 33 cycles are those of the 16th channel's next burst in the second and
later passes (32 in the first). Of its 33 granted cycles, 4 go to the
release of the pair at position 7 and the data-only part after it, 28 to
the seven pairs at positions 0 to 6, and 1 to its own closing word. Each of
the seven takes its older slot and three release segments, the last
shared with its younger slot, or at position 0 three segments, the first
shared with the older slot, and its younger slot::

    ERROR cycle 2011 (1425.140 ns): burst 101 on channel 15 left 33 counted cycles after its closing word arrived, bound 15 (in 1767, out 2011, directly behind a released held burst)

The bench copy printed every message. The committed bench stops after 30.

3 What changed
==============

Interface 3.3, integration notes 3.3, specification 14.3, the README and
the latency rows of signoff/pending now give 33 cycles (29 at SLOTS = 1,
32 and 24 with held bursts of 14 words or fewer) as the extent of the miss
for traffic that keeps both conditions, and the bench runs' 19 and 20
cycles as what those runs measured. Interface 4.3 and 12 and specification
5.2 now name next bursts shorter than 8 words as input that interface 2.1
excludes.

Revision B's equivalence check was tried again with version 1.6d of the
sign-off command (``--only equiv``, 16:24 to 16:29 UTC).
``u_back.u_tx.s12_term[185]`` stays undecided, and its row stands as a
fault of the tool.

Not run: the probe on the netlists, on revisions B and C and on revision E
at 666 ps. Revision E's RTL is revision D's file for file and the count is
in cycles. No committed bench run sends this input, so sign-off does not
see it.
