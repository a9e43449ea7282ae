.. ===========================================================================
.. integration.rst : Tabora-TSU integration notes for the chip top
.. ===========================================================================

=================================
Tabora-TSU integration notes
=================================

1 Block
=======

Tabora-TSU is delivered as one hardened block, ``tsu``, with one supply pair
and 1,223 signal pins on a die of 168.588 x 252.72 um. It is built at
SLOTS = 2. Revision A is the base design. Revision B adds the held-entry
count and threshold (Tabora-TSU specification, section 16) as an ECO on
revision A's routed database, so both revisions keep the outline, pins,
macros, power grid and clock tree. Revision C adds one status flag as a
metal-only ECO on revision B's routed database (section 9).

The views are built by make from the repository and none is kept in it.
Revision A's views are listed below.

+-----------------+------------------------------------------------------------+
| View            | File                                                       |
+=================+============================================================+
| Routed database | build/tsu/6_final.odb, with build/tsu/6_final.def          |
+-----------------+------------------------------------------------------------+
| GDS             | build/tsu/6_final.gds                                      |
+-----------------+------------------------------------------------------------+
| Abstract        | build/tsu/views/tsu.lef                                    |
+-----------------+------------------------------------------------------------+
| Timing models   | build/tsu/views/tsu_slow.lib, tsu_typical.lib,             |
|                 | tsu_fast.lib                                               |
+-----------------+------------------------------------------------------------+
| Netlist         | build/tsu/views/tsu.v (taps and fillers left out)          |
+-----------------+------------------------------------------------------------+
| Parasitics      | build/tsu/views/tsu.spef                                   |
+-----------------+------------------------------------------------------------+
| Constraints     | build/tsu/views/tsu_func.sdc, tsu_shift.sdc                |
+-----------------+------------------------------------------------------------+

Each timing model is written in a session that has only its corner
loaded, from the functional constraints with the ``set_driving_cell``
commands removed. Each model therefore holds that corner's clock-to-output,
and the top level adds its drivers. The corners are the kit's SS (0.63 V,
100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C). The constraint files are
the block's modes with the same drivers removed. They read the procedure file
that the sign-off command installs (``/opt/signoff/sdc.tcl``) to find the
register at the mean clock arrival, so a session that reads them needs that
file.

The GDS holds the 35 RAM macros as empty cells, because the kit has no
layout of them. The chip's GDS merge must supply their layout.

