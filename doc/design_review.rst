.. ===========================================================================
.. design_review.rst : review findings against the Tabora-TSU plan
.. ===========================================================================

=========================
Tabora-TSU design review
=========================

1 Findings
==========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it. A second
review of the plan's hold and release scheme followed. Each finding below
gives the failing case, its severity, the fix or the reason for none, and the
test or run that covers it. Bench runs are named as in the testbench table of
the specification.

+-----+----------+---------------------------------------------+---------------------------------------------+---------------------------------+
| Id  | Severity | Failing case                                | Fix                                         | Covered by                      |
+=====+==========+=============================================+=============================================+=================================+
| R1  | serious  | Channels 3 and 7 alternate 64-byte bursts;  | Three-way forwarding at S3 and S4           | context model; bench run        |
|     |          | a burst start reads the context before the  | (specification 6.2).                        | ``test=context``                |
|     |          | channel's last write lands and is parsed    |                                             |                                 |
|     |          | from stale state.                           |                                             |                                 |
+-----+----------+---------------------------------------------+---------------------------------------------+---------------------------------+
| R2  | serious  | A framer gap inside a burst lets its first  | Elastic front; a first part waits at S7     | bench runs ``test=edge``,       |
|     |          | segment pass the divert point before the    | for its burst's record, decided from what   | ``test=hold``                   |
|     |          | hold decision, or splits a correctionField  | has reached S3 (specification 4.5).         |                                 |
|     |          | across segments without the carry.          |                                             |                                 |
+-----+----------+---------------------------------------------+---------------------------------------------+---------------------------------+
| R3  | serious  | A release read the hold buffer before the   | A release runs only ahead of the channel's  | hold model; bench run           |
|     |          | held burst was written.                     | next burst, after every part of the held    | ``test=hold``                   |
|     |          |                                             | burst has been written (specification 8.3). |                                 |
+-----+----------+---------------------------------------------+---------------------------------------------+---------------------------------+
| R4  | serious  | A Sync with its correctionField one segment | Residence runs from the first data word's   | bench runs ``test=forms``,      |
|     |          | after the first data word took the edited   | arrival to its launch (interface 3.4).      | ``test=edge``                   |
|     |          | segment's exit time.                        |                                             |                                 |
+-----+----------+---------------------------------------------+---------------------------------------------+---------------------------------+
| R5  | serious  | A held burst needed idle slots that         | One entry a channel; the channel's next     | bench run ``test=workload``     |
|     |          | back-to-back traffic never gives, so ready  | burst waits at S7 while the release takes   | (latency and ready figures)     |
|     |          | fell and unheld latency reached 19 cycles.  | its slots. Cost bounded at 2 to 5 cycles a  |                                 |
|     |          |                                             | held burst (specification 11).              |                                 |
+-----+----------+---------------------------------------------+---------------------------------------------+---------------------------------+
| R6  | serious  | A stalled front kept pre-reset segments, or | Gates open in reset, rx_ready from its own  | bench run ``test=resets``;      |
|     |          | stayed unknown at power-up; stale context   | flop, open flags cleared by a core reset    | four-state reset check          |
|     |          | after a core-only reset.                    | (specification 2.2, 6.3).                   |                                 |
+-----+----------+---------------------------------------------+---------------------------------------------+---------------------------------+
| R7  | serious  | A CRC24 error found at S4 was lost, and the | The check result travels with the burst and | bench run ``test=hold``         |
|     |          | regenerated CRC24 was valid.                | into the hold buffer's record; the output   |                                 |
|     |          |                                             | CRC24 is complemented.                      |                                 |
+-----+----------+---------------------------------------------+---------------------------------------------+---------------------------------+
| R8  | serious  | An hclk reset inside the core's sampling    | Core-domain registers, four-phase crossing, | bench run ``test=resets``       |
|     |          | window wrote 0 to address 0; a core reset   | hold registers without reset, ERROR during  |                                 |
|     |          | replayed an answered access.                | core reset, no replay (specification 10).   |                                 |
+-----+----------+---------------------------------------------+---------------------------------------------+---------------------------------+
| R9  | serious  | The west strip left 11 um for two CRC24     | Width budget and core size derived from the | floorplan and placement runs    |
|     |          | trees and the port flops.                   | synthesized area (specification 13).        | (runs table)                    |
+-----+----------+---------------------------------------------+---------------------------------------------+---------------------------------+
| R10 | moderate | Core sized from synthesis area alone gave   | Core sized from expected final area, hold   | placement run, utilization      |
|     |          | 66 to 74% final utilization.                | buffers in the macro input budget.          | check                           |
+-----+----------+---------------------------------------------+---------------------------------------------+---------------------------------+
| R11 | moderate | Scaled grid figures gave 4 to 8% drop.      | Strap width and pitch derived from the      | sign-off IR check, 1.25% and    |
|     |          |                                             | current per rail, bump feed points.         | 1.32% (runs, record 06)         |
+-----+----------+---------------------------------------------+---------------------------------------------+---------------------------------+
| R12 | moderate | Two held bursts in one segment wrote one    | With one burst a part, two held bursts      | hold model; bench run           |
|     |          | lane through one write path.                | never write in one cycle, and each macro    | ``test=hold``                   |
|     |          |                                             | has its own enable (specification 7).       |                                 |
+-----+----------+---------------------------------------------+---------------------------------------------+---------------------------------+
| R13 | moderate | With SLOTS = 1 a single front advance could | Per-stage valid bits; the split at S1 holds | bench run ``test=pairs``        |
|     |          | not hold S0 and S1 while a segment split.   | S0 (specification 4.2).                     |                                 |
+-----+----------+---------------------------------------------+---------------------------------------------+---------------------------------+
| R14 | moderate | The limits' port pattern h* matched hclk    | The limits list the AHB-Lite signals.       | sign-off sdc check              |
|     |          | and hresetn.                                |                                             |                                 |
+-----+----------+---------------------------------------------+---------------------------------------------+---------------------------------+
| R15 | kept     | A cell ceiling of 156,000 lets synthesis    | Kept as a ceiling; the measured count is    | first synthesis (runs table)    |
|     |          | reach 234,000 before the size check fails.  | reported.                                   |                                 |
+-----+----------+---------------------------------------------+---------------------------------------------+---------------------------------+
| R16 | serious  | With queues, a busy channel's releases got  | No queues: a release takes the slots of the | hold model (deadlock);          |
|     |          | only slots empty at S2; the pool filled and | channel's waiting next burst, so it never   | bench run ``test=workload``     |
|     |          | the block hung.                             | waits for an idle slot.                     |                                 |
+-----+----------+---------------------------------------------+---------------------------------------------+---------------------------------+
| R17 | serious  | A later packet's burst end overwrote the    | The next burst carries the held burst's     | bench run ``test=hold``         |
|     |          | context a held burst needed at release.     | findings in its record; no other burst of   |                                 |
|     |          |                                             | the channel can come between.               |                                 |
+-----+----------+---------------------------------------------+---------------------------------------------+---------------------------------+
| R18 | serious  | The context was written at S4 before the    | Every edit of a packet is made within its   | bench runs ``test=forms``,      |
|     |          | exit time and correction existed.           | first burst, or the held burst and the next | ``test=hold``                   |
|     |          |                                             | one, so nothing is written back behind S7.  |                                 |
+-----+----------+---------------------------------------------+---------------------------------------------+---------------------------------+
| R19 | moderate | Two 64-byte held bursts meeting in one      | Cannot occur with one burst a part, and     | hold model                      |
|     |          | segment needed two addresses in one bank.   | each macro has its own enable.              |                                 |
+-----+----------+---------------------------------------------+---------------------------------------------+---------------------------------+
| R20 | serious  | A release in a mid-burst gap cut a live     | A release runs only ahead of a new burst,   | bench run ``test=hold``         |
|     |          | burst before its CRC24 was checked.         | with no output burst open.                  |                                 |
+-----+----------+---------------------------------------------+---------------------------------------------+---------------------------------+
| R21 | serious  | A framer gap held an unrelated burst's last | Parts of one burst: the finished burst's    | bench runs ``test=edge``,       |
|     |          | segment at S7 for 10 cycles.                | part launches on its own.                   | ``test=workload``               |
+-----+----------+---------------------------------------------+---------------------------------------------+---------------------------------+

