.. ===========================================================================
.. 01-first-synthesis.rst : first full synthesis and the size
.. ===========================================================================

=====================================
Run 01: first full synthesis and size
=====================================

The first synthesis of the whole RTL (SLOTS = 1, slow corner, LVT and SLVT
cells, registers kept by name) was made on the RTL before its first commit,
while the front was still being timed. It counted 55,804 cells, of which 180
were buffers, 14,191 flip-flops, 8 clock gates and 35 macros, on 18,228 um2
with the macros. SLVT was 5.3% of the cells.

::

    cells                        55804
    flops                        14191
    area_um2                     18227.6
    slvt_pct                     5.3

The plan expected about 78,000 cells for SLOTS = 2 and 52,000 for SLOTS = 1.
Only SLOTS = 1 is written, so the count was not compared with a SLOTS = 2
build. The planned size in the specification (section 14.4) was corrected to
about 55,000 cells. Later RTL changes for timing and latency gave 53,094 to
53,786 cells on the same settings (runs table).

Synthesis by default charged the clock tree's depth (147 ps) against every
output port, although the constraints measure port budgets from the mean
clock arrival. With that depth set to 0, the east output path moved from
-43.7 ps to +32.2 ps on one frozen RTL copy, and the setting was kept.