Revision B's views are built the same way by ``make eco-views``, from its
own routed database, parasitics and constraints, into build/eco/ (6_final.odb,
6_final.def, 6_final.gds and 6_final.v) and build/eco/views/ (the same file
names as revision A's). Its pins, abstract and arcs equal revision A's.

The figures in sections 2 and 4 to 6 come from the layout built from commit
ea5b4d2 (SLOTS = 2), unless a figure names another run. The frozen RTL of
b5086c1 differs from it by one compare in the launch stage and was routed
again (runs, record 11), so its clock figures can differ by a few
picoseconds. The pin timing of section 3.2 was read on the views of
b5086c1's layout and of its ECO.

2 Pins
======

Signal pins sit at the die edge. The segment buses are spread over the
middle half of the west and east edges, alternating between M4 and M6 at
about 0.24 um. Word 0 is at the south end, and each word's 64 data bits are
followed by its control bit. ``rx_valid`` and ``rx_ready``, and ``tx_valid``
and ``tx_ready``, sit at the north end of their buses. The AHB-Lite slave,
the time bus, both clocks and both resets sit on the west part of the north
edge, and the test pins on the west part of the south edge, on M5 and M7.
The signal pins of the revision A build are listed by edge below, with their
positions along the edge from the south-west corner. The table is written
by ``make pin-map`` from the final DEF.

.. include:: pin_map.rst

The floorplan of the same build is shown below.

.. image:: floorplan.png
   :alt: Floorplan: context RAMs in the west column, hold RAM arrays along
         the north and south edges, segment pins on the west and east edges

3 Port budgets
==============

3.1 Budgets
-----------

Each segment-bus and time-bus port has a register at the pin. The
block is closed against the outside delays below, counted from the mean
clock arrival at its port registers, with the drivers and loads that its
constraints assume.

+-------------+-------+-------+--------------------------------+-------------------+
| Ports       | Edge  | Clock | Outside delay                  | Driver and load   |
+=============+=======+=======+================================+===================+
| rx_*        | west  | clk   | 284 ps in and out              | BUFx2, 10 fF      |
+-------------+-------+-------+--------------------------------+-------------------+
| tx_*        | east  | clk   | 461 ps in and out              | BUFx2, 20 fF      |
+-------------+-------+-------+--------------------------------+-------------------+
| time_count  | north | clk   | 355 ps in                      | BUFx2             |
+-------------+-------+-------+--------------------------------+-------------------+
| AHB-Lite    | north | hclk  | 900 ps in and out              | BUFx2, 10 fF      |
+-------------+-------+-------+--------------------------------+-------------------+
| scan_*      | south | clk,  | 3 ns in and out, in shift mode | BUFx2, 10 fF      |
|             |       | hclk  | only                           |                   |
+-------------+-------+-------+--------------------------------+-------------------+

The minimum outside delay is 0 for all ports. The top level must therefore
place the registers that face the block so that their clock arrives with
the block's port registers (section 4), and keep each outside path within
the delay above at SS and no shorter than 0 ps at any corner. The gearbox's
ready has a latency of 8 cycles, and the handshakes on both segment buses
are given in the Tabora-TSU interface, section 3.

3.2 Timing at the pins
----------------------

``make views-read`` reads the abstract and the three timing models in a
fresh session, places the block in a wrapper and times its pins against
each model. The clock edge at the block's clock pins is 20 ps,
the clock is propagated from the pin, and the loads are those of
section 3.1. The clock-to-output below is the latest and the earliest output
of each interface after the clock edge at the block's pin, for revision A.
Revision B's models give the same figures to within 0.1 ps.

+--------+--------------------+--------------------+--------------------+
| Corner | rx_ready (ps)      | tx_* (ps)          | AHB-Lite (ps)      |
|        | late, early        | late, early        | late, early        |
+========+====================+====================+====================+
| SS     | 481.2, 448.0       | 446.9, 370.0       | 201.1, 164.4       |
+--------+--------------------+--------------------+--------------------+
| TT     | 346.1, 328.4       | 322.0, 275.6       | 141.9, 119.3       |
+--------+--------------------+--------------------+--------------------+
| FF     | 268.8, 257.6       | 250.4, 219.4       | 107.9, 92.7        |
+--------+--------------------+--------------------+--------------------+

An input launched by a clock edge at the block's pin must arrive within the
window below after that edge, whose ends are the hold and setup checks of
the worst input of each interface. Where revision B's window differs, its
value follows in parentheses.

+--------+-------------------------+--------------------+---------------------+-------------------------+
| Corner | rx_* (ps)               | tx_ready (ps)      | time_count (ps)     | AHB-Lite (ps)           |
+========+=========================+====================+=====================+=========================+
| SS     | 211.2 to 666.2 (633.9)  | 192.6 to 824.0     | 195.4 to 784.5      | 19.0 (18.5) to 1,841.8  |
|        |                         |                    | (784.7)             |                         |
+--------+-------------------------+--------------------+---------------------+-------------------------+
| TT     | 159.5 to 688.0 (671.2)  | 149.9 to 805.5     | 149.4 to 778.7      | 18.0 (17.6) to 1,892.8  |
|        |                         |                    | (778.8)             |                         |
+--------+-------------------------+--------------------+---------------------+-------------------------+
| FF     | 132.5 to 701.1 (691.5)  | 126.3 to 790.7     | 124.9 to 771.0      | 18.5 (18.3) to 1,919.1  |
+--------+-------------------------+--------------------+---------------------+-------------------------+

Each model has 2,424 timing groups with 4,846 arcs: 1,128 clock-to-output
groups (an early and a late one for each of the 564 outputs), 645 setup and
643 hold checks, and 8 on the clock pins. The three models agree in pins and
arcs, and the late clock-to-output falls from SS to FF at each interface,
which the session checks. Timing that passes through the RAMs is an
estimate at SS and FF, because the RAM timing view is typical only
(section 7).

3.3 Framer traffic
------------------

The latency bound of 15 cycles (Tabora-TSU interface, section 3.3) needs
the framer side to keep the traffic within the two conditions below, which
section 14.3 of the Tabora-TSU specification derives. The conditions do not
assure the bound, and interface 3.3 lists the cases in which traffic that
meets both still exceeds it. A pair's second burst is the next burst of a
channel whose last burst the unit held, and a burst is held where an IPv6
event message's correctionField or checksum trailer continues into the
channel's next burst.

+----------------+------------------------------------------------------------+
| Condition      | What the framer side provides                              |
+================+============================================================+
| Release cost   | held bursts of at most 15 data words, so that a release    |
|                | costs 3 cycles at most                                     |
+----------------+------------------------------------------------------------+
| Pair spacing   | the control word that opens a pair's second burst is       |
|                | transferred 7 cycles or more after the one that opened the |
|                | previous pair's second burst, idle cycles included (56     |
|                | word positions at the full rate)                           |
+----------------+------------------------------------------------------------+

The bench's edge run sends pairs at the spacing limit, at the full rate and
with idle cycles, and passes in the SLOTS = 2 build with a largest latency
of 15 cycles. With the pairs 6 cycles apart it failed at 18 cycles.

Where the gearbox withholds slots, the unit fills and releases stand one
behind another, and traffic that meets both conditions takes a burst up to
33 cycles, counted as in interface 3.3 (29 in a SLOTS = 1 build, and 32 and
24 where no held burst has more than 14 data words). The chip's latency
budget for the block should allow for this figure.

Where the framer side cannot keep to these conditions, revision B's
HELD_THRESHOLD is the alternative. Written to 0, it makes every release
take one framer cycle for each of its segments; written to 1, only the
releases that see another held burst waiting. This charges the releases'
cycles to the framer as they are spent and keeps the front from filling up,
but it does not keep the bound for the bursts that are already in the unit
when releases stack. In the bench's context and pairs runs the largest
latencies stayed at 19 and 20 cycles at both values (specification,
section 16.1), and the input that reaches 33 cycles still reaches 31 in
the SLOTS = 2 build (runs, record 27). Neither the threshold nor the
conditions above keep the bound for every burst.

4 Clocks
========

The block takes two clocks at its north edge, asynchronous to each other.
The time bus and both segment buses must be synchronous to ``clk``, and the
AHB-Lite slave to ``hclk``. The only crossing between them is inside the
block. Both trees are built from the pin, and the insertion delays at the
port registers of the revision A build are given below.