A third review covered two later changes, the clock gates on the macro ports
and the reset bypass built from kit cells, by a reviewer who had no part in
them and worked cases through the RTL, the layout's timing and a
co-simulation of the old and new RAM wrappers. Its findings follow.

+-----+----------+---------------------------------------------+---------------------------------------------+---------------------------------+
| Id  | Severity | Failing case                                | Fix                                         | Covered by                      |
+=====+==========+=============================================+=============================================+=================================+
| R22 | moderate | The gated macro ports were clocked 37 to    | LVT gates, 27 to 62 ps late; the remaining  | sign-off slack; flow report     |
|     |          | 108 ps after the port-register mean at SS,  | gate delay is stated in the specification   | ``macro_clock``                 |
|     |          | most of it the RVT gate's delay, which      | (2.1).                                      |                                 |
|     |          | costs hold at every macro input.            |                                             |                                 |
+-----+----------+---------------------------------------------+---------------------------------------------+---------------------------------+
| R23 | minor    | Gates hung on leaf inputs by distance       | At most two gates a leaf input. The slew at | own check ``make clock-check``; |
|     |          | alone: one leaf input fed 12 gates up to 74 | gate clock pins is reported, 82 ps worst at | sign-off ``electrical``         |
|     |          | um away, and its driver reached 140 ps of   | TT, with no limit on it. Later replaced:    |                                 |
|     |          | slew.                                       | the gates are sinks of the tree beside      |                                 |
|     |          |                                             | their macro pins, under a 70 ps clock-path  |                                 |
|     |          |                                             | slew limit (specification 14.2).            |                                 |
+-----+----------+---------------------------------------------+---------------------------------------------+---------------------------------+
| R24 | minor    | The specification said every clock gate     | Reworded. Their enables are low from the    | bench run ``test=resets``;      |
|     |          | opens in reset, which the macro port gates  | first reset edge, so nothing changes.       | reset check                     |
|     |          | do not.                                     |                                             |                                 |
+-----+----------+---------------------------------------------+---------------------------------------------+---------------------------------+
| R25 | minor    | The reset bypass select has no consensus    | test_mode changes only while both resets    | bench run ``test=resets``       |
|     |          | term: a test_mode edge with both inputs     | are low (interface 6); the bench follows    |                                 |
|     |          | high can pulse every synchronous reset.     | the rule.                                   |                                 |
+-----+----------+---------------------------------------------+---------------------------------------------+---------------------------------+
| R26 | minor    | In test mode the path from the reset pins   | The reset pins change in test mode only     | none; a rule for the tester     |
|     |          | is timed in no mode.                        | with the clocks stopped (interface 6).      |                                 |
+-----+----------+---------------------------------------------+---------------------------------------------+---------------------------------+
| R27 | none     | Layout repair merged the two bypass         | Kept: the function is unchanged.            | crossings, rtl and equiv checks |
|     |          | inverters into one cell.                    |                                             |                                 |
+-----+----------+---------------------------------------------+---------------------------------------------+---------------------------------+

