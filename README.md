# Tabora-TSU

Tabora-TSU is a one-step PTP timestamping unit for the Interlaken system side of
a 400G PHY, in ASAP7 at 1.41 GHz (709 ps). It takes one 512-bit segment of
eight 64-bit words a cycle from the receive framer, checks each burst's CRC24,
adds the residence time and a calibrated constant to the correctionField of
PTP event messages over Ethernet, VLAN, IPv4 and IPv6 UDP, zeroes the IPv4 UDP
checksum, fixes the IPv6 checksum trailer, and passes the stream to the
line-side gearbox with every control word and CRC24 built afresh. An IPv6
message whose correctionField or trailer continues into the channel's next
burst waits in a hold buffer of 32 RAM macros and leaves directly ahead of
that burst. Three RAM macros hold per-channel context. Configuration and
counters sit behind AHB-Lite.

![Layout after the clock tree at d4df1d8: context macros in the west column, hold arrays north and south, segment pins on the west and east edges](doc/layout.png)

The block is one level (`tsu`), so flat timing across a hierarchy does not
apply. It is **not signed off**: revision A is placed and has a clock tree,
global routing stops one track short, detailed routing is not clean, and the
functional change (revision B) is not started.

## Targets and results

Figures are from commit d4df1d8 unless the last column says otherwise (runs/
holds the table of runs and the records).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, func mode | 709 ps, setup slack >= 0 | +22.5 ps after the clock tree (SS), hold +5.1 ps (FF) | 4_cts, d4df1d8 |
| Placement timing | within 5% of the period | -62.3 ps (ideal clocks, 10 endpoints on hold-macro addresses) | 3_place, d4df1d8 |
| Skew at port registers | 5% of the period | 3.8% (27.1 ps) at SS | 4_cts, d4df1d8 |
| Clock slew at register pins, TT | 60 ps | 54.1 ps | 4_cts, d4df1d8 |
| Traffic in the workload run | >= 450 Gb/s | 470.0 Gb/s (offered 470) | bench workload, d4df1d8 |
| Latency of an unheld burst | <= 15 cycles | **16** (behind releases) | bench workload, d4df1d8 |
| Utilization | 60% | 52.1% placed, 54.2% after the clock tree | 3_place, 4_cts |
| Outline | 1.5:1 | 164.268 x 246.24 um die (1.499:1) | floorplan |
| SLVT share | <= 25% | 1.4% placed (5.4% at synthesis) | 3_place, synthesis |
| Routing layers | M1 to M7, M8 and M9 power | M2 to M7 signals, M8 and M9 straps | flow settings |
| Cells | <= 156,000 | 54,173 synthesized | synthesis, d4df1d8 |
| Static IR drop | <= 3% per rail | 2.4% VSS, 1.9% VDD (trial, not sign-off) | placement trial |
| Global routing overflow | 0 | **1 gcell edge, 1 track** | 5_groute, d4df1d8 |
| Router violations | 0 | **4,057** at the RAM macros' pin edges | route3 trial (record 03) |

## What is closed and what is open

Closed at d4df1d8:

* the specification, interface document and review table (doc/);
* two Murphi models of the hold buffer and the context forwarding (`make model`, no error);
* the full-size RTL, with all 35 macros;
* the reference model and the ten-run testbench, all ten runs passing;
* sign-off's lock, design, bench, coverage and mutant checks (27 of 30 mutants caught);
* constraints for func and shift; the early sign-off run on the placed design passes;
* equivalence of the synthesized and the placed netlist with the RTL;
* floorplan, power grid, scan stitching, placement and clock tree, with 16 own floorplan and scan checks passing;
* a four-state reset simulation (no control output unknown after reset) and a scan shift simulation through all eight chains of the placed netlist.

Open, listed in signoff/pending with its figure:

* unheld latency 16 cycles against 15, behind releases;
* global routing one track over on one edge;
* detailed routing blocked by the kit RAM view's pin spacing.

Not yet run or written: the whole sign-off run, gate-level simulation, GDS and
the hand-off views (LEF, Liberty, SPEF), RTL freeze, and the functional change
(revision B) with its own sign-off.

## Building

The project needs the `signoff` command (the sign-off checks), the ASAP7 kit
and the flow platform under `$FLOW_HOME`, Verilator, and the tools named in
tools/README.rst, which also says which tool runs each step. Everything else
comes from the checkout. `build/` holds every result and may be a link.

| Command | Result |
|---|---|
| `make ci` | the landing checks (the test command; `.ci/run` calls it) |
| `make synth` | `build/tsu/synth.v` |
| `make place`, `make cts`, `make groute`, `make route` | stage databases, DEF and netlists in `build/tsu/` |
| `make check-floorplan` | own floorplan, scan, utilization and SLVT checks |
| `make reset-check`, `make scan-check` | four-state reset and scan shift simulations |
| `make equivalence` | the placed netlist proved equal to the RTL |
| `make model` | the Murphi models (needs Debian's rumur; outside CI) |
| `signoff run signoff/tsu.toml` | the sign-off checks |

`make ci` took 8 minutes on a clean clone of this machine (8 threads).