+-------+--------+--------------------+---------------------+-------------------------+
| Clock | Period | Pin                | Insertion, SS, TT,  | Largest distance from   |
|       |        |                    | FF (ps)             | the mean, SS, TT, FF    |
|       |        |                    |                     | (ps)                    |
+=======+========+====================+=====================+=========================+
| clk   | 709 ps | north, x = 41.964  | 277.4, 203.7, 162.5 | 14.7, 10.6, 8.4         |
|       |        | um, M5             |                     |                         |
+-------+--------+--------------------+---------------------+-------------------------+
| hclk  | 2 ns   | north, x = 3.372   | 62.4, 45.9, 36.2    | 0.9, 0.9, 0.9           |
|       |        | um, M5             |                     |                         |
+-------+--------+--------------------+---------------------+-------------------------+

The ``clk`` figures cover 1,632 port registers and the ``hclk`` figures 77.
The RAM clock pins see 253.6 to 301.5 ps at SS. The block's constraints
limit the slew at the clock pins to 70 ps, and the block was timed with a
BUFx4 driving each clock pin, so the top level must deliver edges of that
order. In shift mode both clocks run at 10 ns.

``time_count`` is taken through two registers before it is used, and its
value in cycle c - 8 is the departure time of a word that leaves the east
register in cycle c (Tabora-TSU interface, section 3.4).

5 Resets and test mode
======================

5.1 Resets
----------

Each domain has a reset pin, asserted asynchronously and released
inside the block through a two-flop synchronizer. The minimum low times
below are those of the Tabora-TSU interface, section 6, which also gives
what each reset clears.

+---------+--------------------------------------------+
| Reset   | Minimum low time                           |
+=========+============================================+
| rst_n   | 10 cycles of clk and 3 cycles of hclk      |
|         | (7.1 ns at the nominal clocks)             |
+---------+--------------------------------------------+
| hresetn | 4 cycles of hclk                           |
+---------+--------------------------------------------+

The minimum lengths count cycles of running clocks, and the three ``hclk``
cycles of ``rst_n`` let the bus side see each core reset.
``rx_ready`` and ``tx_valid`` are low during a core reset, and ``rx_ready``
stays low for two cycles after the synchronizer releases. AHB-Lite accesses
end with ERROR while the core is in reset. The reset pins are timed only as
asynchronous inputs (one core period to the synchronizers, no hold check).

5.2 Test mode
-------------

In functional operation ``scan_en`` and ``test_mode`` are both 0. The rules
below hold in test mode.

* ``test_mode`` changes only while ``rst_n`` and ``hresetn`` are both low,
  because the bypass select of the reset synchronizers is not free of
  glitches.
* With ``test_mode`` high the reset pins reach the registers directly, and
  they change only while ``clk`` and ``hclk`` are stopped, because that path
  is not timed.
* Both reset pins are held high while the chains shift (``scan_en`` and
  ``test_mode`` high), with both clocks at 10 ns.

The block has eight scan chains, from ``scan_in[i]`` to ``scan_out[i]``. The
kit's scan flip-flop has only an inverted output, so the data is inverted
at every stage, and a chain's output is the complement of its input when it
holds an odd number of inversions. The chains of the revision A build are
below, as counted from its final netlist and shifted end to end by
``make scan-check`` (8 of 8 chains passed).

+-------+-------+------------+--------------------+
| Chain | Clock | Flip-flops | Output inverted    |
+=======+=======+============+====================+
| 0     | clk   | 2,437      | yes                |
+-------+-------+------------+--------------------+
| 1     | clk   | 2,438      | no                 |
+-------+-------+------------+--------------------+
| 2     | clk   | 2,438      | no                 |
+-------+-------+------------+--------------------+
| 3     | clk   | 2,437      | yes                |
+-------+-------+------------+--------------------+
| 4     | clk   | 2,438      | no                 |
+-------+-------+------------+--------------------+
| 5     | clk   | 2,438      | no                 |
+-------+-------+------------+--------------------+
| 6     | clk   | 2,438      | no                 |
+-------+-------+------------+--------------------+
| 7     | hclk  | 93         | yes                |
+-------+-------+------------+--------------------+

The 24 flip-flops of the spare cell groups are outside the chains.

6 Power
=======

6.1 Grid and supply pins
------------------------

The block has one supply pair, VDD and VSS. The grid is described in the
Tabora-TSU specification, section 13.2, and its layers are summarized below.

+-------+--------------------------------------------------------------------+
| Layer | Use                                                                |
+=======+====================================================================+
| M1,   | rails on every row, 18 nm                                          |
| M2    |                                                                    |
+-------+--------------------------------------------------------------------+
| M5    | 0.12 um straps at a 4 um pitch over each RAM, onto its M4 supply   |
|       | pins                                                               |
+-------+--------------------------------------------------------------------+
| M8    | 0.32 um horizontal straps every six rows                           |
+-------+--------------------------------------------------------------------+
| M9    | 0.98 um vertical straps at a 3.1 um pitch, four to each 12.4 um    |
|       | lane, joined to the rails by via stacks at every crossing          |
+-------+--------------------------------------------------------------------+

The M9 straps are the block's supply pins: 54 of VDD and 53 of VSS in the
abstract, each running the height of the core. The abstract blocks every
layer up to M9 over the whole die, so the top level reaches the straps from
above, through V9 and the pad layer.