The change to two burst slots per segment (SLOTS = 2) and the shorter path
were reviewed before their RTL was written, by a reviewer who had only the
requirements and the specification and worked cases through it cycle by
cycle. Its findings follow.

+-----+----------+---------------------------------------------+---------------------------------------------+---------------------------------+
| Id  | Severity | Failing case                                | Fix                                         | Covered by                      |
+=====+==========+=============================================+=============================================+=================================+
| S1  | serious  | A 32-word IPv6 first burst opens at         | The record may be written from the close    | bench run ``test=forms``        |
|     |          | position 7 and has its trailer in word 31;  | word decoded at S1 while its part is in S2, |                                 |
|     |          | its close word is five parts behind, in S2, | so the window covers five parts (4.5).      |                                 |
|     |          | while the first part waits at S7 for the    | Revision A's RTL avoided the deadlock by    |                                 |
|     |          | record: the front deadlocks.                | deciding at word 32 and held such bursts,   |                                 |
|     |          |                                             | which lost the packet where it ended there. |                                 |
+-----+----------+---------------------------------------------+---------------------------------------------+---------------------------------+
| S2  | serious  | Two pairs back to back, a split hold write  | None in this design: a release takes r      | bench runs ``test=pairs``,      |
|     |          | ahead of a pair, or a held burst of 16      | launch cycles from every part behind it in  | ``test=context`` (fail, listed) |
|     |          | words or more: bursts behind the releases   | the front. The bound holds for single       |                                 |
|     |          | take 16 to 18 cycles against 15.            | short releases (14.3) and stays open in the |                                 |
|     |          |                                             | pending list for stacked ones.              |                                 |
+-----+----------+---------------------------------------------+---------------------------------------------+---------------------------------+
| S3  | moderate | The text put a first burst's record at S3   | One stage, S3, stated once (4.5).           | bench run ``test=throughput``   |
|     |          | and at S4; at S4, 64-byte bursts lose one   |                                             |                                 |
|     |          | cycle in nine.                              |                                             |                                 |
+-----+----------+---------------------------------------------+---------------------------------------------+---------------------------------+
| S4  | moderate | The CRC24 compare stood at S4 in one        | One stage for the compare, and the held     | bench run ``test=hold``         |
|     |          | section and at S3 in another; at S4 a held  | burst's error flag reaches the context      |                                 |
|     |          | burst's error flag misses the context write | write in every forwarding case (5.3, 6.2).  |                                 |
|     |          | and its release leaves with a good CRC24.   |                                             |                                 |
+-----+----------+---------------------------------------------+---------------------------------------------+---------------------------------+
| S5  | moderate | The SLOTS = 1 split rule missed a control   | Reworded: S1 splits before every burst      | bench runs ``test=pairs``,      |
|     |          | word at position 0 that ends one burst and  | control word that ends an earlier burst, at | ``test=context``                |
|     |          | starts the next.                            | any position (4.2).                         |                                 |
+-----+----------+---------------------------------------------+---------------------------------------------+---------------------------------+
| S6  | minor    | Two wrong control words in one segment      | CRC_ERRORS takes a count of 0 to 8 a cycle  | bench run ``test=hold``         |
|     |          | counted once in CRC_ERRORS.                 | (10.1).                                     |                                 |
+-----+----------+---------------------------------------------+---------------------------------------------+---------------------------------+
| S7  | minor    | A held failed burst's lone close word at    | The release shares its first segment only   | bench run ``test=hold``         |
|     |          | position 0 left with the release's first    | with a launched close word (8.3).           |                                 |
|     |          | segment, which then closed a burst that was |                                             |                                 |
|     |          | never opened at the output.                 |                                             |                                 |
+-----+----------+---------------------------------------------+---------------------------------------------+---------------------------------+

