.. ===========================================================================
.. 16-revc-metal-eco.rst : revision C as a metal-only ECO on revision B
.. ===========================================================================

====================================================
Run 16: revision C as a metal-only ECO on revision B
====================================================

Revision C adds the sticky TAKEN flag in bit 8 of HELD_THRESHOLD and reads ID
as 0x54535543. It is wired from the spare cells that revision B left free,
on a copy of revision B's routed database, with no cell added, removed,
moved, resized or turned and the fill unchanged. The stage (``make revc``,
``flow/revc.tcl``) ran with 4 threads on revision B's database of the
release run (6ff4455) and took under two minutes. The RTL change was the
patch ``eco/0003-taken-flag.patch`` of baf6e4c, applied after ``0001`` and
``0002``. An earlier copy of the same change, written for this run, gave a
byte-identical synthesized netlist. The figures are from a35f264, and a
second run of the stage gave a byte-identical DEF and netlist.

1 Spares and gates
==================

The spare groups of revision B's layout hold the free cells below, each
with every input on its group's tied net and each flop on a leaf of ``clk``
without a stage gate. Revision B took all eight flops of the register group.

+----------+----------------------+------+---------------------------------------------+
| Group    | Place (um)           | Free | Free cells                                  |
+==========+======================+======+=============================================+
| regs     | 25 to 29, 238 to 240 | 20   | NOR2 4, AOI22 3, OAI21 3, XOR2 4, MAJ 2,    |
|          |                      |      | AO22 2, BUF 2, no flop, NAND2 or INV        |
+----------+----------------------+------+---------------------------------------------+
| launch   | 116 to 121, 167 to   | 41   | SDFH 7, NAND2 6, NOR2 6, INV 4, AOI22 4,    |
|          | 171                  |      | OAI21 4, XOR2 4, MAJ 2, AO22 2, BUF 2       |
+----------+----------------------+------+---------------------------------------------+
| hold     | 151 to 157, 208 to   | 42   | SDFH 8 and the same gates as launch         |
|          | 210                  |      |                                             |
+----------+----------------------+------+---------------------------------------------+

The flag's flop is therefore a spare of the launch group, 0.6 um from
``release_above`` (``release_take``) and on its leaf ``clknet_leaf_74_clk``.
The register block lies 168 um away, so the clear comes from the register
group and the flag goes back to it, each over one buffered wire (22 fF and
18 fF). The next state is ``~core_rst & (release_take | (taken & ~clear))``
with ``clear = (write_limit | core_rst) & hold_wdata[8]``, which differs
from the specification's clear only in reset, where the next state is 0.
The eleven cells taken are listed below.

+-----------------+---------+-----------------------------------------------------+
| Spare           | Cell    | Function                                            |
+=================+=========+=====================================================+
| spare_launch_5  | SDFHx1  | ``u_regs.taken``, D = next state, QN = ~taken       |
+-----------------+---------+-----------------------------------------------------+
| spare_regs_18   | NOR2    | clear, from ~write_limit & ~core_rst and            |
|                 |         | ~hold_wdata[8]                                      |
+-----------------+---------+-----------------------------------------------------+
| spare_regs_40   | BUF     | clear to the launch group                           |
+-----------------+---------+-----------------------------------------------------+
| spare_launch_30 | OAI21   | release_take | (taken & ~clear), from ~taken,       |
|                 |         | clear and ~release_take                             |
+-----------------+---------+-----------------------------------------------------+
| spare_launch_39 | AO22    | next state, with ~core_rst; second pair tied low    |
+-----------------+---------+-----------------------------------------------------+
| spare_launch_21 | INV     | taken                                               |
+-----------------+---------+-----------------------------------------------------+
| spare_launch_40 | BUF     | taken to the register group                         |
+-----------------+---------+-----------------------------------------------------+
| spare_regs_16   | NOR2    | perform & (hold_address == 0x005)                   |
+-----------------+---------+-----------------------------------------------------+
| spare_regs_38   | AO22    | read_data[8] input: old input, or the select and    |
|                 |         | taken                                               |
+-----------------+---------+-----------------------------------------------------+
| spare_regs_14   | NOR2    | perform & (hold_address == 0x000)                   |
+-----------------+---------+-----------------------------------------------------+
| spare_regs_39   | AO22    | read_data[0] input: old input, or the ID select     |
+-----------------+---------+-----------------------------------------------------+

Each signal of revision B is found from a register pin and the cells in
front of it: ``~release_take`` and ``~hold_wdata[8]`` at flop outputs,
``~perform`` behind the read data bit 8 input, ``~write_limit & ~core_rst``
and the address-5 select behind the threshold's bit 0 input, the address-0
select behind bit 1's ID term, and ``~core_rst`` as the inverted reset net
with a load nearest the flag. The flag joins scan chain 5 just ahead of
``release_above``, at place 1,011 of 2,440, with that flop's scan enable.
The register comparison of the two synthesized netlists (three rounds)
lists exactly the three register inputs that the stage rewires:
``u_regs.taken``, ``read_data[8]`` and ``read_data[0]``.

2 Fault found on the way
========================