6.2 Feed points and drop
------------------------

The grid is fed at the chip's bump footprints, one bump a net on a 50 um
grid centred on the die, with VSS offset by 25 um in both directions, each a
10 um pad. On this outline that gives 15 VDD and 16 VSS bumps, which
``make power-sources`` turns into 165 and 144 feed points on the M9 straps
under the pads. These are the power sources of the sign-off drop analysis.

The limit on the block's static drop is 3% of VDD on each rail. The whole
sign-off of commit 073045e (runs, record 11) gave 1.23% on VDD and 1.58% on
VSS, with 133.2 mW in the workload run at TT, of which sign-off puts 61.5 mW
in the RAMs. The chip's drop, from the package to the bumps, adds to the
block's, and the chip's budget must allow for both.

6.3 Power by group
------------------

The figures below divide the power of revision C's whole sign-off (runs,
record 16) among the parts of the block. They come from the sign-off's own
power analysis at TT, on the routed layout with its extracted parasitics
and with the activity of the testbench's workload run at the signed-off
period of 709 ps. That analysis gives 133.07 mW, of which 52.50 mW is the
allowance of 1.5 mW for each of the 35 RAMs that the sign-off limits add
whatever the activity. The remaining 80.57 mW is the power that the layout
and the activity determine. Every figure that includes a RAM rests on the
kit's typical-only RAM view and is an estimate.

The kinds of power in each group are given below, in mW.

+-----------------------------------------+----------+-----------+---------+-------+-------+
| Group                                   | Internal | Switching | Leakage | Total | Share |
+=========================================+==========+===========+=========+=======+=======+
| Clock tree buffers (777)                | 2.89     | 7.27      | 0.00    | 10.16 | 7.6%  |
+-----------------------------------------+----------+-----------+---------+-------+-------+
| Clock gates (17 stage, 70 RAM port)     | 0.07     | 0.01      | 0.00    | 0.08  | 0.1%  |
+-----------------------------------------+----------+-----------+---------+-------+-------+
| Flip-flop clock pins (17,185)           | 20.68    |           |         | 20.68 | 15.5% |
+-----------------------------------------+----------+-----------+---------+-------+-------+
| RAM clock pins, estimate                | 4.49     |           |         | 4.49  | 3.4%  |
+-----------------------------------------+----------+-----------+---------+-------+-------+
| RAM other pins and leakage, estimate    | 0.04     | 0.03      | 4.51    | 4.57  | 3.4%  |
+-----------------------------------------+----------+-----------+---------+-------+-------+
| RAM allowance in the sign-off limits    |          |           |         | 52.50 | 39.5% |
+-----------------------------------------+----------+-----------+---------+-------+-------+
| Flip-flop data (all but the clock pin)  | 7.62     | 3.82      | 0.06    | 11.49 | 8.6%  |
+-----------------------------------------+----------+-----------+---------+-------+-------+
| Combinational logic                     | 7.48     | 8.67      | 0.06    | 16.21 | 12.2% |
+-----------------------------------------+----------+-----------+---------+-------+-------+
| Hold buffers (15,478)                   | 1.13     | 0.78      | 0.00    | 1.91  | 1.4%  |
+-----------------------------------------+----------+-----------+---------+-------+-------+
| Other repair and port buffers (7,502)   | 1.30     | 9.67      | 0.02    | 10.98 | 8.3%  |
+-----------------------------------------+----------+-----------+---------+-------+-------+
| Spare, tie, tap and fill cells          | 0.00     | 0.00      | 0.00    | 0.00  | 0.0%  |
+-----------------------------------------+----------+-----------+---------+-------+-------+
| Total                                   | 45.68    | 30.24     | 4.65    | 133.07| 100%  |
+-----------------------------------------+----------+-----------+---------+-------+-------+

The clock network is therefore 35.41 mW, 44% of the power that the
activity determines. A buffer's switching power is that of the net it
drives, so the tree's switching includes the clock wires and the input
capacitance of every clock pin. The TT parasitics give 5.53 pF of wire on
the 866 clock nets, 3.74 pF of it on the 594 nets that end at clock pins.
A flip-flop's internal power includes
that of its clock pin. The clock pin's share was found by running the same
analysis again in OpenROAD, on the same database, parasitics, libraries
and activity, which reproduces the sign-off's figure of every instance, and
then removing the transitions from every flip-flop pin but the clock pin
while keeping each pin's duty. The internal power that remains is the clock
pin's, because the clock pin's power in the kit's tables depends on the
states of D, SE, SI and QN but not on their transitions. RAM ports were
split the same way, one port pin group at a time.

The RAMs are divided by unit and by access below, in mW. Read power is
that of the read clock pin, the read enable and address pins and the read
data outputs, write power that of the write clock pin and the write pins,
and idle power is the leakage. The typical view charges 1.345 pJ at each
edge of a port's clock pin, and each port is clocked only in the cycles in
which it reads or writes, so a port's power follows its access count. Of
the other pins only the two enables are charged, 0.013 pJ a transition.
The view lists the same energy for the address, data and mask pins, which
the analysis does not charge. Counted at the workload's activity they would
add 13.17 mW, 12.16 mW of it at the write data pins of the hold buffer's
RAMs, which follow the launch stage's S7 register in every cycle.

