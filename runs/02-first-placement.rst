.. ===========================================================================
.. 02-first-placement.rst : first placement at 709 ps
.. ===========================================================================

==================================
Run 02: first placement at 709 ps
==================================

Placement ran on the designed floorplan with scan flip-flops swapped in and
the chains stitched by location, at the slow corner in func mode with 5%
derates, 21 ps setup uncertainty and ideal clocks. Two earlier netlists of
the same evening missed by 24.7 ps and 157 ps, both on long logic rather than
wire (the 64-bit correction sum and the input stage's word counters). The RTL
moved the sum into carry-save form over S7 and S8 and cut the counters, and
the third netlist met the period.

+-----------------------+--------------------+
| Class                 | Worst slack (ps)   |
+=======================+====================+
| editor (S9)           | 35.3               |
+-----------------------+--------------------+
| register block        | 35.5               |
+-----------------------+--------------------+
| input stage           | 48.3               |
+-----------------------+--------------------+
| parser                | 51.2               |
+-----------------------+--------------------+
| macro inputs          | 56.0               |
+-----------------------+--------------------+
| east outputs          | 59.8               |
+-----------------------+--------------------+
| macro outputs         | 83.6               |
+-----------------------+--------------------+
| west inputs           | 235.8              |
+-----------------------+--------------------+

WNS was +35.3 ps with no failing endpoint, utilization 52.6% on the 159.9 x
241.9 um core, SLVT 6.0%. The own floorplan and scan checks passed 16 of 16;
each had been seen to fail on a broken copy of the database.
