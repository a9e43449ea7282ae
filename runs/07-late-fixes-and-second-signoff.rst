.. ===========================================================================
.. 07-late-fixes-and-second-signoff.rst : parser fix, review fixes, sign-off
.. ===========================================================================

=====================================================
Run 07: late fixes and the sign-off of the frozen RTL
=====================================================

After the first whole sign-off (record 06) the surviving mutants were
answered with tests, and a review of the macro clock gates and the reset
bypass followed (design review, R22 to R27). The RTL and scripts of commit
cea0197 were then taken through the flow and the whole sign-off again.

Mutants. The draw of the run at f8a768c left four survivors among the 30
over all modules and two among the 20 in control logic. Two are now caught:
the bypass's ``rst_n`` input inverted (a test-mode phase in the resets run,
21 errors) and ``burst_applies`` stuck at 1 in the pair's trailer decision
(held pairs with an unapplied trailer behind framer gaps in the hold run,
24 errors). No input was found that makes the other four (``bypass_hit``'s
reset value, ``reader_waiting`` stuck at 1, one index compare of
``s1_present``, ``s1_load`` stuck at 1 for ``burst_sop``) change an output:
in each case a later read or load overwrites the changed state before it is
used. That rests on reading the RTL and on about ten extra stimulus sets,
not on a proof, so they stay survivors.

Parser defect. The probes for those mutants found IPv4 event messages that
end inside the correctionField edited, where the interface (section 4.1)
says they are not edited and are counted in TRUNCATED. It happened when the
burst's closing control word came a segment after its last data word: the
part's last word was counted as eight bytes before its end code was known.
The forms run now sends such messages opened at every segment position, and
failed on the RTL of f8a768c:

::

    ERROR cycle 1542 (1093.328 ns): channel 62 burst 257 word 5 of packet 245:
    got 0000030200363a12 expected d315030200363a12

The parser now counts a part's last word only once the closing control word
is seen (5e00b73, specification 5.1). All ten runs pass, with traffic and
latency unchanged.

Review fixes. The macro port gates are now LVT (840f901), a leaf input feeds
two gates at most, and the flow reports the slew at every clock gate's clock
pin (3f2c131). The interface lets ``test_mode`` change only while both
resets are low, and the bench follows it (cea0197).

+------------------------------+----------------+----------------+
| Figure (flow, extracted)     | f8a768c        | cea0197        |
+==============================+================+================+
| Setup at SS (ps)             | +14.9          | +21.9          |
+------------------------------+----------------+----------------+
| Hold at FF (ps)              | +4.1           | +4.7           |
+------------------------------+----------------+----------------+
| Macro clock after the port   | 37 to 108      | 27 to 62       |
| register mean, SS (ps)       |                |                |
+------------------------------+----------------+----------------+
| Clock slew at register and   | 48.9           | 41.6           |
| macro pins, TT (ps)          |                |                |
+------------------------------+----------------+----------------+
| Clock slew at gate pins, TT  | not reported   | 82.3, 28 of 87 |
| (ps)                         |                | over 60        |
+------------------------------+----------------+----------------+
| Port skew, clk, SS           | 3.8%           | 2.1%           |
+------------------------------+----------------+----------------+
| Cells synthesized / placed   | 54,432 / 75,700| 53,577 / 74,263|
+------------------------------+----------------+----------------+
| Utilization, SLVT share      | 55.1%, 1.8%    | 54.8%, 4.9%    |
+------------------------------+----------------+----------------+
| Router violations            | 0              | 0              |
+------------------------------+----------------+----------------+

Not done: the slew at the far macro port gates (up to 82 ps at TT) has no
limit and was left. A buffer beside each far gate would sharpen it at the
cost of a later macro clock, and a ``repair_clock_nets`` trial changed
nothing.

Whole sign-off at cea0197. The run took 31 minutes on eight cores and
renewed runs/signoff.csv. Every check passed but the latency goal, which
stands in the pending list. The lines below are from its report.

::

    PASS  slack        36 of 36 items passed
          setup/func/SS  0.024925 ns, u_regs.count_segments[0] to u_regs.count_segments[31]
          hold/func/FF   0.004376 ns, hwdata[11] to u_regs.hold_wdata[11]
    PASS  clocks       port_skew/func/SS/clk 0.010742 ns (at most 0.03545); slew/func/TT 35.542 ps (at most 60)
    PASS  ir           drop/VDD 1.2121 %, drop/VSS 1.4233 % (at most 3)
    PASS  power        127.3 mW on the run test=workload, mode func, corner TT
    PASS  mutants      all 27 of 30 caught (2 proved equivalent); control 19 of 20 caught
    PASS  coverage     lines 1156 of 1156, branches 598 of 598
    PASS  gatesim      20 of 20 items passed
    PASS  routing, drc, lvs, crossings, equiv, rtl, electrical, sdc, constrained, exceptions
    OPEN  goals        bench_latency_cycles: 16 (at most 15)
    SIGNOFF OPEN tsu (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, levels, faults, record

The four survivors named above are those of this draw (mutants 10, 13, 17
and 107).