+----------------------+--------+------+-------+------+-----------+-------+
| RAMs                 | Macros | Read | Write | Idle | Allowance | Total |
+======================+========+======+=======+======+===========+=======+
| Context store        | 3      | 2.19 | 2.19  | 0.39 | 4.50      | 9.27  |
+----------------------+--------+------+-------+------+-----------+-------+
| Hold buffer, bank 0  | 8      | 0.10 | 0.04  | 1.03 | 12.00     | 13.18 |
+----------------------+--------+------+-------+------+-----------+-------+
| Hold buffer, bank 1  | 8      | 0.03 | 0.01  | 1.03 | 12.00     | 13.06 |
+----------------------+--------+------+-------+------+-----------+-------+
| Hold buffer, bank 2  | 8      | 0.00 | 0.00  | 1.03 | 12.00     | 13.03 |
+----------------------+--------+------+-------+------+-----------+-------+
| Hold buffer, bank 3  | 8      | 0.00 | 0.00  | 1.03 | 12.00     | 13.03 |
+----------------------+--------+------+-------+------+-----------+-------+
| Total                | 35     | 2.32 | 2.24  | 4.51 | 52.50     | 61.57 |
+----------------------+--------+------+-------+------+-----------+-------+

The flip-flops and logic of each unit are given below, in mW. A flip-flop
belongs to the unit that its name gives. The CRC24 rows hold the registers
of the CRC24 terms, sums and checks, at S2 to S4 in the input stage and at
S12 and S13 in the output stage. The east data register counts with them,
because its input is the CRC24 merge. The tree column shares each tree buffer and gate evenly among the
clock pins below it. Most logic cells carry only a number from synthesis,
so each logic cell is given to the units of the register, RAM or port
inputs that its output reaches, in equal parts for the loads of each net.
The time bus row also holds the scan paths' logic.

+--------------------------+------------+--------+-------+-------+-------+-------+
| Unit                     | Flip-flops | Behind | Clock | Tree  | Data  | Logic |
|                          |            | a gate | pins  |       |       |       |
+==========================+============+========+=======+=======+=======+=======+
| Input stage              | 3,904      | 3,593  | 3.88  | 2.03  | 3.09  | 0.99  |
+--------------------------+------------+--------+-------+-------+-------+-------+
| CRC24 check              | 657        | 657    | 0.70  | 0.35  | 0.79  | 3.02  |
+--------------------------+------------+--------+-------+-------+-------+-------+
| Context store            | 182        | 180    | 0.06  | 0.05  | 0.02  | 0.07  |
+--------------------------+------------+--------+-------+-------+-------+-------+
| Parser                   | 6,285      | 5,582  | 5.78  | 3.22  | 2.20  | 2.68  |
+--------------------------+------------+--------+-------+-------+-------+-------+
| Launch stage             | 1,978      | 0      | 3.32  | 1.39  | 1.14  | 0.85  |
+--------------------------+------------+--------+-------+-------+-------+-------+
| Hold buffer pool         | 148        | 0      | 0.26  | 0.10  | 0.00  | 1.11  |
+--------------------------+------------+--------+-------+-------+-------+-------+
| Editor                   | 1,468      | 0      | 2.48  | 1.01  | 1.58  | 2.13  |
+--------------------------+------------+--------+-------+-------+-------+-------+
| CRC24 regeneration       | 800        | 0      | 1.32  | 0.53  | 1.06  | 4.23  |
+--------------------------+------------+--------+-------+-------+-------+-------+
| Output stage             | 1,102      | 0      | 1.81  | 0.73  | 1.52  | 0.95  |
+--------------------------+------------+--------+-------+-------+-------+-------+
| Register block           | 515        | 0      | 0.81  | 0.31  | 0.01  | 0.01  |
+--------------------------+------------+--------+-------+-------+-------+-------+
| Time bus, resets, spares | 146        | 0      | 0.25  | 0.09  | 0.07  | 0.01  |
+--------------------------+------------+--------+-------+-------+-------+-------+
| RAM clock branches       |            |        |       | 0.43  |       |       |
+--------------------------+------------+--------+-------+-------+-------+-------+
| Output ports             |            |        |       |       |       | 0.16  |
+--------------------------+------------+--------+-------+-------+-------+-------+
| Total                    | 17,185     | 10,012 | 20.68 | 10.24 | 11.49 | 16.21 |
+--------------------------+------------+--------+-------+-------+-------+-------+

Only the front (S0 to S6) and the context bypass have stage clock gates.
The launch stage, the editor, the output stage and the register block are
clocked in every cycle. Of the flip-flops on ungated clocks, 1,940 load
through an enable multiplexer, 1,104 of them in the launch stage. In the
workload run the back end carries a segment in 65.6% of cycles.

The repair buffers are named by the flow's resizer, and the table below
gives where their loads lie, in mW. The hold buffers sit almost wholly on
register and scan inputs, and none lies before the hold buffer's RAMs. The
write data of the hold buffer follows the launch stage's S7 register in
every cycle and reaches all 32 RAMs through setup repair buffers, although
the banks write in fewer than 0.2% of cycles.

