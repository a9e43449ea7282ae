.. ===========================================================================
.. 19-revd-first-layout.rst : revision D, first layout and power
.. ===========================================================================

==========================================
Run 19: revision D, first layout and power
==========================================

Revision D is revision C's function with the power patch ``eco/0005``
(specification 18.3), laid out afresh by revision A's flow from the patched
copy (``make revd``, 8 threads, branch commits 7f1e15d to c36fffe). This is
the first of the attempts on the power goal of 119.8 mW, and no flow
setting was changed from revision A's.

1 Layout
========

The flow ran from synthesis to GDS in about 4 minutes and routed clean. The
figures below come from the flow's reports in build/revd/ and from
``signoff run signoff/tsu_revd.toml --only power,slack``.

+-----------------------------+------------------+------------------+
| Figure                      | Revision C       | Revision D       |
+=============================+==================+==================+
| Synthesized cells           | 70,411           | 70,708           |
+-----------------------------+------------------+------------------+
| Clock gates                 | 87               | 102              |
+-----------------------------+------------------+------------------+
| Placed cells                | 96,464           | 98,515           |
+-----------------------------+------------------+------------------+
| Utilization                 | 59.3%            | 59.6%            |
+-----------------------------+------------------+------------------+
| SLVT share                  | 3.9%             | 10.6%            |
+-----------------------------+------------------+------------------+
| Clock tree buffers          | 777              | 1,045            |
+-----------------------------+------------------+------------------+
| Hold buffers (power table)  | 15,478           | 17,387           |
+-----------------------------+------------------+------------------+
| Overflow, router violations | 0, 0             | 0, 0             |
+-----------------------------+------------------+------------------+
| Setup, func, SS             | +19.4 ps         | +31.2 ps         |
+-----------------------------+------------------+------------------+
| Hold, func, FF              | +5.4 ps          | +3.1 ps          |
+-----------------------------+------------------+------------------+
| Power, workload run, TT     | 133.07 mW        | 121.78 mW        |
+-----------------------------+------------------+------------------+

The own checks passed (16 floorplan rules, 8 scan chains flushed, the reset
check, port skew, tree slew at most 60.5 ps against 70 in both modes at
three corners), the routed netlist was proved equal to the patched RTL, the
views were read in a fresh session, and the frozen check passed with the
pins, pin order and outline of revision C's routed DEF. Revision D's bench
gives revision C's results (325, 25 and 721 late bursts in the context,
pairs and stacked runs, the other nine passing). Revision C, rebuilt in the
same checkout, gave final DEFs byte for byte equal to release 1.1's.

2 Power
=======

The sign-off's instance table of each run, grouped by instance and cell
name, gives the change below, in mW. The RAM allowance of 52.50 mW is the
same in both and left out.

+------------------------------------+-----------+-----------+---------+
| Group                              | C         | D         | Change  |
+====================================+===========+===========+=========+
| Repair and port buffers            | 10.98     | 5.82      | -5.16   |
+------------------------------------+-----------+-----------+---------+
| Launch stage flip-flops            | 4.45      | 3.08      | -1.37   |
+------------------------------------+-----------+-----------+---------+
| Combinational logic                | 16.21     | 14.94     | -1.27   |
+------------------------------------+-----------+-----------+---------+
| Editor flip-flops                  | 4.06      | 2.86      | -1.20   |
+------------------------------------+-----------+-----------+---------+
| Output stage flip-flops            | 5.71      | 4.52      | -1.20   |
+------------------------------------+-----------+-----------+---------+
| Clock tree buffers                 | 10.16     | 9.37      | -0.79   |
+------------------------------------+-----------+-----------+---------+
| Hold pool and register block flops | 1.09      | 0.60      | -0.48   |
+------------------------------------+-----------+-----------+---------+
| Input stage flip-flops             | 8.46      | 8.27      | -0.19   |
+------------------------------------+-----------+-----------+---------+
| Parser and context flip-flops      | 8.06      | 8.07      | +0.01   |
+------------------------------------+-----------+-----------+---------+
| Hold buffers                       | 1.91      | 2.23      | +0.32   |
+------------------------------------+-----------+-----------+---------+
| RAMs, clock gates and the rest     | 9.48      | 9.52      | +0.04   |
+------------------------------------+-----------+-----------+---------+
| Total without the allowance        | 80.57     | 69.28     | -11.29  |
+------------------------------------+-----------+-----------+---------+

The patch saves 11.29 mW (8.5%) where the plan estimated about 11.8 from
revision C's activity, and the goal asks for 13.27. The write data to the
hold RAMs gave the most, as planned. The new gates cost 268 more tree
buffers, which still draw 0.79 mW less than revision C's tree, and 1,909
more hold buffers (+0.32 mW), since gated and free branches now meet on
more paths. The SLVT share rose from 3.9% to 10.6%, well under 25%, on the
enables of the new gates. The front (input stage, parser and context
store), which the patch leaves alone, still draws about 21 mW with its
logic, as in revision C.

3 Next attempts
===============

The goal is listed in signoff/pending with this figure. The layout met
timing with 31 ps at SS, so the shortfall of about 2 mW lies in what the
patch leaves switching, not in the layout. The causes to read next are the
front's registers and logic, which load and switch in every cycle that a
segment arrives, the 17,387 hold buffers, of which revision A's layout
needed 15,478, and the tree's leaves, whose sizes and count the tree
builder chose at revision A's settings. None was tried in this run.
Not run: the flow's power breakdown with the clock pin split
(scripts/power_split.tcl) on revision D's database.

4 Whole sign-off
================

``signoff run signoff/tsu_revd.toml -j 6 --record`` then ran on the same
build at commit 6c6b5e9, from 08:48:51 to 09:35:58 UTC (47 minutes, with CI
beside it on 8 threads), and wrote revision D's rows of runs/signoff.csv.
It ended SIGNOFF OPEN, with every item that failed listed in
signoff/pending.

::

    PASS  frozen       3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        36 of 36 items passed
    OPEN  gatesim      18 of 24 items passed
    OPEN  goals        5 of 6 items passed
          fail power_mw: 121.78 (at most 119.8) [open: ...]
    N/A   record       15 figures were written to runs/signoff.csv
    SIGNOFF OPEN tsu_revd (not signed off): 25 passed; open: bench,
    coverage, mutants, gatesim, goals; not applicable: antenna, levels,
    faults, record

The bench and gate-level runs fail only where revision C's do (context,
pairs and stacked, on the latency bound). Clock, DRC, LVS, IR drop, routing
and constraint checks all passed.