The review also listed twelve points that the text left open. The table
below gives the section that now states each one.

+-----+----------------------------------------------------------+----------------------------------------+
| Id  | Open point                                               | Stated in                              |
+=====+==========================================================+========================================+
| A1  | Latency given between registers, not in port cycles      | interface 3.3                          |
+-----+----------------------------------------------------------+----------------------------------------+
| A2  | What meeting no wait means at the ports                  | interface 3.3                          |
+-----+----------------------------------------------------------+----------------------------------------+
| A3  | Whether the record queue's head is popped when it serves | specification 4.4                      |
+-----+----------------------------------------------------------+----------------------------------------+
| A4  | What the case 0 record is one cycle later than           | specification 4.5                      |
+-----+----------------------------------------------------------+----------------------------------------+
| A5  | HOLDS with two held bursts in one part                   | specification 10.1                     |
+-----+----------------------------------------------------------+----------------------------------------+
| A6  | CONTROL.EDIT cleared while a burst is held               | interface 5.1 and 7, specification 5.2 |
+-----+----------------------------------------------------------+----------------------------------------+
| A7  | Span of the first output CRC24 after a core reset        | interface 2.4, specification 9         |
+-----+----------------------------------------------------------+----------------------------------------+
| A8  | Fold registers loaded a cycle after the sum register     | specification 9                        |
+-----+----------------------------------------------------------+----------------------------------------+
| A9  | When the S0 skid register fills at SLOTS = 2             | specification 4.1, 14.3                |
+-----+----------------------------------------------------------+----------------------------------------+
| A10 | What the models cover of the SLOTS = 2 design            | specification 12.1                     |
+-----+----------------------------------------------------------+----------------------------------------+
| A11 | Timing of the S6 select and of S6's advance              | specification 4.6                      |
+-----+----------------------------------------------------------+----------------------------------------+
| A12 | Close-only older slot whose pair record is late          | specification 8.1, 8.3                 |
+-----+----------------------------------------------------------+----------------------------------------+

A further review covered revision B, working from the requirements and the
specification alone. Its findings follow. The revision B threshold run is
the bench run that the specification's section 16.8 describes.