+------------------------------------------------+-------+-------+
| Buffers                                        | Cells | Total |
+================================================+=======+=======+
| Hold buffers, before register data inputs      |       | 1.08  |
+------------------------------------------------+-------+-------+
| Hold buffers, before scan inputs               |       | 0.81  |
+------------------------------------------------+-------+-------+
| Hold buffers, before context RAM inputs        |       | 0.02  |
+------------------------------------------------+-------+-------+
| Hold buffers, all                              | 15,478| 1.91  |
+------------------------------------------------+-------+-------+
| Setup repair buffers, before hold RAM inputs   |       | 4.62  |
+------------------------------------------------+-------+-------+
| Setup repair buffers, before register inputs   |       | 3.87  |
+------------------------------------------------+-------+-------+
| Setup repair buffers, other loads              |       | 0.09  |
+------------------------------------------------+-------+-------+
| Setup repair buffers, all                      | 6,248 | 8.57  |
+------------------------------------------------+-------+-------+
| Port buffers, outputs                          | 564   | 1.78  |
+------------------------------------------------+-------+-------+
| Port buffers, inputs                           | 644   | 0.57  |
+------------------------------------------------+-------+-------+
| Slew repair buffers                            | 46    | 0.06  |
+------------------------------------------------+-------+-------+

These figures leave out glitch power, because the workload's activity comes
from a simulation without cell delays. The SLVT cells are 3,746 of the
96,464 standard cells (3.9%) and take 2.45 mW, 0.04 mW of it leakage. The
cells other than the RAMs leak 0.14 mW in all.

``scripts/power_split.tcl`` makes the split run into build/power/, and
``scripts/power_breakdown.py`` prints these tables from the sign-off run's
power table, netlist and activity and that split run. It fails when the
groups do not add up to the run's power within 0.1%, or when an instance
falls into no group.

Revision D's first layout (runs, record 19) draws 121.78 mW in its own
sign-off run on the same workload traffic, 69.28 mW of it from the layout
and the activity. The split run was made the same way on that run's
database, in OpenROAD, since the sign-off's database has a schema that
the layout tool cannot read. The table below gives its groups beside
revision C's totals, in mW. Column D2 is the layout that met the goal,
with the parser's gates of ``eco/0006`` (118.74 mW, runs, record 20),
split the same way.

+-----------------------------------------+----------+-----------+---------+-------+-------+-------+
| Group                                   | Internal | Switching | Leakage | D     | C     | D2    |
+=========================================+==========+===========+=========+=======+=======+=======+
| Clock tree buffers (1,045; C 777)       | 2.79     | 6.58      | 0.00    | 9.37  | 10.16 | 8.37  |
+-----------------------------------------+----------+-----------+---------+-------+-------+-------+
| Clock gates (32 stage, 70 RAM port)     | 0.08     | 0.02      | 0.00    | 0.11  | 0.08  | 0.12  |
+-----------------------------------------+----------+-----------+---------+-------+-------+-------+
| Flip-flop clock pins (17,195)           | 16.76    |           |         | 16.76 | 20.68 | 14.25 |
+-----------------------------------------+----------+-----------+---------+-------+-------+-------+
| RAM clock pins, estimate                | 4.49     |           |         | 4.49  | 4.49  | 4.49  |
+-----------------------------------------+----------+-----------+---------+-------+-------+-------+
| RAM other pins and leakage, estimate    | 0.04     | 0.03      | 4.51    | 4.58  | 4.57  | 4.57  |
+-----------------------------------------+----------+-----------+---------+-------+-------+-------+
| Flip-flop data (all but the clock pin)  | 7.38     | 3.52      | 0.08    | 10.98 | 11.49 | 11.27 |
+-----------------------------------------+----------+-----------+---------+-------+-------+-------+
| Combinational logic                     | 6.80     | 8.05      | 0.09    | 14.94 | 16.21 | 15.02 |
+-----------------------------------------+----------+-----------+---------+-------+-------+-------+
| Hold buffers (17,387; C 15,478)         | 1.32     | 0.91      | 0.01    | 2.23  | 1.91  | 2.20  |
+-----------------------------------------+----------+-----------+---------+-------+-------+-------+
| Other repair and port buffers (7,334)   | 0.87     | 4.89      | 0.05    | 5.82  | 10.98 | 5.95  |
+-----------------------------------------+----------+-----------+---------+-------+-------+-------+
| Total without the RAM allowance         | 40.54    | 24.01     | 4.74    | 69.28 | 80.57 | 66.24 |
+-----------------------------------------+----------+-----------+---------+-------+-------+-------+

The kinds are those of the first layout. Layout D2 has 1,085 tree buffers,
56 stage and 70 RAM port gates and 18,046 hold buffers.

Revision D's flip-flops and logic by unit follow, in mW, with the columns
of revision C's table above.

