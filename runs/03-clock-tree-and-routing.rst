.. ===========================================================================
.. 03-clock-tree-and-routing.rst : clock tree, global and detailed routing
.. ===========================================================================

===============================================
Run 03: clock tree, global and detailed routing
===============================================

These trial runs took one netlist (53,672 cells) from the floorplan through
detailed routing, to decide the clock tree and routing settings.

Clock tree. The first tree hung several hold macros on ``hclk`` leaves (setup
-681 ps); the leaf search was limited to leaves fed from the ``clk`` port. The
next left 20 macro clock pins at 165 ps of slew, because the legalizer treated
the pin channels' partial keep-outs as blockages and moved the macro clock
buffers up to 47 um; the keep-outs are now removed before the tree. One
context macro then landed on a shallow leaf, 98 ps early, so leaves more than
15 ps ahead of the median are skipped.

Global routing. The first two runs overflowed by 247 and then 78 tracks, all
on M6 over the context macro column, where the via stacks from the macro
straps to M8 take about 40% of the only horizontal layer over a macro. M6 now
keeps all its tracks, and overflow is 0.

::

    [INFO GRT-9010] 218 gcell edges exceed the adjusted capacity by 247 tracks

Detailed routing stops at 4,057 violations after 21 rounds (M4 spacing 1,955,
shorts 843, end-of-line 1,145, 48 opens). 3,994 of the 4,009 listed lie within
0.2 um of a macro's west edge. The kit's ``fakeregfile_128x64`` view draws its
M4 supply stripes 0.096 um wide from x = 0.048 um, 0.024 um from its M4 signal
pins, where the M4 rules ask 0.072 um next to metal that wide. About two pins
in three break the rule however they are wired. A scratch run-time copy of the
view with the stripes starting at 0.100 um routed to 0 violations in 9 s on
the same netlist, which confirms the cause; that copy is not part of the flow.

+-------------------+------------+----------+----------+-----------+------------+
| Stage             | Setup (ps) | Hold (ps)| Overflow | Violations| Util. (%)  |
+===================+============+==========+==========+===========+============+
| clock tree        | +16.2 SS   | +5.0 FF  |          |           | 54.3       |
+-------------------+------------+----------+----------+-----------+------------+
| global route      | +18.1 SS   | +5.7 FF  | 0        |           | 55.0       |
+-------------------+------------+----------+----------+-----------+------------+
| detailed route    | +17.6 SS   | +5.7 FF  |          | 4,057     | 55.0       |
+-------------------+------------+----------+----------+-----------+------------+

At the clock tree the 1,632 ``clk`` port registers lay within 19.9 ps of their
mean at the slow corner (2.8% of the period), clock slew at the typical corner
was at most 44.6 ps over 14,636 clock pins, and hold repair added 9,723 cells.
Timing after detailed routing rests on global-route estimates, because
extraction refuses a layout with shorts. On the scratch view, extracted timing
gave setup +34.3 ps and hold +3.4 ps.

Open: the macro pin spacing (no fix within the kit's views), a thin routing
margin over the context column (104% of what detailed routing can fill), and
the extracted hold margin.