+-----+----------+---------------------------------------------+---------------------------------------------+---------------------------------+
| Id  | Severity | Failing case                                | Fix                                         | Covered by                      |
+=====+==========+=============================================+=============================================+=================================+
| R28 | moderate | At SLOTS = 1 a held 8-word burst ends at    | A release starts from S6 only while S7      | revision B threshold run at     |
|     |          | position 1 of a segment whose control word  | holds no part or only dropped slots, which  | both SLOTS values: twelve such  |
|     |          | opens another channel's pair second burst.  | is what tsu_launch does at SLOTS = 1        | releases, with the threshold at |
|     |          | Started from S6 while S7 wrote the held     | (specification 8.3, 16.3).                  | the count without the held      |
|     |          | burst's last part, that release compared a  |                                             | burst (commit 606fe2b)          |
|     |          | count without the held burst.               |                                             |                                 |
+-----+----------+---------------------------------------------+---------------------------------------------+---------------------------------+
| R29 | minor    | A 32-word release with five grants is on    | The count is stated constant over the       | reference model; revision B     |
|     |          | tx_data in cycles c to c + 4, and its own   | compared cycles c - 6 (interface 8.2).      | bench: each release's count and |
|     |          | decrement falls in cycle c, so the count    |                                             | every HELD read in traffic      |
|     |          | was not constant while the release left.    |                                             | against bounds from the ports   |
+-----+----------+---------------------------------------------+---------------------------------------------+---------------------------------+
| R30 | minor    | The SLOTS = 2 case of a set and a clear in  | Such a slot is written from the cycle after | revision B bench at SLOTS = 2:  |
|     |          | one cycle cannot occur: the waiting slot    | the release's last segment, so no set and   | count bounds and HELD in every  |
|     |          | holds its part's only open word, so only    | clear meet and no two-change count update   | run. The threshold run's        |
|     |          | that slot, held with SOP, meets the         | is needed (specification 5.1, 7, 16.3,      | stretch on one channel found a  |
|     |          | release.                                    | 16.7).                                      | set missed after a release      |
|     |          |                                             |                                             | ends, corrected in the patch    |
|     |          |                                             |                                             | (specification 16.6)            |
+-----+----------+---------------------------------------------+---------------------------------------------+---------------------------------+
| R31 | minor    | Once a release has lowered rx_ready, the    | Only the term is inactive there. The cycle- | revision A bench on the patched |
|     |          | stream runs later than in revision A, so a  | for-cycle match is kept for thresholds of   | RTL: revision A's cycles in     |
|     |          | count at or below the threshold does not    | 128 or more since a core reset              | every run, apart from ID and    |
|     |          | give revision A's cycles.                   | (specification 16.1, interface 8).          | offset 0x014 (commit 606fe2b)   |
+-----+----------+---------------------------------------------+---------------------------------------------+---------------------------------+
| R32 | minor    | The model marked whole released bursts      | The model marks each release segment        | reference model; revision B     |
|     |          | while the unit compares each segment, so a  | (above, below, or either inside a write     | bench, which checks each        |
|     |          | threshold write inside a release was not    | window), and low cycles are checked per     | release segment against its     |
|     |          | modelled, and framer cycles were added up   | segment (specification 16.8).               | mark                            |
|     |          | although revision A's own low cycles can    |                                             |                                 |
|     |          | absorb them.                                |                                             |                                 |
+-----+----------+---------------------------------------------+---------------------------------------------+---------------------------------+
| R33 | moderate | A flag loaded only with a launch enable, or | The flag loads every cycle without an       | revision B threshold run; the   |
|     |          | clocked behind a stage gate, stays set when | enable and sits on an ungated clk leaf, so  | leaf in the ECO flow (not yet   |
|     |          | the pair's second burst is held instead of  | it is high exactly one cycle per segment    | written)                        |
|     |          | launched, and rx_ready then stays low for   | above the threshold (specification 16.4,    |                                 |
|     |          | good.                                       | 16.6).                                      |                                 |
+-----+----------+---------------------------------------------+---------------------------------------------+---------------------------------+
| R34 | moderate | Interface 8.3 said when a release lowers    | Stated. The threshold run gets a stretch    | revision B threshold run:       |
|     |          | rx_ready but not that revision B lowers it  | below capacity without gearbox pauses, in   | stretches with framer gaps and  |
|     |          | in no other cycle, so extra low cycles      | which every low cycle outside reset must be | no gearbox pauses, where every  |
|     |          | would pass.                                 | a release's (interface 8.3, specification   | low cycle outside reset must be |
|     |          |                                             | 16.8).                                      | a release segment's             |
+-----+----------+---------------------------------------------+---------------------------------------------+---------------------------------+
| R35 | minor    | The threshold write row read as the old     | The compared value changes once inside the  | revision B threshold run: 25    |
|     |          | value for one segment at most, and left out | window, and the reset cases follow the rows | writes while releases leave,    |
|     |          | writes cut short by hresetn or rst_n.       | of section 7 (interface 8.4, specification  | each segment taking the old or  |
|     |          |                                             | 16.5).                                      | new value with one change; not  |
|     |          |                                             |                                             | covered for writes cut by a     |
|     |          |                                             |                                             | reset, which no run makes yet   |
+-----+----------+---------------------------------------------+---------------------------------------------+---------------------------------+
| R36 | minor    | The held count had only a lower bound for a | Upper bound added: a held burst is in the   | revision B bench: the count of  |
|     |          | burst's entry, so a late count could not be | count five cycles before tx_data carries a  | each release and HELD reads in  |
|     |          | told from a wrong one.                      | word of any later burst (interface 8.2).    | traffic against both bounds, in |
|     |          |                                             |                                             | every run                       |
+-----+----------+---------------------------------------------+---------------------------------------------+---------------------------------+
| R37 | minor    | Ready drops in cycle c - 4 of each release  | Kept, with that reading of the requirement  | revision B threshold run at     |
|     |          | segment, not in the segment's own cycle,    | stated and derived (specification 16.1,     | both SLOTS values; 291 of its   |
|     |          | and at SLOTS = 2 also for segments that     | 16.4, interface 8.3).                       | release segments share a        |
|     |          | carry the waiting slot.                     |                                             | segment with another burst at   |
|     |          |                                             |                                             | two slots, 155 of them above    |
|     |          |                                             |                                             | the threshold (commit 606fe2b)  |
+-----+----------+---------------------------------------------+---------------------------------------------+---------------------------------+

The findings below were worked through revision C's specification (section
17) and interface (section 9) before its RTL patch was written. The revision
C taken run is the bench run that the specification's section 17.7
describes, made by ``make revc-bench`` on the patched copy.