The first layout failed the proof of the routed netlist against the
synthesized one::

    Found difference for PO: u_regs.read_data[0]$_DFFE_PP_:data (index 0)
    diagnosis: suspect: spare_regs_14 (NOR2x1_ASAP7_75t_L) net id_read, may have
    to be fed by eco_net_54 in place of eco_net_41

The select taken for the ID bit from bit 0's read cone was that of CAL_LO
(address 0x002), not of ID. Bit 1 reads 1 from ID in both revisions, so its
cone holds the address-0 select, and the stage now takes it there
(9a5b1da). The proof then passed.

3 Results
=========

The stage's own reports give the figures below, against revision B's.

+-----------------------------------+--------------+--------------+
| Figure                            | Revision B   | Revision C   |
+===================================+==============+==============+
| Cells added, removed, moved,      |              | 0, 0, 0, 0,  |
| resized, turned; fill changed     |              | 0; 0         |
+-----------------------------------+--------------+--------------+
| Spares used                       | 23           | 11 more      |
+-----------------------------------+--------------+--------------+
| Nets rerouted                     | 391          | 24 (26 with  |
|                                   |              | two moved by |
|                                   |              | the router)  |
+-----------------------------------+--------------+--------------+
| Router violations, antenna nets   | 0, 0         | 0, 0         |
+-----------------------------------+--------------+--------------+
| Setup at SS, worst                | +12.4 ps     | +12.5 ps     |
+-----------------------------------+--------------+--------------+
| Hold at FF, worst                 | +5.7 ps      | +5.7 ps      |
+-----------------------------------+--------------+--------------+
| Setup into the flag and bits 8, 0 |              | +104.1,      |
|                                   |              | +146.8,      |
|                                   |              | +148.2 ps    |
+-----------------------------------+--------------+--------------+
| Hold into the flag and bits 8, 0  |              | +40.4,       |
|                                   |              | +39.8,       |
|                                   |              | +42.8 ps     |
+-----------------------------------+--------------+--------------+

The worst flag path is the clear, from the bus-side hold registers under
the 709 ps maximum delay of the crossing, with 71.7 ps in the buffer that
drives the 168 um wire. ``signoff run signoff/tsu_revc.toml --only
frozen,equiv -j 4`` passed both checks::

    PASS  frozen       6 of 6 items passed, 218 s
            note: clock_tree: frozen.except allows 2 changes
    PASS  equiv        6 of 6 items passed, 368 s

with ``base_layers`` kept (0 changes) and 17,241 register next states
proved. Its figures were 1 cell added and 1 removed (the spare flop
renamed), 0 resized, 0 moved and 26 nets rerouted.

``make revc-checks`` passed: the ECO check with ``--metal-only``, the
floorplan check, scan shift through all eight chains of the routed netlist
(chain 5 now 2,440 flops and no longer inverting), the four-state reset
check on the patched RTL, clock slew at all 18,985 tree pins in both modes
and three corners (56.1 ps worst, against 70 ps), and both equivalence
steps. ``make revc-views-read`` read the abstract and the three timing
models in a fresh session.

Each own check was seen to fail once on a bad input. The ECO check failed
on a copy of the final DEF with one filler moved by one site, on one with
the flag's clock pin moved to ``clknet_leaf_75_clk``, and on one with the
flag's scan input cut. The scan check failed on chain 5 (512 mismatches)
with the flag's scan enable tied low in a copy of the netlist. The clock
check failed with the flag's clock pin slew set to 71.5 ps in a copy of the
func report. The equivalence step failed on the first layout, as above.

4 Whole sign-off
================

At the stage runs above the whole sign-off of revision C had not been run.
It was run once afterwards, after release 1.0.1's ``make signoff``, on the
integrated sources of commit e5cbbf0 and the same routed database, with
``--record`` because runs/signoff.csv held no row for revision C yet (47
minutes on eight threads). It ended SIGNOFF OPEN with every failing item
listed.

::

    PASS  frozen       6 of 6 items passed (base_layers, pins, pin_order,
                       outline, clock_tree: 0 changes)
    PASS  equiv        6 of 6 items passed
    slack setup/func/SS 0.019421 ns (at least 0), s7_valid to release_above
    slack hold/func/FF 0.005398 ns (at least 0), hwdata[0] to hold_wdata[0]
    clocks port_skew/func/SS/clk 0.017456 ns (at most 0.03545)
    ir drop/VDD 1.231 % (at most 3), drop/VSS 1.5756 % (at most 3)
    PASS  drc 3 of 3, lvs 7 of 7, routing 6 of 6 (0 router violations)
    OPEN  bench 13 of 16, gatesim 18 of 24, coverage, mutants
    N/A   record       15 figures were written to runs/signoff.csv
    SIGNOFF OPEN tsu_revc (not signed off): 26 passed; open: bench,
    coverage, mutants, gatesim; not applicable: antenna, levels, faults,
    record

The frozen check counts one cell added and one removed, the spare flop that
returns under its register's name, and 26 nets rerouted. The open bench and
gate-level items are the context, pairs and stacked runs on the latency
bound, as for revision B, and the taken run passes on the RTL and both
netlists.

5 Not run
=========

No ``make signoff`` of all three revisions from a clean checkout has been
made, so revision C is in no release yet, and its recorded figures have not
been compared by a later run.
