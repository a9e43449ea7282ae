.. ===========================================================================
.. 15-latency-condition.rst : latency condition and threshold runs
.. ===========================================================================

=========================================================
Run 15: the latency condition and the threshold runs
=========================================================

The context and pairs runs miss the latency bound under stacked releases at
both revisions. These runs state the traffic under which revision A keeps
the bound, and measure what revision B's threshold does to the misses. All
figures come from the bench on the RTL in the simulator, SLOTS = 2, at commit
bb10097 unless a line names a scratch copy.

Edge of the condition. A scratch generator sent pairs with held bursts of 14
words at the framer's full rate, with 64-byte bursts of other channels
between the pairs. With three bursts between them the second bursts came
about 6.4 cycles apart and the run failed at 18 cycles. With four, about 7.5
cycles, it passed at 15. Idle cycles help more than busy ones, because the
front closes the gaps they leave while a release stalls it. The edge run then
held the second bursts at an exact spacing, moving the control word one
position a pair, with held bursts of 14, 15 and 22 words (the last at
position 0 only, where its release costs r = 3), and back-to-back pairs
spaced by idle cycles. Scratch copies of it with other spacings gave the
figures below.

+------------------------------+----------------+------------------+
| Second bursts apart          | Largest        | Bursts over 15   |
|                              | latency        | cycles           |
+==============================+================+==================+
| 5 cycles (scratch)           | 18             | 50 of 182        |
+------------------------------+----------------+------------------+
| 6 cycles (scratch)           | 18             | 26 of 208        |
+------------------------------+----------------+------------------+
| 7 cycles, the edge run       | 15             | 0 of 307         |
+------------------------------+----------------+------------------+
| 8 cycles (scratch)           | 15             | 0 of 274         |
+------------------------------+----------------+------------------+

The committed edge run is the 7-cycle one. It binds, since its largest
latency equals the bound, and it passes on both netlists of revision A in
the sign-off's gate-level runs (``signoff run --only bench,gatesim`` on
bb10097, 20 of 24 items passed, the four open ones being the context and
pairs runs). At SLOTS = 1, where the path is 13 cycles, it fails at 17 cycles
on 114 of 307 bursts, which stands in the pending list.

Threshold runs. Revision B's bench patch adds the context and pairs runs
with HELD_THRESHOLD written before traffic, at 0 and at 1. The runs at the
reset threshold are unchanged.

+------------------+-----------------+------------------+---------+-----------------+
| Run              | Segments taking | rx_ready low for | Largest | Bursts over 15  |
|                  | a framer cycle  | revision A's     | latency | cycles          |
|                  |                 | reasons          |         |                 |
+==================+=================+==================+=========+=================+
| context          | 0 of 1,392      | 837              | 19      | 325 of 2,782    |
+------------------+-----------------+------------------+---------+-----------------+
| context_t1       | 206 of 1,392    | 737              | 19      | 330 of 2,782    |
+------------------+-----------------+------------------+---------+-----------------+
| context_t0       | 1,392 of 1,392  | 583              | 19      | 338 of 2,782    |
+------------------+-----------------+------------------+---------+-----------------+
| pairs            | 0 of 24         | 29               | 20      | 25 of 650       |
+------------------+-----------------+------------------+---------+-----------------+
| pairs_t1         | 8 of 24         | 21               | 20      | 23 of 650       |
+------------------+-----------------+------------------+---------+-----------------+
| pairs_t0         | 24 of 24        | 13               | 20      | 18 of 650       |
+------------------+-----------------+------------------+---------+-----------------+

Every error of these runs is a burst over the bound with a release while it
was in the unit. The threshold takes the framer cycles as intended, but the
largest latencies do not move: the framer cycle comes two cycles after the
launch, and the late bursts were already in the front when the second of
two close releases started. On revision B's netlists the sign-off's
gate-level runs of the four threshold runs fail as on the RTL (22 of 34
items passed, the twelve open ones all listed). The four runs stand in the
pending list of revision B's configuration.

Twelve runs at most. The runs above left revision A's bench with 12 runs and
revision B's with 17, and the sign-off's design check takes twelve at most
from one bench. The committed benches therefore carry some runs as second
parts, each started after both resets with the random numbers of the run of
its own name, so that its traffic is unchanged: the errors run follows the
hold run, the gaps run the edge run, and the registers run the crossing run
under the name registers. Revision A has nine runs, and revision B adds its
threshold run and one run, stacked, that holds the context and pairs inputs
at thresholds 0 and 1 as four parts. With every error message kept (a
scratch copy of the bench), the stacked run's parts gave the figures below.

+------------------+---------+-----------------+
| Part             | Largest | Bursts over 15  |
|                  | latency | cycles          |
+==================+=========+=================+
| context at 0     | 19      | 338 of 2,782    |
+------------------+---------+-----------------+
| context at 1     | 19      | 342 of 2,782    |
+------------------+---------+-----------------+
| pairs at 0       | 20      | 18 of 650       |
+------------------+---------+-----------------+
| pairs at 1       | 20      | 23 of 650       |
+------------------+---------+-----------------+

The second context part starts from the resets that end the first, and
differs from the run of its own (330) for that reason. The merged runs pass
at SLOTS = 2 as before; at SLOTS = 1 the edge run fails in its first part
alone (114 of 439 bursts).

Not done: the condition is not proved for every arrangement of the traffic,
and no run places idle cycles in every position between two pairs.