+--------------------------+------------+--------+-------+-------+-------+-------+
| Unit                     | Flip-flops | Behind | Clock | Tree  | Data  | Logic |
|                          |            | a gate | pins  |       |       |       |
+==========================+============+========+=======+=======+=======+=======+
| Input stage              | 3,904      | 3,721  | 3.73  | 2.05  | 3.07  | 1.07  |
+--------------------------+------------+--------+-------+-------+-------+-------+
| CRC24 check              | 657        | 657    | 0.70  | 0.34  | 0.77  | 2.98  |
+--------------------------+------------+--------+-------+-------+-------+-------+
| Context store            | 182        | 180    | 0.06  | 0.05  | 0.02  | 0.07  |
+--------------------------+------------+--------+-------+-------+-------+-------+
| Parser                   | 6,285      | 5,582  | 5.79  | 3.23  | 2.20  | 2.77  |
+--------------------------+------------+--------+-------+-------+-------+-------+
| Launch stage             | 1,978      | 1,962  | 1.87  | 1.13  | 1.21  | 0.88  |
+--------------------------+------------+--------+-------+-------+-------+-------+
| Hold buffer pool         | 148        | 136    | 0.02  | 0.03  | 0.00  | 0.27  |
+--------------------------+------------+--------+-------+-------+-------+-------+
| Editor                   | 1,468      | 1,466  | 1.38  | 0.74  | 1.48  | 1.95  |
+--------------------------+------------+--------+-------+-------+-------+-------+
| CRC24 regeneration       | 800        | 264    | 1.18  | 0.55  | 0.78  | 3.88  |
+--------------------------+------------+--------+-------+-------+-------+-------+
| Output stage             | 1,102      | 1,090  | 1.19  | 0.58  | 1.37  | 0.90  |
+--------------------------+------------+--------+-------+-------+-------+-------+
| Register block           | 515        | 137    | 0.57  | 0.26  | 0.01  | 0.01  |
+--------------------------+------------+--------+-------+-------+-------+-------+
| Time bus, resets, spares | 156        | 0      | 0.27  | 0.11  | 0.06  | 0.01  |
+--------------------------+------------+--------+-------+-------+-------+-------+
| RAM clock branches       |            |        |       | 0.41  |       |       |
+--------------------------+------------+--------+-------+-------+-------+-------+
| Output ports             |            |        |       |       |       | 0.16  |
+--------------------------+------------+--------+-------+-------+-------+-------+
| Total                    | 17,195     | 15,195 | 16.76 | 9.48  | 10.98 | 14.94 |
+--------------------------+------------+--------+-------+-------+-------+-------+

The parser is the largest unit left, with 9.02 mW at its clock pins and in
the tree above them. Its stage gates open in 55% of cycles, while the
workload's record queue entries, queue head and S2 decision load a value
that is read in 9% to 13% of cycles, and its findings registers keep their
value in most cycles that the S3 gate opens. Of the 17,387 hold buffers,
10,022 sit on scan inputs between flip-flops under different clock gates
(``scripts/hold_sources.tcl``), where they switch with the functional data
for the skew between the two branches. The first cause was taken up by
``eco/0006`` in layout D2, where the parser's clock pins take 3.20 mW and
its tree 2.14 mW, with its clock pins' edges at 31% of the root clock's
against 55%. Chains that follow the clock gates were tried for the second
and not kept (runs, record 20).

7 RAM abstract
==============

The layout uses a copy of the kit's ``fakeregfile_128x64`` abstract, made
at build time. The kit's view starts the M4 supply stripes at x = 0.048 um,
0.024 um from the M4 signal pins on the west edge, which no wire on a pin
can keep clear of. In the copy each of those 88 stripes (44 of VDD, 44 of
VSS) starts at x = 0.100 um instead, the west edge of the abstract's M4
obstruction, 0.076 um clear of the pins. Pins, obstructions, size and all
other shapes are unchanged. The RAM's supplier must confirm that the
shortened supply metal matches the macro's layout.

The kit's timing view of the RAM is typical only. The block's constraints
derate it by 10% either way at each corner, so timing that rests on the
RAMs is an estimate at SS and FF.

8 Rebuilding the views
======================

The make targets below rebuild the views of the revisions from the
repository.

+----------------------------+--------------------------------------------------+
| Command                    | Result                                           |
+============================+==================================================+
| ``make final``             | routed database, DEF, netlist and GDS            |
+----------------------------+--------------------------------------------------+
| ``make views``             | abstract, the three timing models, netlist,      |
|                            | parasitics and constraints by mode               |
+----------------------------+--------------------------------------------------+
| ``make views-read``        | the views read in a fresh session, with the      |
|                            | figures of section 3.2                           |
+----------------------------+--------------------------------------------------+
| ``make power-sources``     | the feed points of section 6.2                   |
+----------------------------+--------------------------------------------------+
| ``make pin-map``           | the pin table of section 2                       |
+----------------------------+--------------------------------------------------+
| ``make eco``               | revision B's routed database, DEF, netlist, SPEF |
|                            | and GDS in build/eco/                            |
+----------------------------+--------------------------------------------------+
| ``make eco-views``         | revision B's views in build/eco/views/           |
+----------------------------+--------------------------------------------------+
| ``make eco-views-read``    | revision B's views read in a fresh session       |
+----------------------------+--------------------------------------------------+
| ``make revc``              | revision C's routed database, DEF, netlist, SPEF |
|                            | and GDS in build/revc/                           |
+----------------------------+--------------------------------------------------+
| ``make revc-views``        | revision C's views in build/revc/views/          |
+----------------------------+--------------------------------------------------+
| ``make revc-views-read``   | revision C's views read in a fresh session       |
+----------------------------+--------------------------------------------------+
| ``make revd``,             | revision D's database, GDS and views in          |
| ``make revd-views``        | build/revd/ and build/revd/views/                |
+----------------------------+--------------------------------------------------+
| ``make reve``,             | revision E's database, GDS and views in          |
| ``make reve-views``        | build/reve/ and build/reve/views/                |
+----------------------------+--------------------------------------------------+
| ``make reve-views-read``   | revision E's views read in a fresh session at    |
|                            | its period of 666 ps                             |
+----------------------------+--------------------------------------------------+
| ``make floorplan-picture`` | the floorplan picture of section 2               |
+----------------------------+--------------------------------------------------+
| ``make signoff``           | the five revisions rebuilt, the project's        |
|                            | checks of each and the sign-off run of each      |
+----------------------------+--------------------------------------------------+