+-----+----------+---------------------------------------------+---------------------------------------------+---------------------------------+
| Id  | Severity | Failing case                                | Fix                                         | Covered by                      |
+=====+==========+=============================================+=============================================+=================================+
| R38 | serious  | A release above the threshold leaves with a | A set and a clear in one cycle leave the    | revision C taken run: clearing  |
|     |          | gearbox pause after a segment, and a write  | flag set (specification 17.3, interface     | writes that raise the threshold |
|     |          | that clears TAKEN and raises the threshold  | 9.2).                                       | from 0 to 255 while releases    |
|     |          | is performed in the cycle in which the flag |                                             | leave in every other cycle,     |
|     |          | loads that segment's set. With the clear    |                                             | bounded by the segments to the  |
|     |          | winning, the flag reads 0, although the     |                                             | set's cycle and the one before; |
|     |          | segment took a framer cycle, and the later  |                                             | a copy of 0003 whose clear wins |
|     |          | segments, now below the threshold, set      |                                             | fails the run                   |
|     |          | nothing.                                    |                                             |                                 |
+-----+----------+---------------------------------------------+---------------------------------------------+---------------------------------+
| R39 | moderate | A read performed in the cycle in which the  | The read returns the flag's register output | revision C taken run: reads at  |
|     |          | flag loads a set had no stated value, so a  | of its own cycle, the value before the set  | swept delays while the first    |
|     |          | read window that holds the set could not be | (specification 17.3, interface 9.2).        | release above the threshold     |
|     |          | checked.                                    |                                             | after a clear leaves. Not       |
|     |          |                                             |                                             | covered: a read that shows the  |
|     |          |                                             |                                             | set one cycle early passes,     |
|     |          |                                             |                                             | since the ports give a read's   |
|     |          |                                             |                                             | cycle only within its window    |
+-----+----------+---------------------------------------------+---------------------------------------------+---------------------------------+
| R40 | moderate | Revision B took all eight spare flops of    | The flag takes a free spare flop of the     | revision C's metal-only stage   |
|     |          | the register block's group for the          | release arbiter's group, beside the source  | (``make revc``) and its own     |
|     |          | threshold, so a flag placed in that group   | of ``release_take``; the wires to and from  | checks; revision C's sign-off   |
|     |          | needs a new cell, which a metal-only ECO    | the register block have a whole cycle each  | timing                          |
|     |          | cannot add.                                 | (specification 17.6).                       |                                 |
+-----+----------+---------------------------------------------+---------------------------------------------+---------------------------------+
| R41 | moderate | ``release_take`` is high for one cycle a    | The flag loads at every edge and keeps an   | revision C's metal-only stage,  |
|     |          | segment. A flag on a leaf behind a stage    | ungated leaf of ``clk``, as every spare     | which stops where the flag's    |
|     |          | gate, or loaded only with an enable that    | flop has (specification 17.6).              | spare is not on a leaf of       |
|     |          | such a gate follows, misses sets while the  |                                             | ``clk``; revision C's bench on  |
|     |          | stage waits.                                |                                             | its final netlist               |
+-----+----------+---------------------------------------------+---------------------------------------------+---------------------------------+
| R42 | minor    | Software written for revision B may write   | Kept: bit 8 is write 1 to clear, and        | revision C taken run: writes    |
|     |          | HELD_THRESHOLD with bits 31:8 set, which    | software that keeps the flag writes bit 8   | with bits 31:9 set and bit 8    |
|     |          | revision B ignores (the threshold run       | as 0 (specification 17.2, interface 9.1).   | clear keep the flag, writes     |
|     |          | writes 0xFFFFFF05). In revision C such a    |                                             | with bit 8 set clear it;        |
|     |          | write clears TAKEN.                         |                                             | revision C threshold run        |
+-----+----------+---------------------------------------------+---------------------------------------------+---------------------------------+
| R43 | minor    | Software that reads TAKEN and then clears   | Kept: the flag tells that the threshold has | revision C taken run: a clear   |
|     |          | it loses a set that falls between the two   | acted, and HOLDS and HELD remain the counts | after a set reads 0 until the   |
|     |          | accesses.                                   | (specification 17.3, interface 9.2).        | next set                        |
+-----+----------+---------------------------------------------+---------------------------------------------+---------------------------------+

The findings below were worked through revision D's plan (specification
18) before its RTL patch was judged on a layout. The revision D bench runs
are revision C's runs on the copy with all five patches, in the simulator.

