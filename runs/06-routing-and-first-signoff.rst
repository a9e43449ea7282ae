.. ===========================================================================
.. 06-routing-and-first-signoff.rst : routing to GDS and the first whole sign-off
.. ===========================================================================

===================================================
Run 06: routing to GDS and the first whole sign-off
===================================================

The RTL and scripts of commit 723ac61 were taken from synthesis to GDS with
eight threads, and the sign-off command then ran whole on the result.

Macro pin spacing. The kit's abstract of ``fakeregfile_128x64`` draws its M4
supply stripes from x = 0.048 um, 0.024 um from the M4 signal pins, where the
spacing rule beside 0.096 um wide metal is 0.072 um (record 03). Its own M4
obstruction starts at x = 0.100 um. The flow now writes a build-time copy of
the abstract with each supply stripe cut back to that edge, and sign-off's
macro entry names the copy. Detailed routing then ended at 0 violations in
10 s, against 4,057 with the kit's view.

Global routing. After repair the incremental route left one to three gcell
edges a track over the held-back share, always 4 to 10 um from the inner
edge of a hold array, beside a pin channel. Two findings changed the stage.
The router keeps the first route's markers in the database and writes them
into a later report, so an earlier full reroute that looked congested had in
fact none; the markers are now removed before each route. The pin-channel
keep-outs were also extended 6 um into the middle band. Over five netlists
the overflow against the held-back share still ranged from 0 to 13 edges of
one or two tracks, while every edge kept free tracks.

::

    capacity:13 usage:14 congestion:1   bbox = (81.51, 74.67) - (82.08, 75.24)

The stage now also routes every net with no share held back, and stops only
where an edge is over its physical tracks there. On this netlist that gives
13 edges over the share and 0 over the tracks, and detailed routing is clean.
With the routing layers cut to M5 the same gate stopped the flow at 2,225
edges over their tracks, so it can fail.

Sign-off findings on the first routed layout, with their fixes:

+-----------------------------+-------------------------------------------+------------------------------------------+
| Finding                     | Cause                                     | Fix                                      |
+=============================+===========================================+==========================================+
| 544 ports without a buffer  | the flow inserted none                    | ``buffer_ports`` after the scan stitch   |
+-----------------------------+-------------------------------------------+------------------------------------------+
| removal at hresetn, shift   | the shift constraints timed the clear     | both resets held released in shift mode  |
| mode, -26 to -39 ps         | pins against the shift clock from 0 ns    |                                          |
+-----------------------------+-------------------------------------------+------------------------------------------+
| ``rst_n`` reaching 845 core | synthesis merged the scan bypass into an  | bypass built from an AOI22 and an        |
| endpoints (crossings)       | OA222 whose extra term test_mode did not  | inverter that synthesis keeps            |
|                             | cut                                       |                                          |
+-----------------------------+-------------------------------------------+------------------------------------------+
| 10 unread AHB-Lite inputs   | inputs the slave ignores by design        | allow entry with the interface's reason  |
+-----------------------------+-------------------------------------------+------------------------------------------+
| macro clock slew 78.6 ps at | a copy of a BUFx4f leaf drove the macro's | macro clock buffers are BUFx12f          |
| u_ram_time (TT)             | 50 fF of clock pins                       |                                          |
+-----------------------------+-------------------------------------------+------------------------------------------+
| setup -0.5 ps at SS after   | hold padding after the last setup repair  | setup repaired once more by sizing, with |
| extraction                  | at global route                           | a 5 ps margin                            |
+-----------------------------+-------------------------------------------+------------------------------------------+

The first whole sign-off run, at 723ac61, then failed three checks:

