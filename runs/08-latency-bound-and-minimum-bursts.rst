.. ===========================================================================
.. 08-latency-bound-and-minimum-bursts.rst : latency bound, throughput run
.. ===========================================================================

===========================================================
Run 08: latency bound on every burst, minimum-burst traffic
===========================================================

Since record 04 the bench had failed a burst over the latency bound only
when no release ran while it was in the unit, and had counted the others.
The interface (section 3.3) holds every unheld burst to 15 cycles and counts
the waits for a release, so every such burst now fails its run. A new run,
throughput, sends 64-byte bursts back to back at the framer's full rate on
six channels and fails when the data words at the east port arrive slower
than the rate derived in the specification (section 14.3) for the SLOTS
value built. The bench takes that value from ``TSU_SLOTS``.

The runs were made with the bench of b35f902 on the frozen RTL at
SLOTS = 1, once in Verilator by ``signoff run --only bench`` and once in
the project's simulator by ``make bench``. Both gave the same verdicts, and their figures
differ by at most one cycle. Nine of eleven runs pass. The workload and
context runs fail on latency alone:

::

    ERROR cycle 1714 (1215.276 ns): burst 309 on channel 116 left 16 counted
    cycles after its closing word arrived, bound 15 (in 1697, out 1714,
    directly behind a released held burst)
    ERROR cycle 178 (126.252 ns): burst 3 on channel 22 left 18 counted cycles
    after its closing word arrived, bound 15 (in 159, out 178, directly behind
    a released held burst)

The workload miss is the one of record 04: a pair's second burst waits at
S7 for a two-cycle release, behind a split segment. In the context run the
framer offers 64-byte bursts at its full rate. At SLOTS = 1 S1 then hands
S2 a part in every cycle, which is also the most that S7 can take, so the
cycles that one release waits are not regained while the framer keeps
sending, and the next release adds its own. The largest latency is 18
cycles, 447 of the run's 1,504 bursts exceed the bound, and ``rx_ready`` was
low with ``tx_ready`` high in 1,979 cycles. Both misses follow from the
design at SLOTS = 1 and not from the bench, so the two runs stay failing and
are listed in the pending list.

The results are below.

+------------+----------------------------------+----------------------------------+
| Run        | Bench of 333e384                 | Bench of b35f902                 |
+============+==================================+==================================+
| workload   | pass, latency 16 (11 bursts over | fail, latency 16 (11 bursts      |
|            | the bound reported), 470.0 Gb/s  | over the bound), 470.0 Gb/s      |
+------------+----------------------------------+----------------------------------+
| context    | pass, latency 18 (447 bursts     | fail, latency 18 (447 bursts     |
|            | over the bound reported)         | over the bound)                  |
+------------+----------------------------------+----------------------------------+
| throughput | no such run                      | pass, 339.8 Gb/s against 339.8,  |
|            |                                  | latency 14                       |
+------------+----------------------------------+----------------------------------+
| other runs | 8 of 8 pass                      | 8 of 8 pass                      |
+------------+----------------------------------+----------------------------------+

The throughput run carried 9,392 data words in 2,495 cycles inside its
window, against 2,494.75 cycles from the derivation (17 cycles for eight
bursts). With ``TSU_SLOTS=2`` on the command line the same RTL gives the
same 2,495 cycles against at most 1,323, and the run fails at 339.8 Gb/s
against 641.9 Gb/s, as it must until the RTL for that value exists. The
run also fails when the framer idles for one cycle inside the stream, which
was tried once on a changed copy of the case file.

The first run in the project's simulator hung in the resets run: a core reset record's fields
were read by the spawned reset process after the framer lane had moved on
to the next record, so the reset waited for a count taken from segment data.
Verilator starts a spawned process at once and hid the fault. The bench now
copies the fields at the fork (5cad98f).

Not checked here: the gate-level runs, coverage and mutants of the sign-off,
which now see the two failing runs, and any run at SLOTS = 2 on RTL built
for it. The hold, errors, registers and resets runs do not check latency.
Their largest unheld latencies are 23, 17, 18 and 16 cycles, all behind
releases. While the workload run fails, the sign-off records no
``bench_traffic_gbps`` or ``bench_latency_cycles``, so both goals stand in
the pending list.