+-----+----------+---------------------------------------------+---------------------------------------------+---------------------------------+
| Id  | Severity | Failing case                                | Fix                                         | Covered by                      |
+=====+==========+=============================================+=============================================+=================================+
| R44 | serious  | A gate whose enable is narrower than a      | The S8 enable is the granted cycle with a   | revision D bench on the patched |
|     |          | register's load condition drops a load. The | part in S7 or a release due for a start     | copy: every run as on revision  |
|     |          | S8 gate cannot use the launch decision      | from S6, which holds every launch, and each | C, and port traces equal to     |
|     |          | itself, which comes too late for a gate.    | register keeps its own load condition       | revision C's in every cycle of  |
|     |          |                                             | (specification 18.3).                       | every run at both SLOTS values, |
|     |          |                                             |                                             | but for the ID and idle tx_data |
+-----+----------+---------------------------------------------+---------------------------------------------+---------------------------------+
| R45 | serious  | The hold write data is held at 0 outside    | The enable is S7's valid flag and the held  | revision D hold, context and    |
|     |          | held parts. A write in a cycle whose enable | flag of the part in S7, the same term that  | pairs runs: every released word |
|     |          | is low would store zeros in a held burst.   | makes the write (specification 18.3).       | is compared with the model;     |
|     |          |                                             |                                             | bytes equal to revision C's     |
+-----+----------+---------------------------------------------+---------------------------------------------+---------------------------------+
| R46 | moderate | Each new gate adds a level to its branch of | No new gate sits on a port register, so the | revision D sign-off: clocks     |
|     |          | the clock tree, and the tree builder        | ports keep revision C's clocking            | (port skew) and slack (hold at  |
|     |          | balances gated against free branches        | (specification 18.4).                       | FF); the own clock slew check   |
|     |          | coarsely, which moves skew, hold and port   |                                             | at every tree pin. Not yet run  |
|     |          | skew.                                       |                                             |                                 |
+-----+----------+---------------------------------------------+---------------------------------------------+---------------------------------+
| R47 | moderate | The S8 enable is about five gate levels     | Kept, to be judged on the routed layout;    | revision D sign-off: slack,     |
|     |          | from flip-flops and reaches a gate whose    | the fallback is an enable from the S7 valid | gating checks at SS. Not yet    |
|     |          | clock arrives ahead of the registers', so   | flag alone (specification 18.3).            | run                             |
|     |          | the gating check may bind before the        |                                             |                                 |
|     |          | registers' setup does.                      |                                             |                                 |
+-----+----------+---------------------------------------------+---------------------------------------------+---------------------------------+
| R48 | moderate | A gate that stays shut in shift mode stops  | Every new gate takes test_mode, which shift | revision D own scan check,      |
|     |          | the scan chains through its registers.      | mode holds high (specification 18.3).       | flushing every chain of the     |
|     |          |                                             |                                             | final netlist; shift mode       |
|     |          |                                             |                                             | timing in its sign-off. Not yet |
|     |          |                                             |                                             | run                             |
+-----+----------+---------------------------------------------+---------------------------------------------+---------------------------------+
| R49 | minor    | tx_data while tx_valid is low differs from  | Kept: no segment is presented then          | port trace comparison of the    |
|     |          | revision C, since S9 to S12 now hold their  | (interface 10).                             | revision D bench runs           |
|     |          | last part.                                  |                                             |                                 |
+-----+----------+---------------------------------------------+---------------------------------------------+---------------------------------+
| R50 | minor    | A register with a reset value behind a new  | Every new enable is ORed with the reset     | four-state reset check on the   |
|     |          | gate would keep a stale value through a     | (specification 18.3).                       | patched copy; revision D resets |
|     |          | reset with the gate shut.                   |                                             | run                             |
+-----+----------+---------------------------------------------+---------------------------------------------+---------------------------------+
| R51 | minor    | The savings rest on revision C's activity   | The goal is judged by revision D's own      | revision D sign-off: power and  |
|     |          | and on the typical-only RAM view, so the    | sign-off power run on the same workload     | goals. Not yet run              |
|     |          | plan's figures are estimates.               | traffic (specification 18.5).               |                                 |
+-----+----------+---------------------------------------------+---------------------------------------------+---------------------------------+
| R52 | serious  | The head register and the queue entries no  | Nothing reads them then: rec_valid is low   | port trace comparison (make     |
|     |          | longer load in cycles with an empty queue   | and a record fires only for an undecided    | revd-ports): every run at both  |
|     |          | and no undecided burst, so their content    | burst (specification 18.3). The launch      | SLOTS values equal to revision  |
|     |          | then differs from revision C's.             | stage's record copies load only with        | C but for the ID and idle       |
|     |          |                                             | rec_valid high.                             | tx_data. Reasoned, not proved   |
+-----+----------+---------------------------------------------+---------------------------------------------+---------------------------------+
| R53 | serious  | The pair results gate must be open in the   | Its enable is the burst undecided or a      | pairs, context and stacked runs |
|     |          | cycle before any fire of a pair record,     | first part valid in S3, a superset of the   | on revision D equal to revision |
|     |          | including the cycle in which the burst      | burst opening, since S3 advances only       | C; port traces equal            |
|     |          | opens.                                      | when valid (specification 18.3).            |                                 |
+-----+----------+---------------------------------------------+---------------------------------------------+---------------------------------+
| R54 | moderate | The findings and burst context gates sit    | The flags are flip-flops loaded with the    | revision D sign-off: slack      |
|     |          | behind the S3 and S4 stage gates, one more  | part entering S3. Each group's merge        | (gating checks at SS, hold at   |
|     |          | level on those branches, and their          | select is the same flag, so the gate        | FF), own clock slew check       |
|     |          | enables are take and grab flags.            | withholds only edges that kept the value.   |                                 |
+-----+----------+---------------------------------------------+---------------------------------------------+---------------------------------+
| R55 | minor    | 24 more gates add tree branches and may     | Judged at global route on the flow's        | record 20: tree buffers 1,085,  |
|     |          | add hold buffers where gated and free       | power report and on timing before           | hold buffers 18,046 in the      |
|     |          | branches meet.                              | routing (runs, record 20).                  | routed layout                   |
+-----+----------+---------------------------------------------+---------------------------------------------+---------------------------------+

