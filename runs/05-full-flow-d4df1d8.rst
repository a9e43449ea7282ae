.. ===========================================================================
.. 05-full-flow-d4df1d8.rst : flow from synthesis to global route
.. ===========================================================================

===========================================
Run 05: flow from synthesis to global route
===========================================

The committed RTL at d4df1d8 was taken through the flow with eight threads.
Synthesis gave 54,173 cells (14,351 flip-flops, 5.4% SLVT) on 18,100 um2.
Placement missed by 62.3 ps on ten endpoints, all on the hold macros' address
pins, which the launch stage now drives from a select of the S6 and S7
channels so that a release can start with its first part in S6:

::

    u_back.u_launch.s7_valid -> u_back.u_hold.g_bank[3].g_lane[4].u_ram.u_macro/waddr_in[5]
    ... 7 buffer stages across both hold arrays ...
    -62.2   slack (VIOLATED)

Timing repair after the clock tree closed these paths: setup +22.5 ps at SS,
hold +5.1 ps at FF, 9,006 hold cells, port-register skew 27.1 ps (3.8%) and
clock slew 54.1 ps at the typical corner. Global routing then left one edge
one track over capacity beside the south hold array (the earlier trial netlist
had none). A full reroute after the repair in place of the incremental one
moved the overflow to another edge without removing it, so it was not kept.
A trial with the placement target density lowered from 0.64 to 0.58, to
spread the middle band, met placement with +3.9 ps and the tree with +21.1 ps
setup and +7.3 ps hold, but left three edges over capacity, so spreading is
not the cause either and the setting was not kept.

The placed netlist, with its scan chains held off, was proved equal to the
RTL by the equivalence check (exit 0, 35 macros compared at their pins).

Open: the global-routing overflow, the margin on the hold macros' address
nets before repair, and detailed routing, which stops at the macros' pin
spacing (record 03).
