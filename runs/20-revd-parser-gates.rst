.. ===========================================================================
.. 20-revd-parser-gates.rst : revision D, power table and parser gates
.. ===========================================================================

================================================
Run 20: revision D, power table and parser gates
================================================

Revision D's first layout drew 121.78 mW in the workload run against the
goal of 119.8 mW (record 19). This run divided that figure by group and
unit, built a power report into the flow, and made the second attempt on
the goal, the parser's clock gates of ``eco/0006`` (specification 18.3).
That attempt met the goal at 118.74 mW. A trial on the hold buffers was
measured too and was not kept. All runs used 8 threads for the layout and
the sign-off command's version 1.6d, on working copies of the commits named
in the runs table.

1 Revision D's power table
==========================

``scripts/power_split.tcl`` and ``scripts/power_breakdown.py`` ran on the
database of record 19's whole sign-off, as for revision C. The split run
reproduced every instance of the sign-off's table, and the groups added up
to 121.78 mW. The tables stand in the integration notes (section 6.3). The
split ran in OpenROAD, because the layout tool refuses the sign-off's
database (schema 0.129 against 0.139).

Two causes stood out. The parser drew 5.79 mW at its clock pins and
3.23 mW in the tree above them, with its gates open in 55% of cycles,
while its record queue entries, queue head and S2 decision load values
that the workload reads in 9% to 13% of cycles. And 10,022 of the 17,387
hold buffers sat on scan inputs whose source flip-flop hangs under another
clock gate (``scripts/hold_sources.tcl``), where they switch with the
functional data for the skew between two branches.

2 The flow's power report
=========================

``make revd-power POWER_STAGE=5_groute`` now reports the power of a layout
stage at TT with the activity of the workload run, dumped by the simulator
from revision D's RTL (``make revd-activity``) and mapped onto the
stage's flip-flops, clock gates, RAM outputs and inputs. On record 19's
layout it gives the figures below against the sign-off's, in mW.

+-------------------------------+----------+----------+-----------+
| Group                         | 5_groute | 6_final  | Sign-off  |
+===============================+==========+==========+===========+
| Clock tree buffers            | 9.99     | 9.61     | 9.37      |
+-------------------------------+----------+----------+-----------+
| Clock gates                   | 0.11     | 0.11     | 0.11      |
+-------------------------------+----------+----------+-----------+
| Flip-flops                    | 30.19    | 30.18    | 27.74     |
+-------------------------------+----------+----------+-----------+
| RAM macros                    | 9.07     | 9.07     | 9.07      |
+-------------------------------+----------+----------+-----------+
| Combinational logic           | 52.12    | 51.97    | 14.94     |
+-------------------------------+----------+----------+-----------+
| Hold buffers                  | 2.39     | 2.39     | 2.23      |
+-------------------------------+----------+----------+-----------+
| Other repair buffers          | 7.11     | 7.12     | 5.82      |
+-------------------------------+----------+----------+-----------+

The clock network, the RAMs and the buffers agree within a few percent. The
logic reads 3.5 times too high, because the timer propagates register
activity through each gate as if its inputs switched apart, which inflates
the XOR trees of the CRC24 and the adders. In a scratch run with the
sign-off's own per-pin activity loaded into the same script, the total came
to 70.18 mW, so the libraries and parasitics are right. The report judges the clock, flip-flop
and buffer groups of a layout and is no measure of its total.

3 Attempt 2: gates in the parser
================================

``eco/0006`` adds 24 gates, 12 in each slot's copy of the parser, on the
registers named in specification 18.3. Synthesis gave 70,874 cells with 126
clock gates (70,708 and 102 before). Revision D's benches, run with port
traces (``make revd-ports``), matched revision C in every cycle of every
run at SLOTS = 2 and 1, but for the ID read data and tx_data while tx_valid
is low. The same runs pass and fail as on revision C (9 of 12 and 6 of 11).

At global route the flow's report read 107.84 mW against 110.98 for record
19's layout: the tree 1.10 mW and the flip-flops 2.34 mW lower, the hold
buffers 0.04 mW lower, and setup +8.9 ps at SS and hold +6.1 ps at FF. The
layout was then routed and measured.

