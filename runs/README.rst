.. ===========================================================================
.. README.rst : table of runs of the Tabora-TSU flow
.. ===========================================================================

==================
Tabora-TSU runs
==================

The table below lists every run that decided something, failed ones too. The
commit is that of the RTL and scripts the run used; runs made on a working
copy before its commit say so. Slack figures are at SS for setup and FF for
hold, in picoseconds; area is the utilization of the core.

+----+----------------------+------------+----------------+---------+----------+--------+----------+------------+--------+----------+
| No | Run                  | Source     | Stage reached  | WNS     | TNS      | Hold   | Overflow | Router DRC | Util.  | Cells    |
+====+======================+============+================+=========+==========+========+==========+============+========+==========+
| 01 | first synthesis      | pre-commit | synthesis      |         |          |        |          |            |        | 55,804   |
+----+----------------------+------------+----------------+---------+----------+--------+----------+------------+--------+----------+
| 02 | first placement      | pre-commit | placement      | +35.3   | 0        |        |          |            | 52.6%  | 62,304   |
+----+----------------------+------------+----------------+---------+----------+--------+----------+------------+--------+----------+
| 03 | cts1 to cts5         | pre-commit | clock tree     | +16.2   | 0        | +5.0   |          |            | 54.3%  | 69,997   |
+----+----------------------+------------+----------------+---------+----------+--------+----------+------------+--------+----------+
| 03 | groute1, groute2     | pre-commit | global route   |         |          |        | 247, 78  |            |        |          |
+----+----------------------+------------+----------------+---------+----------+--------+----------+------------+--------+----------+
| 03 | route3               | pre-commit | detailed route | +17.6   | 0        | +5.7   | 0        | 4,057      | 55.0%  |          |
+----+----------------------+------------+----------------+---------+----------+--------+----------+------------+--------+----------+
| 04 | bench, first         | ed8f1ae    | RTL bench      | 7 of 10 runs pass, latency 17 cycles                                 |
+----+----------------------+------------+----------------+---------+----------+--------+----------+------------+--------+----------+
| 04 | bench, after fixes   | d4df1d8    | RTL bench      | 10 of 10 runs pass, latency 16, traffic 470.0 Gb/s                   |
+----+----------------------+------------+----------------+---------+----------+--------+----------+------------+--------+----------+
| 05 | synthesis            | d4df1d8    | synthesis      |         |          |        |          |            |        | 54,173   |
+----+----------------------+------------+----------------+---------+----------+--------+----------+------------+--------+----------+
| 05 | placement            | d4df1d8    | placement      | -62.3   | -413.4   |        |          |            | 52.1%  | 59,950   |
+----+----------------------+------------+----------------+---------+----------+--------+----------+------------+--------+----------+
| 05 | clock tree           | d4df1d8    | clock tree     | +22.5   | 0        | +5.1   |          |            | 54.2%  |          |
+----+----------------------+------------+----------------+---------+----------+--------+----------+------------+--------+----------+
| 05 | global route         | d4df1d8    | global route   |         |          |        | 1        |            |        |          |
+----+----------------------+------------+----------------+---------+----------+--------+----------+------------+--------+----------+

Records: 01-first-synthesis, 02-first-placement, 03-clock-tree-and-routing,
04-latency-behind-releases and 05-full-flow-d4df1d8.