::

    FAIL  ir           drop/VDD: 4.1421 % (at most 3), 29 mV at clkbuf_macro_29 (105.894, 34.29)
                       drop/VSS: 6.1077 % (at most 3), 42.8 mV at clkbuf_macro_3 (81.108, 242.46)
    FAIL  exceptions   2 of 27 exceptions match no path in any mode: tsu_shift.sdc:117, 118
    ERROR record       runs/signoff.csv has no row for tsu
    SIGNOFF FAIL tsu (not signed off): 26 passed; failed: ir, exceptions, record; open: goals

Power was 389 mW, of which the 35 macros drew 270 mW by their timing view
(2.7 pJ at every clock-pin edge, enabled or not) and 52.5 mW by the macro
power that the limits add. Each macro port now has a clock gate enabled by
its own enable (f5a9b38), and the flow hangs the gates on the register
leaves where the macro buffers stood (88e2308). Power fell to 127 mW and the
drops to 1.25% and 1.32%. The two shift-mode exceptions on the core reset
crossing matched nothing once the bypass was rebuilt, since in shift mode
the bypass passes the held reset pin; they were removed (f8a768c).

The flow's own figures before and after these changes are below (setup at
SS and hold at FF, extracted after detailed routing).

+---------------------------+----------------+----------------+----------------+
| Figure                    | 14a03da        | 723ac61        | f8a768c        |
+===========================+================+================+================+
| Router violations         | 0              | 0              | 0              |
+---------------------------+----------------+----------------+----------------+
| Setup (ps)                | +19.4          | +27.2          | +14.9          |
+---------------------------+----------------+----------------+----------------+
| Hold (ps)                 | +4.4           | +5.1           | +4.1           |
+---------------------------+----------------+----------------+----------------+
| Port skew, clk, SS        | 2.2%           | 2.9%           | 3.8%           |
+---------------------------+----------------+----------------+----------------+
| Clock slew, TT            | 36.8 ps        | 36.9 ps        | 48.9 ps        |
+---------------------------+----------------+----------------+----------------+
| Cells                     | 74,145         | 74,904         | 75,700         |
+---------------------------+----------------+----------------+----------------+
| Utilization               | 54.8%          | 54.9%          | 55.1%          |
+---------------------------+----------------+----------------+----------------+

The stages took 0.6 s (floorplan), 16 s (placement), 19 s (clock tree),
18 s (global route) and 12 s (detailed route and fill) of tool time; the
GDS merge and the views took 38 s.

Whole sign-off at f8a768c. The run took 28 minutes on eight cores and wrote
runs/signoff.csv. Every check passed but the latency goal, which stands in
the pending list. The lines below are from its report; the worst slacks
are those of sign-off's own extraction.

::

    PASS  slack        36 of 36 items passed
          setup/func/SS  0.019307 ns, u_front.u_ctx.u_ram_state.u_macro/rdata_out[38] to u_front.u_parse.pair_q_done
          hold/func/FF   0.003894 ns, hwrite to u_regs.access_write
    PASS  clocks       16 of 16 items passed
          port_skew/func/SS/clk  0.022237 ns (at most 0.03545), 0 of 1644 port registers over
          slew/func/TT           36.873 ps (at most 60), 0 of 14375 pins over
    PASS  ir           drop/VDD 1.2534 %, drop/VSS 1.3213 % (at most 3)
    PASS  power        127 mW on the run test=workload, mode func, corner TT
    PASS  routing      0 violations, 0 shorts, 0 of 81413 signal nets open
    PASS  drc          ran 258 rules, 0 markers
    PASS  lvs          0 shorts, 0 of 81415 nets open, 0 of 1225 ports without a label
    PASS  gatesim      20 of 20 items passed
    PASS  mutants      2 of 2 items passed
    OPEN  goals        bench_latency_cycles: 16 (at most 15)
    SIGNOFF OPEN tsu (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, levels, faults, record

Not checked here: the hand-off views were written (three Liberty files, the
abstract, netlist, parasitics and constraints) but not read by a top level,
and flat timing with a top does not apply to a one-level block. The hold
margin at sign-off is 3.9 ps at FF; a top that times this block flat should
expect a few picoseconds less.