The rows below were worked through revision E's plan (specification 19)
against the worst paths of its first layout at 666 ps, with no reviewer
apart from its authors. The figures in the last column are the flow's on the
final layout at SS (runs, record 24) unless a sign-off is named.

+-----+----------+---------------------------------------------+---------------------------------------------+---------------------------------+
| Id  | Severity | Failing case                                | Fix                                         | Covered by                      |
+=====+==========+=============================================+=============================================+=================================+
| R56 | serious  | At 666 ps the context loop (RAM read,       | No RTL change. The SLVT tree cuts the       | revision E sign-off: slack;     |
|     |          | channel compare and 192-bit bypass select   | derated clock on both ends of the path, and | record 24: +31.1 ps from the    |
|     |          | in one cycle beside the context RAMs) has   | the context column stays where it is        | RAMs, +60.5 ps into the bypass  |
|     |          | 43 ps less; the first layout missed by 11   | (specification 19.3).                       | at SS                           |
|     |          | ps from a context RAM read to the pair      |                                             |                                 |
|     |          | results.                                    |                                             |                                 |
+-----+----------+---------------------------------------------+---------------------------------------------+---------------------------------+
| R57 | serious  | The editor copies' field sums cross the     | The SLVT tree, which shortens the derated   | revision E sign-off: slack;     |
|     |          | middle band to S8 and S9 in 13 to 22        | tree below the common point and the skew    | record 24: +29.3 ps at SS       |
|     |          | levels; the first layout missed by 19.9 ps  | between gated and free branches             |                                 |
|     |          | at global route.                            | (specification 19.3).                       |                                 |
+-----+----------+---------------------------------------------+---------------------------------------------+---------------------------------+
| R58 | serious  | The hold banks' write bus fans from S7 to   | The SLVT tree; the write data stays gated   | revision E sign-off: slack;     |
|     |          | 32 RAMs, and their read bus returns to S9;  | as in revision D (specification 18.3,       | record 24: write +12.1 ps, read |
|     |          | the first layout missed by 22.4 ps on the   | 19.3).                                      | +66.5 ps at SS                  |
|     |          | write data.                                 |                                             |                                 |
+-----+----------+---------------------------------------------+---------------------------------------------+---------------------------------+
| R59 | moderate | The 512-bit CRC24 trees at the input (S2 to | None needed: the first layout met them, and | revision E sign-off: slack;     |
|     |          | S4) and output (S11, S12) lose 43 ps of     | they are split over stages as in revision A | record 24: input +81.0 ps,      |
|     |          | period each.                                | (specification 14.1).                       | output +33.9 ps at SS           |
+-----+----------+---------------------------------------------+---------------------------------------------+---------------------------------+
| R60 | serious  | A stage gate is clocked ahead of its        | Stage gates in SLVT, an SLVT tree that is   | revision E sign-off: slack      |
|     |          | registers by the tree behind it, up to 270  | shallower behind each gate, and a synthesis | (gating checks); record 24:     |
|     |          | ps at SS, and the RVT gate asks for 64 ps   | margin of 120 ps on the enables             | +50.7 ps at SS                  |
|     |          | of enable setup; the ready chains into the  | (specification 19.3).                       |                                 |
|     |          | input stage and parser gates missed by 24.0 |                                             |                                 |
|     |          | ps.                                         |                                             |                                 |
+-----+----------+---------------------------------------------+---------------------------------------------+---------------------------------+
| R61 | moderate | Scan shift runs on the same tree with       | The chains are stitched by location within  | revision E own scan check (8    |
|     |          | chains reordered to follow the clock gates, | each gate's group, with the chain ports as  | chains flushed); shift mode     |
|     |          | so a chain could skip or repeat flops, and  | before (specification 19.3).                | timing in its sign-off          |
|     |          | shift hold could change.                    |                                             |                                 |
+-----+----------+---------------------------------------------+---------------------------------------------+---------------------------------+
| R62 | moderate | The east port registers keep 433 ps for the | No change: every east port has its own      | revision E sign-off: slack,     |
|     |          | gearbox bus, and their clock must lie       | register at the pin, as in revision A       | clocks; own clock check: 15.0   |
|     |          | within 33.3 ps of the mean at every corner. | (specification 14.2).                       | ps at SS; record 24: +12.9 ps   |
|     |          |                                             |                                             | at tx_data                      |
+-----+----------+---------------------------------------------+---------------------------------------------+---------------------------------+
| R63 | minor    | At 666 ps the registers, resets and taken   | Listed as misses of revision E, each traced | run record 24; revision E       |
|     |          | runs fail on both revision D's and revision | to the bench: a table of 64 core resets, a  | sign-off: bench, listed in      |
|     |          | E's copies, which pass at 709 ps.           | backlog low cycle accepted only behind a    | signoff/pending                 |
|     |          |                                             | transfer, and a reset judged a cycle late   |                                 |
|     |          |                                             | (specification 19.4).                       |                                 |
+-----+----------+---------------------------------------------+---------------------------------------------+---------------------------------+