+-----------------------------+-------------+-------------+
| Figure                      | Attempt 1   | Attempt 2   |
+=============================+=============+=============+
| Placed cells                | 98,515      | 99,335      |
+-----------------------------+-------------+-------------+
| Utilization, SLVT share     | 59.6%, 10.6%| 59.8%, 14.2%|
+-----------------------------+-------------+-------------+
| Tree buffers, hold buffers  | 1,045,      | 1,085,      |
|                             | 17,387      | 18,046      |
+-----------------------------+-------------+-------------+
| Setup, func, SS (sign-off)  | +31.2 ps    | +28.2 ps    |
+-----------------------------+-------------+-------------+
| Hold, func, FF (sign-off)   | +3.1 ps     | +5.1 ps     |
+-----------------------------+-------------+-------------+
| Power, workload run, TT     | 121.78 mW   | 118.74 mW   |
+-----------------------------+-------------+-------------+

The power is from ``signoff run signoff/tsu_revd.toml --only power,slack``
(SIGNOFF PARTIAL, both passed), split by the scripts of section 1. The
change by group is below, in mW.

+-------------------------------------+-----------+-----------+---------+
| Group                               | Attempt 1 | Attempt 2 | Change  |
+=====================================+===========+===========+=========+
| Flip-flop clock pins                | 16.76     | 14.25     | -2.51   |
+-------------------------------------+-----------+-----------+---------+
| Clock tree buffers and gates        | 9.48      | 8.49      | -0.99   |
+-------------------------------------+-----------+-----------+---------+
| Flip-flop data                      | 10.98     | 11.27     | +0.29   |
+-------------------------------------+-----------+-----------+---------+
| Other repair and port buffers       | 5.82      | 5.95      | +0.13   |
+-------------------------------------+-----------+-----------+---------+
| Combinational logic                 | 14.94     | 15.02     | +0.09   |
+-------------------------------------+-----------+-----------+---------+
| Hold buffers                        | 2.23      | 2.20      | -0.03   |
+-------------------------------------+-----------+-----------+---------+
| RAMs without the allowance          | 9.07      | 9.07      | -0.01   |
+-------------------------------------+-----------+-----------+---------+
| Total without the allowance         | 69.28     | 66.24     | -3.04   |
+-------------------------------------+-----------+-----------+---------+

The parser's clock pins fell from 5.79 to 3.20 mW and its tree from 3.23 to
2.14 mW, against an estimate of 2.4 and about 1 mW. The flip-flop data and
repair groups grew a little, as the placement moved. The routed netlist was
proved equal to the patched RTL (``make revd-equivalence``), and the own
checks passed (16 floorplan rules with utilization 59.8% against 60%, 8
chains flushed, the reset check, tree slew at most 64.6 ps at SS against
70). The ``--record`` run of the same checks renewed revision D's power and
slack figures in runs/signoff.csv.

4 Trial: chains that follow the clock gates
===========================================

With ``SCAN_ORDER=gate`` the chains take the flip-flops of each clock gate
one after the other, in row order within the gate's group, so that a scan
input sees no skew between branches. On attempt 2's RTL the hold buffers
fell to 8,691 (342 on scan inputs), and the placed cells to 90,063. At
global route the flow's report read 107.07 mW: the hold buffers 0.90 mW
lower, but the flip-flops 0.39 mW higher, since the longer scan wires load
each output that switches. The partial sign-off gave 118.24 mW, and setup
failed by 0.9 ps at SS on one path, from the context RAM's read data to
the pair results register (hold +4.6 ps at FF). Attempt 2 had met the goal
with 28 ps to spare, so this trial was not kept and needs no third attempt.
The option stays in the flow, off for every revision.

5 Other checks
==============

Revision B's equivalence check was run again with version 1.6d of the
sign-off command: the CRC24 term ``u_back.u_tx.s12_term[185]`` stays
undecided (5 of 6 items), and its 'tool:' row stays.

Not run here: the whole sign-off of attempt 2, which the release run of
the four revisions makes (record 21).