9 Revision C
============

Revision C adds the sticky status flag TAKEN (Tabora-TSU specification,
section 17). It is wired from spare cells that revision B's layout already
holds, and only the routing changes, so no cell is added, removed, moved or
resized. The outline, pins, pin order, macros, power grid and clock tree are
those of revision B.

Nothing changes at the pins. Revision C's abstract and the constraint files
of both modes are identical to revision B's, and its timing models have the
same 1,223 pins and 4,846 arcs. Read in a fresh session, its pin timing
equals revision B's to within 0.1 ps at every corner (views of the layout of
runs, record 16, read on commit 916a838).

Software sees the two changes to the register map below (Tabora-TSU
interface, section 9).

+--------+-----------------------+--------------------+-------------------------+
| Offset | Register and bits     | Revision B         | Revision C              |
+========+=======================+====================+=========================+
| 0x000  | ID                    | 0x54535542         | 0x54535543              |
+--------+-----------------------+--------------------+-------------------------+
| 0x014  | HELD_THRESHOLD, bit 8 | reserved, reads 0  | TAKEN, write 1 to clear |
+--------+-----------------------+--------------------+-------------------------+

Software written for revision B that writes HELD_THRESHOLD with bit 8 set
clears the flag, and software that reads the word back must mask bit 8
before comparing it with the threshold.

Revision C's views are built by ``make revc-views`` from its own routed
database, parasitics and constraints, into build/revc/ (6_final.odb,
6_final.def, 6_final.gds and 6_final.v) and build/revc/views/ (the same file
names as revision A's), and ``make revc-views-read`` reads them in a fresh
session (section 8).

10 Revision D
=============

Revision D has revision C's function with clock gates on the launch stage,
editor, output stage, hold pool and register block, and with the hold
buffer's write data held still outside held parts (Tabora-TSU
specification, section 18). It is laid out afresh by revision A's flow, with
revision C's outline, pins, pin order, macro places and power grid, so it
takes revision C's place at the top level unchanged.

Nothing changes at the pins. The abstract has the same 1,223 signal pins,
and the timing models have the same 4,846 arcs at each corner (views of the
layout of runs, record 26, read in a fresh session by ``make
revd-views-read``). The values of the arcs are those of a new layout, so the
top level must time the block again with revision D's models. Its
clock-to-output at the east edge is 443.5 ps late at the slow corner and
217.7 ps early at the fast corner, and the top level's tree must allow for
revision D's own clock latency. A comparison of these figures with revision
C's, pin by pin, was not made.

Software sees one change, the ID (0x54535544, Tabora-TSU interface, section
10). ``tx_data`` while ``tx_valid`` is low now holds the last part of the
output stages, and no gearbox may read it then.

Revision D draws 118.7 mW in the workload run at TT (runs, record 26),
14.4 mW less than revision C, and meets its goal of 119.8 mW. The chip's power budget and the drop analysis at
the top level can take revision D's figure, which rests on the typical RAM
view and is an estimate.

Revision D's views are built by ``make revd-views`` into build/revd/ and
build/revd/views/ with the same file names as revision A's.

11 Revision E
=============

Revision E is revision D's RTL timed with a core clock of 666 ps (1.5 GHz),
laid out afresh with revision D's outline, pins, pin order, macro places and
power grid (Tabora-TSU specification, section 19). It takes revision D's
place at the top level, and the changes for the chip are in timing alone.

What changes is listed below.

+------------------------------+------------------------------------------------+
| Item                         | Revision E                                     |
+==============================+================================================+
| ``clk``                      | 666 ps, with the same uncertainty (21 ps       |
|                              | setup, 8 ps hold)                              |
+------------------------------+------------------------------------------------+
| Port budgets from the mean   | west 267 ps, north 334 ps, east 433 ps; AHB    |
| clock arrival                | 900 ps of ``hclk`` as before                   |
+------------------------------+------------------------------------------------+
| Crossings and reset inputs   | bounded to 666 ps                              |
+------------------------------+------------------------------------------------+
| Clock insertion at the port  | 239.8 ps at SS, 184.0 ps at TT and 154.2 ps at |
| registers                    | FF, against 277.4, 203.7 and 162.5 ps for      |
|                              | revision A; largest distance from the mean     |
|                              | 6.8 ps at SS                                   |
+------------------------------+------------------------------------------------+
| Timing models                | new values on the same arcs; the east edge's   |
|                              | clock-to-output is 391.1 ps late at SS and     |
|                              | 201.9 ps early at FF                           |
+------------------------------+------------------------------------------------+

The abstract has the same 1,223 signal pins, and each timing model the same
4,846 arcs, as revision D's (views of the layout of runs, record 26, read in
a fresh session at 666 ps by ``make reve-views-read``). The top level must
time the block again with revision E's models and its own clock at 666 ps,
and its tree must allow for revision E's shorter insertion delay. Pins, pin
order, outline, stream formats, registers, the ID and the latency in cycles
are revision D's (Tabora-TSU interface, section 11). Power at 1.5 GHz is
given with the sign-off figures in the README. Revision E's views are built
by ``make reve-views`` into build/reve/ and build/reve/views/ with the same
file names as revision A's.
