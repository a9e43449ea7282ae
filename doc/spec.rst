.. ===========================================================================
.. spec.rst : Tabora-TSU specification
.. ===========================================================================

=========================
Tabora-TSU specification
=========================

1 Design
========

Tabora-TSU is a one-step PTP timestamping unit in ASAP7. It sits between the
Interlaken receive framer (west) and the line-side gearbox (east) and moves
one 512-bit segment of eight 64-bit words per cycle of a 1.41 GHz core clock.
For each burst it checks CRC24. For each PTP event message over Ethernet,
VLAN, IPv4 UDP or IPv6 UDP it adds the residence time and a calibrated
constant to the correctionField, zeroes the IPv4 UDP checksum and fixes the
IPv6 checksum trailer. It then builds every control word afresh with a new
CRC24. Where an IPv6 message's correctionField or trailer continues into the
channel's next burst, the first burst waits in a hold buffer and leaves
directly ahead of that next burst. Configuration and counters sit behind an
AHB-Lite slave.

The block is one level, ``tsu``, with 35 macros of the kit's
``fakeregfile_128x64`` (1R1W, 128 x 64): three for per-channel context and 32
for the hold buffer. The ports, formats, registers and the outcome wherever
requests meet are in the Tabora-TSU interface document. This document gives
the design that meets them.

The sizing parameter SLOTS is the number of bursts that one segment carries
through the parser and the editor, each burst in a slot with its own copy of
both. It is set in one header of the RTL, and the same RTL builds at 1 and at
2. At SLOTS = 2 a segment that ends one burst and starts the next passes
every stage in one cycle, and a segment that meets no wait takes 12 cycles
from the west to the east registers. At SLOTS = 1 such a segment is split
into two parts at stage S1 and takes two cycles, and the path is 13 cycles
long. The block is built at SLOTS = 2, whose synthesized count is nearer the
expected size (14.4). Section 14 derives the throughput and latency of both. Revision B, the next stepping, adds a programmable threshold on
the held count (section 16).

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

+-------+--------+-----------+------------------------------------------+
| Clock | Period | Source    | Registers                                |
+=======+========+===========+==========================================+
| clk   | 709 ps | north pin | segment path, context, hold, core        |
|       |        |           | registers and counters                   |
+-------+--------+-----------+------------------------------------------+
| hclk  | 2 ns   | north pin | AHB-Lite slave, crossing request side    |
+-------+--------+-----------+------------------------------------------+

The clocks are asynchronous to each other. The time bus is synchronous to
``clk``. The only crossing is the register access handshake (section 10).

Each RAM macro port has a clock gate of its own (``ICGx4``), enabled by that
port's enable, so a macro port is clocked only in the cycles in which it
reads or writes. The macro's timing view charges about 2.7 pJ at every edge
of each clock pin, which with free clocks gave 7.7 mW a macro and 270 mW in
all. Each gate is placed beside its macro clock pin and is a sink of the
clock tree like the stage gates. The tree builder brings a leaf buffer to
the gate, drives the macro pin from a BUFx12f behind it, and balances that
branch against the register leaves, so the macros are clocked with the
registers around them (5 ps before to 13 ps after the port-register mean at
SS).

2.2 Resets
----------

Each domain has a reset synchronizer (``tsu_reset_sync``): two flip-flops with
asynchronous clear, released by the clock. Its output is the domain's
synchronous reset, which every other register of the domain takes through
its D input, because the kit's scan flip-flops have no asynchronous reset.
The reset outputs are asserted as soon as the pin falls and released at the
second clock edge after it rises.

Every stage clock gate is enabled while its domain is in reset, so a stalled
stage is cleared too. The macro port gates follow their port enables, which
are low from the first reset edge. The minimum lengths in the interface document (section 6)
cover two synchronizer edges, one edge with every gate open, and, for
``rst_n``, three ``hclk`` edges so that the bus side always sees a core reset
(section 10.3).

A core reset empties the pipeline, clears every held flag and every channel's
open flag, and sets registers and counters to their reset values. The
context and hold macros keep their contents, which the open flags make
harmless: a channel's first burst after the reset must start a packet, and
its context is then not read (section 6.3).

2.3 Modes
---------

+-------+---------+-----------+--------------------------+
| Mode  | scan_en | test_mode | Clocks                   |
+=======+=========+===========+==========================+
| func  | 0       | 0         | clk 709 ps, hclk 2 ns    |
+-------+---------+-----------+--------------------------+
| shift | 1       | 1         | clk and hclk 10 ns each  |
+-------+---------+-----------+--------------------------+

With ``test_mode`` high, the reset synchronizers pass the reset pins
straight through, every stage clock gate passes its clock through its test
enable, and the RAM wrappers hold both macro enables low, which also stops
the macro clocks. The tester holds both reset pins released while the
chains shift. Scan chains stay within one
clock domain: chains 0 to 6 for ``clk``, chain 7 for ``hclk``.

3 Units
=======

Each unit is one module. RAMs, clock gates and synchronizers sit behind
wrappers.

+--------------+----------------+-------------------------------------------------+
| Unit         | Module         | Contents                                        |
+==============+================+=================================================+
| Top          | tsu            | front, back and register instances, time bus    |
|              |                | registers, reset synchronizers, scan ports      |
+--------------+----------------+-------------------------------------------------+
| Front        | tsu_front      | S0 to S6: tsu_rx, tsu_ctx and tsu_parse         |
+--------------+----------------+-------------------------------------------------+
| Back end     | tsu_back       | S7 to S13: tsu_launch, tsu_hold, tsu_edit and   |
|              |                | tsu_tx                                          |
+--------------+----------------+-------------------------------------------------+
| Input stage  | tsu_rx         | west registers and rx_ready (S0), decode, slot  |
|              |                | assignment and split (S1), CRC24 check (S2 to   |
|              |                | S4), open flags                                 |
+--------------+----------------+-------------------------------------------------+
| Context      | tsu_ctx        | three context RAMs and their forwarding         |
+--------------+----------------+-------------------------------------------------+
| Parser       | tsu_parse      | one copy per slot of the first-burst parse,     |
|              |                | hold decision, pair completion and burst        |
|              |                | records, and S5 and S6                          |
+--------------+----------------+-------------------------------------------------+
| Launch stage | tsu_launch     | launch rule and slot grants (S7), release       |
|              |                | sequencer, departure time, correction sum (S8)  |
+--------------+----------------+-------------------------------------------------+
| Hold buffer  | tsu_hold       | 32 RAMs in four banks, write rotation, held     |
|              |                | flags and count                                 |
+--------------+----------------+-------------------------------------------------+
| Editor       | tsu_edit       | one copy per slot of the field write, checksum  |
|              |                | zero and trailer fix (S9, S10)                  |
+--------------+----------------+-------------------------------------------------+
| Output stage | tsu_tx         | control word build and CRC24 (S11, S12), east   |
|              |                | registers (S13), tx_ready pin register          |
+--------------+----------------+-------------------------------------------------+
| Registers    | tsu_regs       | AHB-Lite slave, register crossing, core         |
|              |                | registers and counters                          |
+--------------+----------------+-------------------------------------------------+
| Wrappers     | tsu_ram,       | RAM macro, clock gate (kit ICG), two-flop       |
|              | tsu_clock_gate,| synchronizer, reset synchronizer                |
|              | tsu_sync,      |                                                 |
|              | tsu_reset_sync |                                                 |
+--------------+----------------+-------------------------------------------------+

4 Pipeline
==========

4.1 Stages
----------

The segment path has 14 register stages, S0 to S13. The front (S0 to S6) is
elastic: each stage has its own valid bit and loads when the stage after it
is empty or advancing, so gaps from the framer close up while the launch
stage waits. Its 512-bit registers load through clock gates enabled by the
stage's load condition. S0 has a head register, which S1 reads, and a skid
register. A segment transferred while the head register keeps its segment
goes into the skid register, and ``rx_ready`` is low after every edge at which
both will hold a segment, which is the full S0 of later sections. At SLOTS = 1
the skid register fills when the front stalls back to S1 or S1 splits a
segment. At SLOTS = 2 the head register keeps its segment only while S1 to S5
all hold parts that do not move, and the rule of 4.6 has then lowered
``rx_ready`` for that cycle already. The skid register therefore fills only
behind a cut at S1 (4.2), which needs a burst of six data words or fewer. The
back end (S8 to S13) never stalls, so the cycle at which a part leaves the
east pins is fixed once it is launched. At
SLOTS = 2 a part passes through S5 only while S6 is stalled (4.6), so a part
that meets no wait takes 12 cycles from S0 to S13, against 13 at SLOTS = 1.

+-------+------------------------------------------------------------------+
| Stage | Work                                                             |
+=======+==================================================================+
| S0    | west registers, time stamp of the segment                        |
+-------+------------------------------------------------------------------+
| S1    | word decode, burst tracking, slot assignment, split into parts   |
+-------+------------------------------------------------------------------+
| S2    | CRC24 word terms, context read for a burst start, first-burst    |
|       | header checks of each slot                                       |
+-------+------------------------------------------------------------------+
| S3    | CRC24 sums, context read data and forwarding, field byte         |
|       | extraction of each slot                                          |
+-------+------------------------------------------------------------------+
| S4    | CRC24 compare, context write at a burst end, pair completion,    |
|       | hold decision and burst record of each slot                      |
+-------+------------------------------------------------------------------+
| S5    | elastic stage ahead of the launch, at SLOTS = 2 loaded only      |
|       | while S6 is stalled                                              |
+-------+------------------------------------------------------------------+
| S6    | elastic stage ahead of the launch                                |
+-------+------------------------------------------------------------------+
| S7    | launch: record wait, slot grant, hold write, release sequence    |
+-------+------------------------------------------------------------------+
| S8    | hold read data merged into release slots, correction sum         |
+-------+------------------------------------------------------------------+
| S9    | correctionField and IPv4 checksum bytes written in each slot     |
+-------+------------------------------------------------------------------+
| S10   | IPv6 trailer fixed in each slot                                  |
+-------+------------------------------------------------------------------+
| S11   | control words built, CRC24 word terms                            |
+-------+------------------------------------------------------------------+
| S12   | CRC24 sums and complement on failed bursts                       |
+-------+------------------------------------------------------------------+
| S13   | east registers                                                   |
+-------+------------------------------------------------------------------+

4.2 Parts and slots
-------------------

S1 turns each segment into one or more parts. A part is what a stage
register holds: the segment's eight words and, for each of SLOTS slots, the
positions and fields of one burst. Each position of a slot has one role:

+-------+--------+--------------------------------------------------------+
| Code  | Role   | Meaning                                                |
+=======+========+========================================================+
| 0     | empty  | no word; leaves as an idle control word                |
+-------+--------+--------------------------------------------------------+
| 1     | data   | a data word of the slot's burst                        |
+-------+--------+--------------------------------------------------------+
| 2     | open   | the burst control word that starts the slot's burst    |
+-------+--------+--------------------------------------------------------+
| 3     | close  | the control word that ends the slot's burst            |
+-------+--------+--------------------------------------------------------+

Data words of a slot are at consecutive positions. A slot holds an open
word, data words, or a close word, in that order, and never both an open and
a close word. A control word that ends one burst and starts the next is a
close word in the first burst's slot and an open word in the second's. Idle
control words that end nothing are empty in every slot. The two slots of a
part share no position other than such a control word, so the data stays one
512-bit copy. A part in which no slot holds anything carries its words to S4
for the CRC24 check and ends there. The slot whose words come first in the
segment is the older slot of the part.

At SLOTS = 1, S1 splits a segment at every burst control word that follows a
data or close word of an earlier burst in the segment. It emits one part a
cycle and holds S0 until the segment's last part has left, so a segment that
ends one burst and starts another takes two cycles.

At SLOTS = 2, S1 gives every kept burst a slot by parity. A burst that opens
takes the slot other than that of the kept burst before it, so consecutive
bursts alternate between slot 0 and slot 1, and a burst keeps its slot, its
parser copy and its editor copy from S1 to S13. (A held burst leaves the
stream at S7, and its release takes a slot of its own, section 8.3.) Because
every burst carries
at least eight data words, a segment holds at most the end of one burst and
the start of the next, and it becomes one part with a slot for each. S1 cuts
a segment into two parts only before a control word that would give a part
a second open word, a second close word, or a slot both. That needs a burst
of six data words or fewer, which the framer never sends, and the cut then
costs one cycle, as at SLOTS = 1. A part therefore holds at most one open
word and at most one close word at either value, which gives one context
read and one context write a part (section 6).

S1 tracks the open burst across segments: its channel, its SOP flag, its
slot, and the count of its data words so far. A data word outside a burst,
or of a burst whose channel is closed, becomes an empty position and is
counted in DROPPED. A burst of a closed channel takes no slot.

4.3 Part fields
---------------

A part carries these fields from S1 to S13. The data is one copy for the
part, and the other fields are kept for each slot. The front passes S6's
part to the launch stage on a valid and ready handshake (``part_valid``,
``part_ready``).

+------------+-------+-------+-------------------------------------------------+
| Field      | Width | Scope | Meaning                                         |
+============+=======+=======+=================================================+
| data       | 512   | part  | the eight words                                 |
+------------+-------+-------+-------------------------------------------------+
| same       | 1     | part  | at SLOTS = 2, the part's close word and open    |
|            |       |       | word belong to bursts of one channel (S1 to S4, |
|            |       |       | section 6.2)                                    |
+------------+-------+-------+-------------------------------------------------+
| role       | 16    | slot  | two bits a position, codes of 4.2               |
+------------+-------+-------+-------------------------------------------------+
| channel    | 7     | slot  | the burst's channel                             |
+------------+-------+-------+-------------------------------------------------+
| sop        | 1     | slot  | the burst starts a packet                       |
+------------+-------+-------+-------------------------------------------------+
| first      | 1     | slot  | the slot holds the burst's open word            |
+------------+-------+-------+-------------------------------------------------+
| last       | 1     | slot  | the slot holds the burst's close word           |
+------------+-------+-------+-------------------------------------------------+
| word       | 6     | slot  | burst word index of the slot's first data word  |
+------------+-------+-------+-------------------------------------------------+
| eop        | 4     | slot  | EOP_Format of the close word, after 2.2 of the  |
|            |       |       | interface (reserved codes made 0000)            |
+------------+-------+-------+-------------------------------------------------+
| err        | 1     | slot  | the burst failed its CRC24 check (valid with    |
|            |       |       | last)                                           |
+------------+-------+-------+-------------------------------------------------+

4.4 Burst records
-----------------

For every burst the front writes one record, in burst order, once all of the
burst's edit and hold inputs are known. At SLOTS = 1 the records go into one
queue of eight entries. At SLOTS = 2 each parser copy writes the records of
its slot's bursts into a queue of its own with four entries, so two records
can be written in one cycle, and since bursts alternate between the slots,
each queue is in burst order. The launch stage keeps each slot's current
record in a register of its own, loaded from the head of the slot's queue
when the slot's previous burst's last part leaves S7. While that register
is empty the head itself serves as the current record, so a record that
reaches the head after its first part costs no cycle. The head is popped in
every cycle in which the register is empty or takes it, and it goes into the
register unless its burst's last part leaves S7 in that cycle. A record
therefore leaves the queue in the first cycle it is current and stays current
until its own burst's last part leaves, so a later burst of the slot never
finds an earlier burst's record. A first part waits until its record is
current. Records wait only for bursts whose first part is in S4 to S7, which
is four at most, and at SLOTS = 2 two at most in each queue, because a part
holds one open word at most and consecutive bursts take different slots.

+-------------------+-------+--------------------------------------------------+
| Field             | Width | Meaning                                          |
+===================+=======+==================================================+
| hold              | 1     | write the burst into the hold buffer, launch     |
|                   |       | nothing                                          |
+-------------------+-------+--------------------------------------------------+
| pair              | 1     | release the channel's held burst before the      |
|                   |       | burst's first part                               |
+-------------------+-------+--------------------------------------------------+
| held_words        | 6     | data words of the held burst (8 to 32)           |
+-------------------+-------+--------------------------------------------------+
| held_err          | 1     | the held burst failed its CRC24 check            |
+-------------------+-------+--------------------------------------------------+
| edit              | 1     | the edits below apply to the release (if pair)   |
|                   |       | and to the burst                                 |
+-------------------+-------+--------------------------------------------------+
| base_word         | 6     | packet word index of the burst's first data word |
|                   |       | (0, or held_words with pair)                     |
+-------------------+-------+--------------------------------------------------+
| field_pos         | 7     | packet byte offset of the correctionField        |
+-------------------+-------+--------------------------------------------------+
| old_field         | 64    | the correctionField as received                  |
+-------------------+-------+--------------------------------------------------+
| t_arr             | 64    | the packet's arrival time                        |
+-------------------+-------+--------------------------------------------------+
| cksum             | 1     | zero the IPv4 UDP checksum                       |
+-------------------+-------+--------------------------------------------------+
| cksum_pos         | 6     | its packet byte offset (40 or 44)                |
+-------------------+-------+--------------------------------------------------+
| trailer           | 1     | fix the IPv6 trailer                             |
+-------------------+-------+--------------------------------------------------+
| trailer_pos       | 9     | its packet byte offset                           |
+-------------------+-------+--------------------------------------------------+

The front sets ``trailer`` only where the trailer lies in the burst (or, with
pair, in the held burst or the burst), and ``cksum`` only for IPv4. With
``pair``, a ``base_word`` of 0 means that the burst starts a new packet: the
release then leaves unedited and ``edit`` applies to the burst alone.
Otherwise ``edit`` applies to both. Byte positions are packet offsets, so the
editor finds them from ``base_word``, the slot's ``word`` and each data
position. A released burst's words have packet word indices 0 to
held_words - 1.

4.5 Waits
---------

A slot waits only at S7, for one of these:

* its record, when it holds the first part of its burst (4.4);
* a slot grant from the gearbox, when it is to be launched (8.2);
* the release of its channel's held burst, when it holds the first part of a
  burst whose record has ``pair`` (8.3);
* the older slot of its part, which leaves before it or with it (8.1);
* at SLOTS = 2, the hold write of the older slot, when both slots are held
  bursts (section 7).

The decision window covers the longest wait for a record. A first burst's
record is written while the part holding its close word, or its data word at
the end of the correctionField and of the trailer, is in S3. A pair's record
is written in the cycle after its first part has left S3 and the part
holding the last word it needs has reached S2, whichever is later, because
the held burst's findings are taken from the context read data while the
first part is in S3 (section 6.2). Where the held burst ended in the same
part, at SLOTS = 2 (case 0 of 6.2), the record is not written in the first
cycle after the first part has left S3, only from the second on. That is one
cycle later than the same record through the store where nothing else delays
it, and no later where the record waits for a later part anyway. With at
most 32 data words a burst the deciding part is at most four parts behind the
first. While a first part waits at S7, S6, S5 and S4 fill behind it at either
SLOTS value, because S5 takes a part whenever S6 is stalled (4.6). The
deciding part is then in S3 at the latest, and the wait always ends. In a
first burst a trailer that would end beyond packet byte 255 is decided at
messageLength (word 8).

4.6 Stage S5 with two slots
---------------------------

At SLOTS = 2, S4 loads S6 directly when S5 is empty and S6 is empty or
advancing. Otherwise the part from S4 goes into S5, and S5 passes its part
to S6 ahead of any later part. S5 therefore holds a part only after S6 has
stalled, which happens only while the launch stage waits. The stage has no
logic of its own. The select in front of the S6 registers (586 bits, the data
and both slots' fields) is steered by S5's own valid bit, a register. S6's
advance, which comes late from the launch decision, steers no data select. It
reaches the enables of the S5 and S6 clock gates and the two valid bits, and
through S4's advance the stages behind, as at SLOTS = 1. The route of commit
ea5b4d2, timed at SS with its extracted parasitics and the functional
constraints (worst slack of the block 13.1 ps), gives these paths the slack
below.

+--------------------------------------------------+------------+
| Path                                             | Slack      |
+==================================================+============+
| S5 valid bit through the select into S6          | 96.4 ps    |
+--------------------------------------------------+------------+
| S6's advance into the S5 clock gate enable       | 24.6 ps    |
+--------------------------------------------------+------------+
| S6's advance into the S6 clock gate enable       | 38.6 ps    |
+--------------------------------------------------+------------+
| into the S5 valid bit, into the S6 valid bit     | 193.4 ps,  |
|                                                  | 239.3 ps   |
+--------------------------------------------------+------------+
| into the S5 data registers                       | 364.6 ps   |
+--------------------------------------------------+------------+

The select costs no stage. The gate enables are the tight end, and the S0
gate at the far end of the same chain has 32.3 ps.

Once S5 holds a part, it would keep one as long as S4 delivers a part every
cycle, and every later part would take 13 cycles. To empty it, ``rx_ready``
is also low after any edge at which S5 and every stage from S0 to S4 will
hold a part. The gap that this lets in reaches S4 a few cycles later, and S5
then empties into S6. Each such gap follows a cycle in which the launch
stage took no part from S6, so it costs no throughput. At SLOTS = 1 every
part passes through S5, as in revision A.

5 Burst processing in the front
===============================

5.1 First bursts
----------------

A burst with SOP is a packet's first burst. Its data words are packet words
0 onward, so its header checks need no context. The front checks the fields
of section 4.1 of the interface as the words pass S2, keeps the findings of
the open burst in one set of registers for each slot (bursts of different
channels follow each other only at burst boundaries), and gathers the
correctionField's bytes at S3. Its record is written when:

* the packet is found not to be an event message, or EDIT is 0 (no edits);
* the burst ends (close word at S4);
* the burst has passed the end of its correctionField and of its trailer,
  or of the correctionField alone where no trailer applies or the form is
  not IPv6.

A byte counts as passed only once it is known to be in the packet. Until the
burst's closing control word has been seen, the last data word of a part may
be the packet's last and hold one byte, so it does not count. A packet that
ends inside its correctionField, with its closing control word a segment
after its last data word, is thereby found truncated and not edited.

The header checks read a word as soon as it is present, and the packet's
last word can hold any bytes after the end code. A check that fails on such
bytes makes the packet no event message, which is right, because the packet
ended before the byte tested. A message cut short is counted in TRUNCATED
only where the burst's valid bytes reach the form's versionPTP byte (packet
byte 15, 43 or 63, and 19, 47 or 67 tagged). An edit needs the
correctionField, which lies past that byte, so the count is the only
outcome that needs the test. Revisions A to C lack it (interface 12).

The hold decision follows section 4.3 of the interface. A burst is held if it
is a possible IPv6 event message, does not end its packet, and ends before
the end of its correctionField or of an applying trailer. A possible message
is one whose messageType is still to come (untagged, it is packet byte 62;
tagged, byte 66, which a 64-byte first burst does not reach). A held burst's
record has ``hold`` set, and the pair's edits travel in the context. Where the
held burst is also a pair's second burst that starts a new packet, its record
has ``pair`` too: the release runs first, and the burst's first part is written
into the entry in the cycle after the release's last segment at the earliest,
at either SLOTS value. The held flag of the channel is therefore cleared and set
again in different cycles (16.3).

5.2 Pair completion
-------------------

The burst after a held burst of the same channel is the pair's second burst.
Its context (section 6) holds the held burst's findings: its length, error
flag, form, arrival time, the correctionField bytes it carried, messageType
and messageLength where seen, and the UDP length. The front completes the
checks and the correctionField from the second burst's first words and
writes one record with ``pair`` set:

* CONTROL.EDIT 0 (it may have been cleared since the burst was held):
  release unedited and nothing counted, and with SOP the burst is then
  treated as a first burst;
* SOP on the second burst: release unedited, TRUNCATED counted, and the
  burst then treated as a first burst;
* the message proves not to be an event message: release unedited;
* the packet ends before the correctionField ends, which needs a second
  burst shorter than 8 words and so input that interface 2.1 excludes:
  release unedited, TRUNCATED counted where the packet reached its
  versionPTP byte (byte 3 of this burst for a tagged message whose type the
  held burst did not carry), and nothing counted where it did not;
* otherwise ``edit`` with the full old correctionField, and ``trailer``
  where it lies in the held burst or this burst; a trailer beyond is
  counted in TRAILER_MISSED.

At SLOTS = 2 the held burst can end in the part in which the second burst
starts. The second burst then takes the held burst's findings from the other
slot's parser copy instead of the context store (section 6.2, case 0), and
its record follows one cycle later than through the store.

5.3 Slots in the front
----------------------

At SLOTS = 2 each slot has a parser copy of its own from S2 to S4: the
header checks on the slot's words, rotated to the slot's own burst
alignment, the findings of its open burst, the hold decision, the pair completion, the
burst context and the record queue. A copy sees the parts of its slot's
bursts exactly as the single parser of SLOTS = 1 sees the parts of every
burst, with the other slot's positions empty. Two bursts of one copy are
never in one part, and the copy's next burst opens at the earliest in the
part after the one that ends its previous burst, because the other slot's
burst lies between them. Both copies can write a record in one cycle, and
each writes its own queue (4.4).

The CRC24 check has one set of trees for the part, not one per slot. The
word terms at S2, the sum for every control word back to the previous one at
S3, and the compare and running value at S4 already cover any number of
control words in a segment. A control word's result becomes the error flag
of the slot whose burst it closes. The running value moves with each part,
so a segment split at S1 is checked as two parts and a whole segment as one.

The context store has one read and one write port, and a part holds at most
one open word and one close word (4.2), so the slot with the open word reads
and the slot with the close word writes. Section 6.2 gives the forwarding
between them.

6 Context store
===============

6.1 Contents
------------

Three macros, addressed by channel, hold 192 bits per channel. They are read
at every burst start and written at every burst end. Only a held burst
writes findings; every other burst end writes ``pending`` = 0.

+-------+-------------+-------+---------------------------------------------+
| Macro | Field       | Bits  | Meaning                                     |
+=======+=============+=======+=============================================+
| state | pending     | 0     | the channel's last burst was held           |
|       +-------------+-------+---------------------------------------------+
|       | held_words  | 6:1   | its data words                              |
|       +-------------+-------+---------------------------------------------+
|       | held_err    | 7     | it failed its CRC24 check                   |
|       +-------------+-------+---------------------------------------------+
|       | tagged      | 8     | one VLAN tag                                |
|       +-------------+-------+---------------------------------------------+
|       | type_seen   | 9     | messageType and version were in the burst   |
|       |             |       | (they then passed the event check)          |
|       +-------------+-------+---------------------------------------------+
|       | length_seen | 10    | messageLength was in the burst              |
|       +-------------+-------+---------------------------------------------+
|       | applies     | 11    | the trailer applies (valid with             |
|       |             |       | length_seen)                                |
|       +-------------+-------+---------------------------------------------+
|       | field_need  | 18:12 | bytes of the next burst that complete the   |
|       |             |       | correctionField                             |
|       +-------------+-------+---------------------------------------------+
|       | trailer_need| 27:19 | bytes that complete the trailer (511 when   |
|       |             |       | it ends beyond any next burst)              |
|       +-------------+-------+---------------------------------------------+
|       | trailer_pos | 36:28 | packet byte offset of the trailer           |
|       +-------------+-------+---------------------------------------------+
|       | udp_length  | 52:37 | UDP length                                  |
+-------+-------------+-------+---------------------------------------------+
| time  | t_arr       | 63:0  | the packet's arrival time                   |
+-------+-------------+-------+---------------------------------------------+
| field | field_bytes | 63:0  | correctionField bytes carried by the held   |
|       |             |       | burst, at their places, zero elsewhere      |
+-------+-------------+-------+---------------------------------------------+

6.2 Timing and forwarding
-------------------------

A part reads the context in every cycle it stands in S2, if one of its slots
holds an open word (read address = that slot's channel), so the read in its
last cycle there needs no advance term. A part writes the context in every
cycle it stands in S4, if one of its slots holds a close word, always with
the value formed as the part left S3. The macros return the old contents
when a read and a write of one address fall in one cycle, and a read's data
is on the macro outputs in the next cycle.

A channel's next burst can start in the part right after the one that ended
its last burst, and at SLOTS = 2 in the same part, so the data that a
starting slot reads may be stale. As the part moves from S3 to S4, the slot
takes into its burst context, in order of preference:

0. at SLOTS = 2, the write value of the other slot of its own part, where
   that slot ends a burst of the same channel (the part's ``same`` flag,
   set at S1);
1. the write issued in that cycle, if it is to the same channel (the part
   ahead, in S4);
2. the bypass register at S3, if it is marked full;
3. the macro output.

Cases 1 to 3 form the selected context, which the slot also uses in every
cycle it stands in S3. The bypass register is loaded as follows:

* in the cycle a part with an open word moves from S2 to S3, with the write
  issued in that cycle if it is to the part's read channel (the read then
  returned the old contents), and marked empty otherwise;
* while a starting part stands in S3, with every write to its channel;
* at SLOTS = 2, in the first cycle that a starting part stands in S3
  without advancing, with its whole selected context, and marked full.

The third rule is needed because at SLOTS = 2 the part behind, in S2, often
holds an open word too, and its reads change the macro outputs while the
part in S3 waits. At SLOTS = 1 two starting parts never stand in S2 and S3
together, because every burst has at least two parts, and a starting part in
S2 does not read while another stands in S3 (revision A's rule), so the
macro outputs hold the data of the part in S3.

These cases are all. Writes come only from S4. A write issued before the
reading part's last read in S2 is in the macro by that read, and the write
in the cycle of that read is case 2. While the part is in S3 only the part
ahead, in S4, writes, and it writes the same value in every cycle until it
leaves, which is the cycle the reading part moves to S4 at the latest (case
1, or case 2 if it left earlier). A write issued once the reading part is in
S4 comes from a later part, except that of its own part's other slot, which
the stream orders before it (case 0). A channel can end bursts in two
consecutive parts, so cases 1 and 2 can both hold data for one slot, case 1
being the newer, and at SLOTS = 2 case 0 can add a third.

The pair completion uses the selected context in every cycle the reading
slot is in S3, and keeps the result formed in the cycle the part moves to
S4, so it sees exactly the data of cases 1 to 3. In case 0 that result is
discarded, and the completion runs from the slot's burst context while the
part is in S4, which puts the record one cycle later (4.5). The result does
not depend on the macro's behaviour when a read and a write of one address
meet. The compare against the write address and the 192-bit select sit
beside the macros. Case 0 needs no compare there, because both channels are
decoded at S1, and its 192-bit select sits at the input of the burst context
registers, fed by the other copy's write value. That value is formed from
registers of S3 and the CRC24 compare at S3, on the paths that already load
the write register. The context model (section 12.1) checks this scheme
cycle by cycle against a reference that applies each write at once.

6.3 After a core reset
----------------------

The front keeps one open flag per channel, cleared by a core reset. A burst
with SOP on a closed channel sets the channel's flag, and its context read
data is taken as ``pending`` = 0. On an open channel a burst with SOP reads
the context like any other burst, so it completes a pair when the channel's
last burst was held (section 5.2). A burst without SOP on a closed channel is
dropped at S1.

7 Hold buffer
=============

The hold buffer is four banks of eight macros, one entry of 32 words for each
channel, at address = channel. Bank b holds row b of a held burst (data
words 8b to 8b + 7), and lane w of a bank holds word w of the row. Write
masks are tied high, because writes are whole words.

A held burst's data word j arrives at segment position (s + j) mod 8, where s
is the position of its word 0. The hold write rotates the part's data by s so
that word j reaches lane j mod 8, and enables in each bank only the lanes
that receive a word of that bank's row. Each macro has its own write enable,
so one held slot writes up to two banks, with one address and one rotation
for all macros.

At SLOTS = 1 a part holds words of one burst, so two held bursts never write
in one cycle. At SLOTS = 2 a part can hold the end of one held burst and the
start of another, of another channel. (On the same channel the second burst
is a pair's second burst, which waits for the release, section 8.3.) Let the
first burst, of n data words, have m words in the part, at positions 0 to
m - 1, and let the second open at position p, where p >= m. The first burst's
words in the part are n - m to n - 1, so they reach row 0 only where
n - m <= 7, and then take lanes n - m to 7 of bank 0. The second burst's
words take lanes 0 to 6 - p of bank 0. Because n >= 8 and p >= m, n - m is
greater than 6 - p, so the two never write one macro, but they can write one
bank at two addresses and with two rotations. Rather than a second rotator
and an address select at each of the 32 macros, the launch stage writes the
older slot in one cycle and the younger slot in the next, and the part waits
one cycle at S7. This costs the parts behind one cycle, only where two held
first bursts of different channels follow each other directly, and it takes
no east port slot, because neither burst presents anything. Section 14.3
counts this cycle, which can take the bursts behind past the latency bound.
The write address is the written slot's channel and the read address the
releasing channel, so a slot can be written in a cycle in which a release
reads another entry.

The held flags (one per channel) and the held count live with the buffer. A
flag is set with the held burst's first part and cleared when its release
ends. A set and a clear never fall in one cycle (16.3), and neither does a
second set or a second clear. A core reset clears them.

8 Launch stage
==============

8.1 Launch
----------

S7 holds one part. Each of its slots leaves S7 in one of three ways, or
waits (4.5): it is launched into S8, it is written into the hold buffer
(record ``hold``), or it is dropped (only empty positions). Slots leave in
stream order, the older one before or with the younger one. Both can leave
in one cycle, launched together in one S8 part, or one launched and one
written. Where the younger slot must wait, the older one leaves alone, and
the part stays at S7 with the older slot's roles cleared, as the split at S1
leaves it at SLOTS = 1. The older slot's leave depends on nothing of the
younger slot, so where the younger waits for its record, a grant or a
release, the older leaves as soon as its own record and a grant allow. A
held younger slot leaves in the same cycle as a launched older one, and a
launched younger slot in the same cycle as a held older one, when the cycle
is granted. A part in which every slot has only empty positions is dropped
without waiting for a record or a grant. A held slot is written in the cycle
it stands at S7 with its record, without a slot grant. While a release runs,
S7 launches the release's segments instead and the waiting slot stays. The
release's first cycle can be the cycle in which the pair's record is taken.

8.2 Slot grants
---------------

``tx_ready`` passes the pin register in tsu_tx and one more register, so the
launch stage sees in cycle m the value of cycle m - 2. A part launched in
cycle m is on the east pins in cycle m + 6, and so meets the ready latency of
8. A slot that is launched, or a release segment, leaves only in a granted
cycle. A hold write and a drop need no grant.

8.3 Release
-----------

When the current record of a slot holding a first part is a pair's, its
channel's held flag is set, and every older slot of the part has left, the
release runs before that slot. It also starts from S6, where it takes launch
cycles that would stay empty, when the pair's first part is the older slot of
the part in S6 and S7 holds no part, or only slots that are dropped in that
cycle. A slot in S7 that is launched or written into the hold buffer keeps the
release from starting until the cycle after it leaves, even though a hold
write needs no grant. At SLOTS = 1 this is the rule that S7 holds no part or a
part with only empty positions. Either way every earlier burst's last part has
left S7 in an earlier cycle than the release's first, so the held burst is
wholly written, the count includes every earlier held burst (16.3), and no
output burst is open. The one exception is a lone close word at SLOTS = 2
(below), which leaves with the release's first segment and writes nothing. Hold rows are read whenever a release
is due, granted or not, which keeps the grant off the macro read enables.
The release reads the entry row by row and presents, in consecutive granted
cycles, an open word (channel, SOP) at position 0, the held burst's words at
positions (j + 1) mod 8, and a close word (EOP_Format 0000, error flag
``held_err``) after the last word. The row for cycle k is read in cycle k at
S7 and merged at S8. Lane 7 of each row is kept in a register for the next
cycle's position 0. A release of n words takes floor((n + 1) / 8) + 1
cycles, two for 8 to 14 words and five for 32, and its close word lies at
position (n + 1) mod 8 of its last cycle. A release advances only in granted
cycles, and lane 7 is kept across cycles without a grant. Every length from
8 to 32 words can be held, because a trailer beyond byte 255 counts as
beyond the burst.

At SLOTS = 2 a release shares a segment with the slots around it in two
cases, each of which saves the waiting slot one cycle:

* Where the older slot holds nothing but a close word at position 0 (the
  control word that ends another burst and starts the pair's second burst),
  that slot leaves in the release's first cycle. A launched one puts its
  close word into the release's first segment, and the release's open word
  at position 0 then also closes the other burst (section 9). A held one is
  written in that cycle with no lane enabled and puts nothing into the
  segment, so the open word opens the release only, because no output burst
  of the held burst is open and its rows are all written. Where the pair's
  record is not yet current, the older slot does not wait for it and leaves
  alone, which costs the release nothing, because the release cannot start
  before its record.
* Where the release's close word lies before the waiting slot's open word,
  (n + 1) mod 8 < p, the waiting slot is launched with the release's last
  segment. S8 then takes the positions below p from the hold row and the
  others from the part's data. A waiting slot that is itself held (a pair
  that starts a new packet and is held, 5.1) is written in the cycle after
  the release ends instead.

A release segment takes the slot of the pair's second burst, except a last
segment shared by the second rule, which takes the other slot. The first part
of a burst with ``pair`` always finds its channel's held flag set, and a first
part without ``pair`` always finds it clear. Either mismatch is a design
fault, which the hold model shows cannot occur. The held burst has no launched
burst open around it, because the slot that waits holds the first part of a
new burst, and every earlier burst has launched its close word.

8.4 Start of a release
----------------------

A release could start earlier, once the pair's second burst's control word
has been decoded at S1, and take idle launch cycles ahead of it. It does
not. The release's length and error flag come from the context, which the
second burst reads at S2 and selects at S3. Wherever the held burst carries
correctionField bytes, they lie in release cycle 1 (in its last word where
the field runs into the next burst, in words 8 to 10 where only the trailer
does), so they reach S9 three cycles after the release's first cycle, and
the sum must be formed at S8 a cycle before. The record is therefore needed
at S7 within one cycle of the release's start. It becomes current two cycles
after the second burst's first part leaves S3, at SLOTS = 2 with that part
in S6, which is the rule of 8.3. An earlier start with the sum formed late
would gain one cycle, only where S6 and S7 are both empty, and in
back-to-back traffic it would only move the release's cycles onto the bursts
ahead of the pair.

8.5 Departure time and sum
--------------------------

The time bus passes the north pin register and one more register, so the
launch stage sees in cycle m the value of ``time_count`` in cycle m - 2. That
value, taken in the cycle in which the slot holding the packet's first data
word launches, is t_dep (section 3.4 of the interface). For a pair it is
taken with the release's first segment. S8 forms

    sum = old_field + t_dep - t_arr + CAL

once per edited packet, and the editor keeps it with old_field until the
burst's last part has launched. The record terms (old_field, -t_arr, CAL) are
added in carry-save form at S7, and t_dep and the final adder at S8. One
launched part holds the first data word of one packet at most, because at
most one burst opens in a part and a release has its first data word in its
first segment, so one adder serves both slots.

9 Editor and output stage
=========================

S9 writes the sum's bytes over the correctionField's bytes and zeroes the
IPv4 checksum, in each launched slot that holds them. The correctionField
starts at byte 2 or 6 of a word and spans two words, which can be in
consecutive parts. S10 fixes the trailer (interface section 4.2), which is
16-bit aligned and lies in one word.

At SLOTS = 2 the end of one edited packet and the start of another can share
a part, so the editor has a copy for each slot: the decode of the edit
positions, the field and checksum write, the trailer fix, and registers for
the sum and the two one's complement folds. Slot s reads register s only. A
departing slot loads the register of its own slot, and a pair's sum is
loaded into both registers, so that the released burst and the second burst
find it whichever slots they take. The sum register loads as the departing
part moves from S8 to S9, and the fold registers load one cycle later, from
the sum register, as that part moves to S10. A register is loaded again only
by a later departure in its slot or by a later release, which reaches S8 no
earlier than a cycle after the last part that uses the old value, so that
part has passed S9 before the sum changes and S10 before the folds change.

S11 and S12 build the control words. Empty positions become idle control
words. An open word becomes a burst control word with its slot's channel and
SOP. A close word becomes an idle control word with its slot's EOP_Format.
Where a close word of one slot and an open word of the other share a
position, the burst control word carries the EOP_Format too, so that it
closes one output burst and opens the next. The CRC24 is computed after
section 2.3 of the interface, with one set of trees for the part: a span for
every control word back to the previous one, and a running value that
carries an output burst's data words across parts. Each control word's value
is complemented where it closes a burst whose slot's error flag is set. A
core reset sets the running value to the seed, and every output burst after
the reset starts with its open word, so the first output control word after
a reset covers that word alone. S13 holds the east registers, and
``tx_valid`` is high for a launched part.

10 Registers and crossing
=========================

10.1 Core side
--------------

The registers of the interface document's section 5 sit in the core domain.
The core units see CONTROL.EDIT and CAL, and send the register block one event
strobe per counter each cycle (DROPPED takes a count of 0 to 8 words) and
the held count. At SLOTS = 2 both parser copies can write a record in one
cycle, so EDITED and TRAILER_MISSED take a count of 0 to 2, and TRUNCATED
events beyond one a cycle wait, as a release's and its burst's own already
do. HOLDS counts the write of a held burst's first part, and two held bursts
of one part are written in consecutive cycles (section 7), so it takes one
event a cycle at either value.

10.2 Crossing
-------------

A bus access crosses to the core by a four-phase handshake. The bus side
holds address, write flag and write data in registers without reset, which
change only while no request is outstanding. It raises ``request``; the core
side sees it through ``tsu_sync``, performs the access once, holds the read
data and raises ``acknowledge``; the bus side sees it through ``tsu_sync``,
ends the transfer and lowers ``request``; the core lowers ``acknowledge``
when it sees ``request`` low.

10.3 Resets and the crossing
----------------------------

The core's synchronized reset crosses to the bus side through ``tsu_sync``.
While the bus side sees the core in reset, it ends every access with ERROR and
lowers ``request``. After a core reset the core side ignores ``request``
until it has seen it low, so it never repeats an access that was answered
with ERROR. A core reset asserted after the core performed a write still
sets the register to its reset value, so the write took effect wholly and the
reset then cleared it. An hclk reset clears ``request``; if the core had
performed the access it stays performed, and the hold registers, which have
no reset, kept the address and data stable meanwhile. The bus side raises no
new request until ``acknowledge`` is low.

The synchronizer asserts the bus reset through its asynchronous clear, so
it reaches ``request``, which takes it at its D input, and the hold
registers' load at different times, and the two can take it at different
hclk edges. The hold registers therefore load whenever the bus side waits
with ``request`` and ``acknowledge`` low, in the bus reset too, and a
``request`` that rises at such an edge always carries its own access.
Revisions A to C keep the bus reset in the load and can repeat the previous
access there (interface 12). The minimum ``rst_n`` length of
three hclk cycles lets the two-flop synchronizer on the bus side see every
core reset.

11 Design decisions
===================

The hold buffer has one entry per channel, at address = channel, and a
channel's next burst waits at S7 for the release of its held burst. A shared
pool of entries with a queue of later bursts per channel was the
alternative, and it was rejected for the reasons below (design review table,
rows R16 to R21):

* With queues, a busy channel's releases could only use slots that were
  empty at S2, so the pool filled and the block hung. Here a release never
  waits for an empty slot.
* With queues, a later packet's burst end overwrote the context that a held
  burst needed at release. Here the next burst carries the held burst's
  findings in its own record, and no other burst of the channel can come
  between.
* The context write at S4 came before the exit time existed. Here every edit
  of a packet is made within its first burst, or within the held burst and
  the next one, so no edit input is written back behind S7.
* Releases into mid-burst gaps could leave a failed burst with a valid CRC24.
  Here a release runs only ahead of a new burst, with no output burst open.
* A framer gap held an unrelated burst's last segment at S7. With one burst a
  slot, that burst's slot launches on its own.

The cost is that a pair's second burst waits for the release, two to five
cycles, and the parts behind it wait with it. The held bursts are IPv6 event
messages in first bursts shorter than their correctionField or trailer.

The clock tree is not built by hand as a trunk from the north pin to four
quadrant taps with the stage gates below them. The tree builder balances
the branches behind clock gates only when it builds the whole tree itself,
and the block has 17 stage gates and 70 macro port gates. For ``clk`` it
builds a tree of 628 buffers in up to eight levels from a BUFx12f root at
the north pin, with 533 leaf buffers. Every gate is a sink of that tree
with a branch of its own behind it, balanced against the register leaves.
A macro port gate stands beside its macro clock pin, and its branch is the
one BUFx12f that drives the pin (section 2.1).

12 Verification
===============

12.1 Protocol models
--------------------

Two Murphi models are checked by ``make model``. The hold model follows the
held flags, the releases and the channels' next bursts for two channels. It
checks entry ownership, that a release reads only rows already written, the
release length and close position, channel order at the output, and that the
hold buffer can always empty. The context model steps the front's S2 to S5
cycle by cycle, with stalls, the macro's read-before-write and exactly the
forwarding of section 6.2: reads in every cycle a starting part stands in
S2, writes in every cycle a closing part stands in S4, cases 0 to 3 and the
three loads of the bypass register. Each part holds at most one close word
and one open word, so a part of the SLOTS = 2 build can end a channel's
burst and start its next one. The reference applies each write at once, in
stream order, as the part that carries it arrives at S2, and a starting
part notes the reference value of its channel there. A reference written
when the macro is written would not do, because the write of case 0 reaches
the macro after its reader has taken the value. The model checks that
the part takes exactly that value as it moves from S3 to S4. The same file
is checked at SLOTS = 1, where parts hold one control word at most, case 0
and the third bypass load do not exist, and a starting part in S2 waits
while another stands in S3.

The results are below (rumur, four threads, on the models as committed
with this section).

+-------------------------+---------+-------------+---------+----------+
| Model                   | States  | Rules fired | Time    | Verdict  |
+=========================+=========+=============+=========+==========+
| hold                    | 406,039 | 11.6 M      | 106 s   | no error |
+-------------------------+---------+-------------+---------+----------+
| context, SLOTS = 2      | 8,480   | 280,572     | < 1 s   | no error |
+-------------------------+---------+-------------+---------+----------+
| context, SLOTS = 1      | 545     | 14,874      | < 1 s   | no error |
+-------------------------+---------+-------------+---------+----------+

Each model was also run with one rule broken. The hold model failed with the
release after the next burst, a release into any idle granted slot, the held
flag cleared when the release starts, and a release that never starts. The
context model failed, at SLOTS = 2, without case 0, without case 1, without
the bypass load in the cycle of the read, without the hold of a waiting
reader's context, with the bypass register preferred to case 1, and with
case 1 preferred to case 0, and at SLOTS = 1 without case 1 and without the
bypass load in the cycle of the read. Each failure is a sequence of three
or four parts on one or two channels over five to seven cycles, and each is
a case for the testbench's context run. Without the bypass load of every write while a reader
waits in S3, neither build failed. A reader waits there only behind a
stalled S4, whose write case 1 already forwards, so that load is redundant.
It is kept, as in revision A.

The hold model leaves out the front (modelled as a two-burst queue, so record
timing, S1 to S6 and the edits are not in it), the two-cycle grant pipeline
(a grant is free each cycle), the S8 merge, core reset, the held count, the
error flag and the departure time. Rows hold word counts rather than data,
and held lengths are 8, 14, 15 and 32 words. It models the launch stage of
SLOTS = 1, one burst a part, so the two slots at S7, the segments that a
release shares at SLOTS = 2 and two held bursts in one part are not in it.
The context model reduces the 192-bit context to a three-valued field on two
channels, and leaves out open flags, SOP handling, parsing, S0 and S1, and
bursts shorter than the framer's minimum. It takes S5 to S7 as one stage
with a free ready, so the bypass of S5 appears only as stalls, and it checks
the value taken into the burst context, not the pair completion's timing.

Of the SLOTS = 2 design, the context model covers case 0 and the third load
of the bypass register, and the failures above show that each is needed. The
slot assignment at S1, the two record queues, the direct load from S4 into
S6, the two slots at S7 with the segments that a release shares and the
two-cycle write of two held bursts, and the editor copies are in neither
model and rest on the testbench runs. The context rows of the table were
checked again on the model as it stands at commit ccc7a5a, with one thread,
and gave the same counts, and the model again failed without case 0 and
without the third bypass load.

12.2 Testbench
--------------

The self-checking testbench is written from the interface document. The
reference model decides from the input stream which packets are event
messages, where their fields lie, which bursts are held and what the counters
read. The bench drives the ports only, takes t_arr and t_dep from the time bus
it drives, and checks at the east port every data word, edit, control word
and CRC24, the ready latency and the counters. The sign-off command takes
twelve runs at most from one bench, so three runs carry a second part, which
starts after both resets with its own random numbers and is the traffic of
the earlier run of its name. Its nine runs are below.

+------------+--------------------------------------------------------------------+
| Run        | Covers                                                             |
+============+====================================================================+
| workload   | 470 Gb/s offered on 24 channels, 64, 594 and 1518-byte frames in   |
|            | 256-byte bursts, 7% event messages, 2% held, tx_ready pauses,      |
|            | framer gaps; prints ``FIGURE traffic_gbps`` and                    |
|            | ``FIGURE latency_cycles``                                          |
+------------+--------------------------------------------------------------------+
| forms      | every form and event type, look-alikes, all control word           |
|            | positions, carries and borrows, CAL of both signs, EDIT off,       |
|            | EDIT cleared while bursts are held and set again (next burst a new |
|            | packet or the packet's own, at EDIT 0 and 1), IPv6 first bursts of |
|            | 32 words opened alone at position 7, whose closing word five       |
|            | segments on decides the trailer in word 31                         |
+------------+--------------------------------------------------------------------+
| hold       | held first bursts of 8 to 32 words, next burst at every distance,  |
|            | new packet, CRC24 error, not an event, trailer beyond reach,       |
|            | next burst that never comes; then, as a second part, single-bit    |
|            | errors in unheld, held and pair bursts and in control words,       |
|            | failed held bursts whose next burst opens in the same or the next  |
|            | segment, a failed held burst closed at position 0 by the word that |
|            | opens another channel's pair, two to eight wrong control words in  |
|            | one segment                                                        |
+------------+--------------------------------------------------------------------+
| context    | 1 to 4 channels in round robin with 64-byte bursts, all eight      |
|            | control word phases, the sequence of each context model failure    |
|            | (12.1) behind 0, 2 or 3 segments of other traffic, with tx_ready   |
|            | low over swept windows                                             |
+------------+--------------------------------------------------------------------+
| pairs      | segments holding two bursts back to back, releases stacked at      |
|            | the framer's full rate: two pairs in consecutive segments, two     |
|            | held bursts in one segment followed by a pair, held bursts of 16   |
|            | and 32 words whose pair opens at position 1                        |
+------------+--------------------------------------------------------------------+
| edge       | pairs at the spacing limit of 14.3, their second bursts 7 cycles   |
|            | apart, at the full rate and through idle cycles, held bursts of    |
|            | 14, 15 and 22 words; then, as a second part, framer gaps of 0 to 8 |
|            | cycles at every segment boundary and tx_ready pauses of 1 to 8     |
|            | cycles                                                             |
+------------+--------------------------------------------------------------------+
| registers  | each reset at minimum length in every cycle of a write and a       |
|            | read crossing; then, as a second part, every register, sizes,      |
|            | pipelined and waited transfers, counters                           |
+------------+--------------------------------------------------------------------+
| resets     | each reset alone in mid-traffic and together, at minimum length,   |
|            | from a random state, access in the first cycle after               |
+------------+--------------------------------------------------------------------+
| throughput | 64-byte bursts back to back at the framer's full rate on six       |
|            | channels, a burst boundary at every segment position, event        |
|            | messages without holds; prints ``NOTE throughput_gbps`` and        |
|            | fails below the rate of section 14.3 for the SLOTS value built     |
+------------+--------------------------------------------------------------------+

The runs workload, forms, context, pairs, edge and throughput check latency.
In them every unheld burst whose latency exceeds the bound of section 3.3 of
the interface document fails the run, bursts behind a release included. The
other runs report their largest latency only. Every run fails at once when
the unit takes no segment and presents none through 400 granted cycles while
a segment waits at the framer or expected bursts are still to come.

13 Floorplan and power grid
===========================

13.1 Outline and strips
-----------------------

The outline is 1.5:1 with the long edges west and east. Its size follows the
expected final cell area at SLOTS = 2, so that utilization (cells, taps and
macros over the core) ends near 60% after scan, clock tree, hold repair and
routing growth. The growth is taken from the last layout at SLOTS = 1
(commit 9569bda), in which the standard cells grew from 8,249 um2 after
synthesis to 11,504 um2 on the routed database, taps included, a factor of
1.395. The synthesized area at SLOTS = 2 is that of commit ea5b4d2.

+--------------------------------------------------+--------------------+
| Item                                             | Area (um2)         |
+==================================================+====================+
| Macros, 35 x 280.9                               | 9,831              |
+--------------------------------------------------+--------------------+
| Standard cells from synthesis at SLOTS = 2       | 10,507             |
+--------------------------------------------------+--------------------+
| Growth to routing at 1.395, taps included        | 4,150              |
+--------------------------------------------------+--------------------+
| Total                                            | 24,488             |
+--------------------------------------------------+--------------------+
| Core for 60%                                     | 40,813             |
+--------------------------------------------------+--------------------+

At 1.5:1 that core is 164.3 x 248.4 um. On the placement grid it is
164.268 x 248.4 um (40,804 um2, 3,042 sites by 920 rows), and with a margin
of 2.16 um the die is 168.588 x 252.72 um, an aspect of 1.499. The expected
utilization is 60.0%. The outline is fixed with these figures whatever later
RTL changes do to the cell count.

The floorplan follows the data flow from west to east, with the widths below.

+--------+---------+-----------------------------------------------------------+
| Strip  | Width   | Contents                                                  |
+========+=========+===========================================================+
| West   | 38.9 um | west registers, decode, CRC24 check, the three context    |
|        |         | macros in one column at mid height (x = 24.3 um)          |
+--------+---------+-----------------------------------------------------------+
| Middle | 99.2 um | hold arrays along the north and south edges, parser,      |
|        |         | launch stage and editor in the band between (113 um)      |
+--------+---------+-----------------------------------------------------------+
| East   | 26.2 um | control word build, CRC24, east registers                 |
+--------+---------+-----------------------------------------------------------+

Banks 0 and 1 form the north array and banks 2 and 3 the south array. Lane w
of every bank sits in column w, 12.4 um wide: a macro of 8.36 um and a pin
channel of 4.04 um on its west side, because the macro pins face west (R0).
The channels keep general logic at 40% density to leave room for the hold
buffers at the macro inputs. Each macro has a halo of 0.54 um.

The segment buses are spread over the middle half of the west and east edges,
each bit in word order on M4 and M6. The AHB-Lite, time bus, clock and reset
pins sit on the west part of the north edge, and the test pins on the west
part of the south edge. Signals route on M2 to M7 (M1 carries only cell pins
and rails), and M8 and M9 carry power.

13.2 Power grid
---------------

The grid is sized for 150 mW at the typical corner and 0.7 V, which is 214 mA
for each rail, with 1.5 mW (2.14 mA) in each macro. The 3% drop limit is 21
mV. The cells draw 139 mA, which is 4.8 uA/um2 or 2.6 uA for each micrometre
of rail.

+---------+---------------------------------------------------------------------+
| Layer   | Use                                                                 |
+=========+=====================================================================+
| M1, M2  | rails on every row, 18 nm, together 27.9 ohm/um                     |
+---------+---------------------------------------------------------------------+
| M2-M9   | single-cut via stacks at every M9 strap crossing (80.7 ohm a stack) |
+---------+---------------------------------------------------------------------+
| M5      | 0.12 um straps at a 4 um pitch over each macro, onto its M4 pins    |
+---------+---------------------------------------------------------------------+
| M8      | 0.32 um straps on rails of their own net every six rows (1.62 um)   |
+---------+---------------------------------------------------------------------+
| M9      | 0.98 um straps, four to a lane (3.1 um pitch), one VDD and one VSS  |
|         | over every pin channel                                              |
+---------+---------------------------------------------------------------------+

With a stack of each net every 3.1 um along the rails, the rail drop is 0.09
mV and a stack adds 0.65 mV. The M8 straps are kept narrow so that the other
net's stacks pass beside them. The connections from M5 to M8 and from M8 to
M9 use cut pitches of 0.078 um and 0.114 um, which the kit's spacing rules
need. The block is fed at the chip's bumps: one footprint a net on a 50 um
grid, with VSS offset by 25 um in both directions, and pads of 10 um. A trial
analysis on the placed database, with cell power spread by area and fed at
those bumps, gave 1.9% on VDD and 2.4% on VSS. Sign-off's drop check, with the
bumps as its power sources, gave 1.23% on VDD and 1.58% on VSS on the routed
database of revision A (runs, record 17).

14 Budgets
==========

14.1 Stages
-----------

The stage budget at the slow corner is 709 ps less 21 ps of uncertainty and 5%
derate on data and clock paths, which leaves about 540 ps of logic after
clock-to-output and setup. A macro read (218 ps at typical, plus the 10%
derate that a typical-only view carries) and the 192-bit context select fit
one stage. A macro input path also carries about 100 ps of hold buffers and
the macro's setup, which synthesis reserves as a margin. The CRC24 trees are
split over S2 to S4 at the input and S11 to S12 at the output.

14.2 Ports and clocks
---------------------

Port budgets are 284 ps west, 461 ps east, 355 ps for the time bus and 900 ps
for AHB-Lite, counted from the mean clock arrival at the registers. Every
segment-bus port has its own register at the pin. The gearbox ready crosses
two registers before the launch stage, which sets the ready latency at 8.
The clock arrival at every port register must lie within 5% of the period
(35 ps for ``clk``) of the mean, at every corner.

The constraints of both modes limit the slew at every pin of both clock
networks to 70 ps (``set_max_transition -clock_path``). The limit binds at
the slow corner, where every edge is slowest, and the tree is built to meet
it there. It is derived from the clock pins that the tree drives and from
the period, with the SS figures below (LVT, rising data, 2.9 fF on the
flip-flop output).

+-----------------------------+----------------------------------------------+-----------+
| Need                        | Figure                                       | Bound     |
+=============================+==============================================+===========+
| Macro clock pins            | No limit of their own. The view's default    | 227 ps    |
| (``rclk``, ``wclk``)        | limit is 227 ps, and its tables, from 9 to   |           |
|                             | 227 ps, do not change with slew.             |           |
+-----------------------------+----------------------------------------------+-----------+
| Flip-flop and clock gate    | Limit 320 ps, tables from 5 to 320 ps. The   | 320 ps    |
| clock pins                  | minimum pulse width follows the slew above   |           |
|                             | 40 ps, against a high phase of 354 ps.       |           |
+-----------------------------+----------------------------------------------+-----------+
| Time lost in a stage        | From 20 to 70 ps of clock slew, SDFHx1 adds  | 70 ps     |
|                             | 9 ps of clock-to-output and 10 ps of setup,  |           |
|                             | and ICGx4 8 ps of enable setup.              |           |
+-----------------------------+----------------------------------------------+-----------+

The pins would accept 227 ps, so the period sets the limit. At a tenth of the
period, rounded down to 70 ps, an edge takes a fifth of the high phase, and a
stage loses about 19 ps (under 3% of the period) against sharp 20 ps edges.
Shift mode keeps the same limit, because it runs on the same tree. The
sign-off limit of 60 ps at the register and macro clock pins at the typical
corner is checked as well.

The own clock check (``make clock-check``) walks both trees from their
ports on the final layout and reads the slew at every pin (buffers, gates,
other logic, register and macro clock pins) with the extracted parasitics,
in each mode at SS, FF and TT. It fails on any pin over the mode's limit,
on a pin without a reading, and on a missing mode or corner. In shift mode
the macro port branches carry no clock, because the macro enables are held
low, and their pins are judged all the same. The tree of commit c6b021f
gives the figures below, which are the same in both modes.

+--------+---------------------------+-----------------------------------+------------------------+
| Corner | Worst slew, any tree pin  | Pin                               | Pins over 70 ps        |
+========+===========================+===================================+========================+
| SS     | 62.7 ps                   | a hold macro port gate, ``CLK``   | 0 of 15,895            |
+--------+---------------------------+-----------------------------------+------------------------+
| TT     | 44.2 ps                   | a leaf buffer input               | 0 of 15,895            |
+--------+---------------------------+-----------------------------------+------------------------+
| FF     | 40.9 ps                   | a leaf buffer input               | 0 of 15,895            |
+--------+---------------------------+-----------------------------------+------------------------+

At TT the register and macro clock pins see at most 37.3 ps.

14.3 Throughput and latency
---------------------------

The framer's full rate is one segment a cycle, 722 Gb/s of word positions at
709 ps. At SLOTS = 1 every burst boundary that falls inside a segment costs
one cycle at S1. A 256-byte burst with its control word takes 33 word
positions, 4.125 segments, plus one cycle, which carries 32 x 64 bits in
5.125 cycles, or 564 Gb/s. Back-to-back 64-byte bursts take nine positions
each, so eight of them fill nine segments, of which eight hold a boundary.
At SLOTS = 1 those take 17 cycles, 340 Gb/s, and ``rx_ready`` holds the framer
to that rate. At SLOTS = 2 no segment is split, so the nine segments take
nine cycles and the unit carries one segment a cycle, 642 Gb/s of data
words, the framer's full rate. The rates for bursts back to back are below.
They hold for bursts whose edits are decided within two cycles of their
start (three at SLOTS = 1, interface 3.3). Back-to-back IPv6 event messages
of 32 words decided in their last word carry less, about 0.66 segments a
cycle at either value, a figure that the bench does not measure. At 709 ps that is about 477 Gb/s of word positions
and 462 Gb/s of data words, which still meets the 450 Gb/s.

+---------------------------------------+----------------+----------------+
| Bursts back to back                   | SLOTS = 1      | SLOTS = 2      |
+=======================================+================+================+
| 64 bytes                              | 340 Gb/s       | 642 Gb/s       |
+---------------------------------------+----------------+----------------+
| 256 bytes                             | 564 Gb/s       | 700 Gb/s       |
+---------------------------------------+----------------+----------------+
| 256 bytes, IPv6 event messages        | about 462 Gb/s | about 462 Gb/s |
| decided in their last word            |                |                |
+---------------------------------------+----------------+----------------+

At SLOTS = 1 the unit therefore meets the 450 Gb/s of a 400GbE port only for
traffic framed in bursts of about 128 bytes or more on average, and at
SLOTS = 2 for bursts of any size. At either value a release takes
floor((n + 1) / 8) + 1 launch cycles of its own for a held burst of n words,
and two held bursts in one part cost one cycle at SLOTS = 2 (section 7).
These take east port slots or framer cycles only for the rare held bursts.

A part that meets no wait takes 13 cycles from the west register to the east
register at SLOTS = 1 and 12 at SLOTS = 2. A wait at S7 adds its length to
every part behind it until gaps from the framer absorb it. In traffic
without errors the waits are a pair's release and, at SLOTS = 1, the split
of every segment that ends one burst and starts another. In back-to-back
traffic the pair's second burst, and every burst behind it, is later by the
cycles below, where r = floor((n + 1) / 8) + 1 is the release's length for a
held burst of n words and p is the position of the second burst's open word.

+----------------------------------------------+-------------+---------------+
| Part holding the second burst's open word    | SLOTS = 1   | SLOTS = 2     |
+==============================================+=============+===============+
| another burst ends there at p = 0            | 1 + r       | r             |
+----------------------------------------------+-------------+---------------+
| another burst ends there at p >= 1, and      | 1 + r       | r             |
| (n + 1) mod 8 < p                            |             |               |
+----------------------------------------------+-------------+---------------+
| another burst ends there at p >= 1, and      | 1 + r       | 1 + r         |
| (n + 1) mod 8 >= p                           |             |               |
+----------------------------------------------+-------------+---------------+
| the held burst itself ends there             | 1 + r       | 1 + r, or r   |
|                                              |             | where p = 0   |
|                                              |             | or            |
|                                              |             | (n + 1) mod 8 |
|                                              |             | < p           |
+----------------------------------------------+-------------+---------------+

The table holds for held bursts of 8 to 15 words. For 16 to 22 words it is
not a bound. A release can cost one cycle more than the table gives, and
the cost depends also on the length of the other channel's burst ahead,
which the table leaves out.

Where the burst ahead ended in an earlier segment and S7 is empty, the
release starts from S6 and the empty cycles come off r. For held bursts of 8
to 14 words (r = 2) the worst case is 13 + 1 + 2 = 16 cycles at SLOTS = 1
and 12 + 1 + 2 = 15 at SLOTS = 2. The input of the workload run, as
generated at this commit, holds 20 pairs, all with held bursts of 8 to 10
words and none in which the held burst ends in the second burst's part. Six
of them have 1 <= p <= (n + 1) mod 8 and cost three cycles in back-to-back
traffic, and the other 14 two. At SLOTS = 2 every pair's second burst and
every burst behind a release is therefore within 15 cycles, with no cycle to
spare in those six cases. At SLOTS = 1 the same run measured 16 (runs,
record 04). Held bursts of 15 words or more cost one more cycle for every
further eight words at either value, because the release fills that many
east port slots.

These counts assume that the front holds no backlog when the release
begins. A gearbox pause fills the front, and the parts inside it then pass
the skid register of S0 at SLOTS = 1, or S5 at SLOTS = 2, which costs them
a counted cycle until a gap from the framer empties it (4.1, 4.6). A release
that falls on such parts adds its cycles to that, so the bound of 15 rests on
the workload's traffic rather than on construction.

Releases that stack break the bound by construction, whatever the framer's
gaps. Two pairs back to back, each with a held burst of 8 to 10 words, give
12 + 3 + 3 = 18 cycles for the second pair's burst and the burst behind it.
Two held first bursts in one part followed by a pair give 12 + 1 + 3 = 16,
and a held burst of 16 words with p = 1 gives 12 + 4 = 16. A release must
precede its channel's next burst, and every part already in the front is
behind it, so no arrangement of the launch stage removes these cycles. The
bound could be met only by holding the framer back before such parts enter
S0, which is backpressure that revision A does not apply, or by queuing the
bursts behind a release in the hold buffer, which section 11 rejects. The
pairs and context runs hold such cases and fail on the bound, and the miss
stands in the pending list of the sign-off configuration. At SLOTS = 2
(commit ea5b4d2) the workload run's largest latency is 15 cycles, and the
pairs and context runs reach 20 and 19 cycles (runs, record 09). At SLOTS = 1
both reach 20 cycles.

The bound therefore depends on the traffic. At the framer's full rate,
with the gearbox ready in every cycle, every release segment takes an east
port slot that an input segment needed, so the cycles of releases that fall
close together add up on the parts in the front, and no pipeline depth keeps
every unheld burst within 15 cycles without backpressure. The 12-cycle path
leaves 3 cycles. Revision A needs the traffic to meet both conditions below
to keep the bound, in which c is a release's cost from the table above, r or
1 + r.

* Every release costs 3 cycles at most. The table gives this for held bursts
  of 8 to 15 words in every position.
* A pair's second burst arrives 7 cycles or more after the previous pair's
  second burst, idle framer cycles included. A part reaches S7 six cycles
  after it arrives. In the first cycle of a release S6 stalls and S5 fills,
  and from then on the S5 rule of 4.6 keeps later segments at the framer
  until a gap has emptied S5. A burst that arrives 7 cycles or more after the
  previous pair's burst therefore meets its own pair's release alone. At the
  full rate this is 56 word positions between the two bursts' control words.
  A framer that sends two pairs closer must leave the missing cycles idle.

The conditions are needed, but they do not assure the bound. Traffic that
meets both still exceeds 15 cycles in the cases below:

* a release that falls on parts backed up by a gearbox pause (above);
* pairs whose releases start later after their second burst each time,
  which the spacing argument above does not cover;
* two held first bursts in one part (above);
* held bursts of 16 words or more.

The edge run sends pairs at exactly this spacing, at the full rate and with
idle cycles between back-to-back pairs, with held bursts of 14 and 15 words
at every position of the second burst's control word. It also sends held
bursts of 22 words whose second burst opens at position 0 behind another
channel's burst. The table is not a bound there, so for these the run
covers only the lengths of the bursts ahead that it carries. It passes at
SLOTS = 2 with a largest latency of 15 cycles. With the pairs 6 cycles apart
it failed at 18 cycles on 26 bursts. A framer that cannot keep to the
conditions can use revision B's threshold, which takes framer cycles for
releases (16.1), but the threshold runs there show that this does not
restore the bound for the bursts already in the unit.

Where the gearbox withholds slots, the front fills and its releases stand
one behind another. A burst then waits for every granted cycle that the
parts and releases ahead of it take, so its latency is set by how many can
stand there. At SLOTS = 2, when the burst's closing control word is
transferred in cycle t, its part enters S0 and at most seven parts stand
ahead of it, in S1 to S7 (the skid register fills only behind a cut, 4.1).
A part holds one open word at most, so at most seven releases stand ahead,
the burst's own included. In a filled front S7 uses every granted cycle,
and a part with its release takes four at most: the older and the younger
slot launched apart and a release of two segments, or, for a held burst of
15 words, a release of three segments of which one carries a slot of the
part (8.3). The count of interface 3.3 starts at launch cycle t - 4, whose
segment is on ``tx_data`` in cycle t + 2 (8.2). At most
four granted cycles from then on go to parts that have left S7 by cycle
t + 1, because a part still in S7 in cycle t would leave S0 to S5 full
behind it, and the framer could not transfer the closing word in that
cycle. With the burst's own closing word this gives 4 + 7 x 4 + 1 = 33
cycles. Seven parts in a row that each open a pair do so at rising
positions, because every pair's burst carries 8 data words or more, and the
seventh at position 6 at most, because its burst closes in the next part.
One of them therefore opens at position 0, and with a held burst of 14
words or fewer that part takes three cycles, which gives 32.

At SLOTS = 1 the closing part waits in one S0 register while the other
holds a segment of up to two parts, so at most nine parts stand ahead of it
with S1 to S7. A part that opens a burst is followed by one that does not,
so at most five releases stand ahead. Each part takes one granted cycle and
each release r, which with four cycles before t, as at SLOTS = 2, gives
4 + 9 + 5 x 3 + 1 = 29 cycles, or 24 with held bursts of 14 words or fewer
(r = 2). A fifth cycle before t would need a part to leave S7 in cycle t,
which moves the first part of the S0 segment on and leaves at most eight
parts and four releases ahead, fewer cycles in all.

The probe of runs, record 27, reaches both counts. Held first bursts of 15
data words on 16 channels are followed by the 16 next bursts of 8 data
words back to back, the first opening at position 7 and each control word
7 cycles or more after the previous one, while the gearbox raises
``tx_ready`` in 5 cycles of every 40. At SLOTS = 2 the 16th burst's closing
control word is on ``tx_data`` 244 cycles after its transfer, 33 cycles
once the withheld slots are taken off, and at SLOTS = 1 the same input
reaches 29. With held bursts of 14 words it reaches 32 and 24. The context
and pairs runs, at the framer's full rate, measure 19 and 20 cycles at
SLOTS = 2 and 20 at SLOTS = 1, below these counts.

14.4 Size
---------

Both values were synthesized from the RTL of commit ea5b4d2 with the same
script and settings, the value passed in the header (runs, record 09). At
SLOTS = 2 the second parser and editor copies, the second record queue, the
per-slot fields of every stage from S1 to S13, the slot selects at S8, the
case 0 forwarding and the bypass of S5 are added. The CRC24 trees, the
context and hold stores, the launch sequencer, the time bus and the register
block are shared. The counts are below.

+-----------------------------------------+-------------+-------------+
| Count, commit ea5b4d2                   | SLOTS = 1   | SLOTS = 2   |
+=========================================+=============+=============+
| Cells after synthesis                   | 54,482      | 69,677      |
+-----------------------------------------+-------------+-------------+
| Flip-flops after synthesis              | 14,517      | 17,161      |
+-----------------------------------------+-------------+-------------+
| Cell area after synthesis, macros in    | 18,172 um2  | 20,338 um2  |
+-----------------------------------------+-------------+-------------+
| Cells on the routed database            | not built   | 95,634      |
+-----------------------------------------+-------------+-------------+
| of which taps and end caps              | not built   | 12,239      |
+-----------------------------------------+-------------+-------------+

The requirements expect about 52,000 instances at SLOTS = 1 and 78,000 at
SLOTS = 2. SLOTS = 2 is nearer, and the block is built at that value. Its
synthesized count is 11% under the expectation, and the planned size is
therefore corrected to about 70,000 cells after synthesis and about 83,000
placed cells without taps. The frozen RTL of b5086c1 synthesizes to 70,628
cells with the 35 RAM macros, which the synthesis report counts, and 70,593
without them, which is the sign-off's figure ``synth_cells``. It routes to
96,415 cells, of which 12,239 are taps (runs, record 11). No logic was added
or removed to meet the expectation.

15 RTL freeze
=============

The RTL is frozen at revision A, SLOTS = 2, at commit b5086c1 (the held
count correction of 16.6 after the first SLOTS = 2 sign-off), with the
outline below, which
joins the targets of the limits from here on. A later change to the RTL
needs a reason from a report, a review or a failing test, and the functional
change of revision B is made as an ECO on the frozen database.

+------------------+-----------------------------+
| Outline          | Value                       |
+==================+=============================+
| Die              | 168.588 x 252.720 um        |
+------------------+-----------------------------+
| Die area         | 42,606 um2                  |
+------------------+-----------------------------+
| Core             | 164.268 x 248.400 um        |
+------------------+-----------------------------+
| Core area        | 40,804 um2                  |
+------------------+-----------------------------+
| Aspect, N-S/E-W  | 1.499                       |
+------------------+-----------------------------+

16 Revision B
=============

16.1 Function
-------------

Revision B is the next stepping of the block. It is made as an ECO on the
routed revision A database (section 15), from revision A's RTL with the patch
of section 16.6. It adds a programmable threshold on the held count. While the
count is above the threshold, every segment that a release launches also takes
one cycle from the framer, in which ``rx_ready`` is low. While the count is at
or below the threshold, the new ready term is inactive.

From a core reset on, as long as the threshold holds 128 or more (its reset
value included), the term is never active and revision B behaves as revision A
cycle for cycle at every port. Only the ID register and the word at offset 0x014
read differently.
Once a release has taken framer cycles, the stream runs later than it would in
revision A, so with a lower threshold the cycles at the ports, and the departure
times taken in them, differ from revision A's from then on, also while later
releases stay at or below the threshold.

The requirements ask that a release above the threshold take the segment and
lower ready to the framer for that cycle. Here that is read as one framer cycle
for each release segment, four cycles before the segment is on ``tx_data``
(16.4), and not in the segment's own cycle. The release is decided at S7, six
cycles ahead of the east pins, and a registered flag can lower ``rx_ready`` two
cycles after that at the earliest. At SLOTS = 2 a segment that carries a
release's words together with another burst's close word or the waiting slot's
first words (8.3) is one release segment and takes one framer cycle, so a
release takes as many framer cycles as at SLOTS = 1.

A release in this design never waits for an empty slot. It runs directly ahead
of its channel's next burst (8.3) and launches its segments in cycles of its
own, while the parts behind it wait at S7. In revision A the elastic front
absorbs those cycles and lowers ``rx_ready`` only once S0 is full (4.1).
Revision B cannot bring a release forward. It charges the release's cycles to
the framer as they are spent, so that the front does not fill up behind the
releases while many entries are held. Parts that are already in the front when
a release starts still wait for it, so the conditions on the traffic of
section 14.3, and the cases in which traffic that meets them exceeds the
bound, apply to revision B unchanged.

The context and pairs runs were made again on revision B with HELD_THRESHOLD
written before traffic, at 0, so that every release takes its framer cycles,
and at 1 (16.2). The table gives what the bench measured on revision B's RTL
(bench of commit bb10097).

+----------------+------------------+----------------------+-----------------+--------------+
| Run            | Release segments | rx_ready low for     | Largest latency | Bursts over  |
|                | taking a cycle   | revision A's reasons |                 | 15 cycles    |
+================+==================+======================+=================+==============+
| context, reset | 0 of 1,392       | 837                  | 19              | 325 of 2,782 |
+----------------+------------------+----------------------+-----------------+--------------+
| context, 1     | 206 of 1,392     | 737                  | 19              | 330 of 2,782 |
+----------------+------------------+----------------------+-----------------+--------------+
| context, 0     | 1,392 of 1,392   | 583                  | 19              | 338 of 2,782 |
+----------------+------------------+----------------------+-----------------+--------------+
| pairs, reset   | 0 of 24          | 29                   | 20              | 25 of 650    |
+----------------+------------------+----------------------+-----------------+--------------+
| pairs, 1       | 8 of 24          | 21                   | 20              | 23 of 650    |
+----------------+------------------+----------------------+-----------------+--------------+
| pairs, 0       | 24 of 24         | 13                   | 20              | 18 of 650    |
+----------------+------------------+----------------------+-----------------+--------------+

The threshold does what it is for. Each release segment above it takes its
framer cycle as it launches, and the cycles in which the full front lowers
``rx_ready`` later, for revision A's reasons, fall from 837 to 583 in the
context run at 0. It does not keep the latency bound under stacked releases.
The framer cycle comes two cycles after the launch, and the bursts that miss
the bound are those already in the front when the second of two close
releases starts, so the threshold cannot shorten their waits. The largest
latencies stay at 19 and 20 cycles. The number of late bursts changes (325 to
338 in the context run, 25 to 18 in the pairs run at 0), since the taken
cycles move the later traffic against the releases, which is reasoned and
not traced. Every late burst in these runs had a release while it was in the
unit. Because the sign-off bench takes twelve runs at most, revision B's bench
carries the four as the parts of one run, stacked, each part after both
resets. Its parts gave 338, 342, 18 and 23 late bursts at the same largest
latencies (runs, record 15), the
second context part differing from the run of its own because it starts from
the resets. The run stands in the pending list of revision B's sign-off
configuration.

16.2 Registers
--------------

The count is the existing HELD register, and the threshold is a new register
in the word that revision A leaves reserved. The hold buffer has one entry per
channel, and an entry holds exactly one burst, so the bursts in the hold buffer
that HELD reports are the entries in use. A second count register would only
copy the same flip-flops into eight more, and keeping HELD leaves revision A's
software correct. ID changes so that software can tell the steppings apart. The
registers that revision B changes are below.

+--------+----------------+------+------------+---------------------+---------------------------+
| Offset | Name           | Type | Reset      | Revision A          | Revision B                |
+========+================+======+============+=====================+===========================+
| 0x000  | ID             | RO   |            | 0x54535541 (TSUA)   | 0x54535542 (TSUB)         |
+--------+----------------+------+------------+---------------------+---------------------------+
| 0x010  | HELD           | RO   | 0          | bits 7:0, held      | unchanged                 |
|        |                |      |            | count, 0 to 128     |                           |
+--------+----------------+------+------------+---------------------+---------------------------+
| 0x014  | HELD_THRESHOLD | RW   | 0x00000080 | reserved, reads 0   | bits 7:0, threshold, 0 to |
|        |                |      |            |                     | 255 (bits 31:8 read 0)    |
+--------+----------------+------+------------+---------------------+---------------------------+

The count reaches 128 when every channel has a held burst, which takes eight
bits. The threshold also has eight bits, so that it can hold a value that no
count exceeds. Its reset value, 128, is the smallest such value, and every value
from 128 to 255 leaves the block as revision A. At 0 every release takes framer
cycles, because the count includes the entry being released (16.3).

A threshold of 1 charges only the releases that see another held burst in the
count. Such a release has another release still to come, which is the case in
which releases can stack (14.3), while a release that is alone in the count
takes no framer cycle. The threshold runs use 0 and 1 (16.1).

16.3 Held count
---------------

The count is the number of held flags that are set (section 7), kept in
tsu_hold as in revision A. A flag change requested by the launch stage is
applied one cycle later, and the count follows one cycle after that. The count
changes as below, where w is the cycle in which a held burst's first part is
written at S7 and e the cycle in which the last segment of its release is
launched.

+-----------------------------------------------+----------------------------+
| Event                                         | Count                      |
+===============================================+============================+
| first part of a held burst written in cycle w | one more from cycle w + 2  |
+-----------------------------------------------+----------------------------+
| last segment of a release launched in cycle e | one less from cycle e + 2  |
+-----------------------------------------------+----------------------------+
| core reset                                    | 0                          |
+-----------------------------------------------+----------------------------+

Later parts of a held burst and the other segments of a release leave the count
as it is. A first part of a held burst is never written in a cycle in which a
release launches a segment, at either SLOTS value, so a set and a clear never
meet and the count moves by one at most in a cycle. While a release runs, S7
holds nothing or the waiting slot's part. That part's older slot has left
before the release started, or leaves with its first segment as a lone close
word (8.3), and the waiting slot holds the part's only open word, so no other
held burst starts in the part. Where the waiting slot is itself held, as a
pair's second burst with SOP, its first part is written in the cycle after the
release's last segment at the earliest (5.1). A held burst whose next burst
never comes stays in the count until a core reset.

HELD reads the count through a register of its own in tsu_regs. A read that the
core performs in cycle p (10.2) therefore returns the count of cycle p - 1, and a
read performed in the cycle in which the count changes returns the value before
the change.

The count that a release sees follows the input stream. A held burst has nine
positions at least (its open word and eight data words), so it spans two parts
or more, and its first part leaves S7 a cycle or more before its last part. A
release launches its first segment only in a cycle after every earlier burst's
last part has left S7 (8.3), so the first part of every earlier held burst was
written two cycles or more before, and the count of that cycle includes it. The
lone close word that can leave with a release's first segment at SLOTS = 2
writes nothing, and its burst's first part lies two parts or more ahead of it.
A release that ended in cycle e is followed at S7 by its pair's second burst,
whose last part leaves in cycle e + 1 at the earliest, so the next release
launches in cycle e + 2 or later, when the count no longer includes the first.
No hold write falls in a release's launch cycles. In every launch cycle of a
release the count is therefore the same. It equals the number of channels whose
last burst ahead of the pair's second burst in the input stream, since the last
core reset, is held, the released channel included.

A release that started from S6 while S7 still wrote the last part of a held
burst would break this. With a held first burst of 8 words on channel X, opened
at position 0 of a segment and closed at position 1 of the next, where the same
control word opens the pair's second burst on channel Y, the release of Y would
launch in the cycle in which X's second part is written, one cycle before X is
in the count. The rule of 8.3 that S7 holds nothing but dropped slots keeps the
release back by that cycle.

16.4 Ready term
---------------

In every cycle m in which the launch stage launches a release segment (a
release cycle with a slot grant, 8.2 and 8.3), it compares the count of cycle m
with HELD_THRESHOLD. A flag at the launch stage is loaded at every edge, without
an enable, with the result of that compare, and with 0 in every cycle that
launches no release segment. It is high in cycle m + 1 where the count of cycle
m is greater, and in no other cycle for that segment, so it is high for exactly
one cycle for each segment above the threshold. tsu_rx clears ``rx_ready`` at
the edge that ends cycle m + 1, so ``rx_ready`` is low in cycle m + 2. The
segment leaves the east register in cycle m + 6 (8.2). At the ports
``rx_ready`` is therefore low four cycles before each such release segment is
on ``tx_data``, and the framer's transfer of that cycle waits. The release
takes the east port slot that the gearbox granted for the segment and the
framer cycle four cycles before it.

The flag must not keep its value while the launch stage waits. A flag with a
load enable tied to a launch would stay set when the pair's second burst is
held and written instead of launched, and ``rx_ready`` would then stay low with
nothing left to release, which stops the framer for good. The flag therefore
has no enable, and it sits on a clock leaf without a stage gate (16.6).

The flag has a register of its own because the launch stage lies in the middle
band and the ``rx_ready`` register at the west pins (13.1). The wire between
them gets a whole cycle instead of sharing one with the release decision, which
costs one cycle between the launch and the framer cycle that it takes.

The term is one more condition for ``rx_ready`` low, beside the full S0 of
revision A (4.1) and, at SLOTS = 2, the S5 rule of 4.6. A cycle in which several
of them hold is one low cycle, so their cycles do not add up, and revision B
never raises ``rx_ready`` in a cycle in which revision A's conditions lower it.
Release cycles without a grant launch nothing and take no framer cycle. Above
the threshold each of the floor((n + 1) / 8) + 1 segments of a release of n
words lowers ``rx_ready`` in one cycle, at either SLOTS value (16.1). Where
``rx_ready`` is low in that cycle for one of revision A's reasons too, no further
cycle is taken, so the low cycles of a run are not the sum of revision A's and
the release segments'.

16.5 Threshold writes
---------------------

A write to HELD_THRESHOLD is performed in one core cycle p (10.2), and the
register holds the new value from cycle p + 1. The compare is made for each
launched segment, so release segments launched up to cycle p use the old value
and those from cycle p + 1 the new one. A release that is launching in cycle p
can thus take framer cycles for some of its segments and not for the others. All
eight bits load at one edge, so no segment is compared with a mixed value. A
write that an hclk reset cuts short is performed wholly or not at all (10.3),
so the compared value either stays the old one or changes once, as above. A
core reset sets the threshold to 128 and clears the flag, and ``rx_ready`` is
low throughout the reset on its own account.

16.6 Implementation as an ECO
-----------------------------

Revision A's RTL and scripts stay as they are. The RTL change of revision B is
the patch ``eco/0001-held-threshold.patch``, a unified diff against the
revision A RTL that the ECO flow applies to a copy of the tree. It changes the
units below. The cell counts are the differences that each unit shows when it
is synthesized alone at SLOTS = 2, without timing constraints, with and
without the patch (commit 606fe2b).

+---------------------+-----------------------------------------------+------------+-------------+
| Unit                | Change                                        | Flip-flops | Other cells |
+=====================+===============================================+============+=============+
| tsu_regs            | HELD_THRESHOLD with its write decode and read | 8          | 36          |
|                     | select, ID value                              |            |             |
+---------------------+-----------------------------------------------+------------+-------------+
| tsu_launch          | compare of the count with the threshold, the  | 1          | 44          |
|                     | flag behind each release launch, and the held |            |             |
|                     | flag copy of a part that arrives as its       |            |             |
|                     | channel's release ends                        |            |             |
+---------------------+-----------------------------------------------+------------+-------------+
| tsu_rx              | one more term at the input of the rx_ready    | 0          | 5           |
|                     | register                                      |            |             |
+---------------------+-----------------------------------------------+------------+-------------+
| tsu, tsu_front,     | wires for the threshold, the count and the    | 0          | 0           |
| tsu_back            | flag                                          |            |             |
+---------------------+-----------------------------------------------+------------+-------------+

The whole block, synthesized at the slow corner with its constraints, grows
from 69,677 to 70,566 cells (17,161 to 17,170 flip-flops, 20,338 to 20,394
um2) at the same commit. Most of that difference is synthesis re-optimizing
logic that the patch leaves unchanged, which the ECO does not repeat.

The register inputs that change are those of the nine new flip-flops, of
``rx_ready``, of the held flag copy ``s7_flag`` in tsu_launch and of bits 7:0 of
the read data register in tsu_regs, whose bits 1:0 also carry the new ID. The
compare takes the count register that tsu_hold already has. The new flip-flops
are clocked by ``clk`` and reset with the core, as the registers beside them
are, so they can join those registers' clock leaves and scan chains. The
threshold loads through its write enable and can take any ``clk`` leaf of the
register block. The flag loads at every edge and must join a leaf that no stage
clock gate drives, such as that of the S7 registers, which have no gate. Behind
a stage gate it would keep its value while the stage waits, which is the stall
of 16.4.

The held count at SLOTS = 2 depends on a correction that revision A's RTL
carries. The count follows the launch stage's copy of each flag that it
changes, taken when a part arrives at S7. Because the waiting slot can leave
with a release's last segment (8.3), the next part can arrive in the cycle in
which its channel's flag is cleared while its lookup still found the flag set.
Where that part started the channel's next held burst, tsu_hold took the set
for a flag already set and did not count it, the burst's release later counted
down, and HELD read 0xFD at the context run's register checks (bench of commit
34b7ccd). In revision B such a count, read as 255, would lower ``rx_ready`` at
the reset threshold. The copy now reads clear when the releasing channel is the
arriving part's. At SLOTS = 1 a part never arrives in a release's last cycle,
so the correction has no effect there.

16.7 Dependence on the two-slot design
--------------------------------------

The patch is written against the revision A RTL that takes SLOTS = 1 or 2, and
the same patch serves both values. The text of this section holds at both, and
it rests on the SLOTS = 2 design of sections 4.6, 5.1, 7, 8.1 and 8.3 in the
points below, which must be checked again if that design changes.

* A set and a clear of held flags never meet in one cycle (16.3), because the
  only held burst that can start in the waiting slot's part is the waiting slot
  itself, which is written after the release ends (5.1). Revision A's tsu_hold,
  which takes one flag change a cycle, serves at both values as long as that
  order holds.
* A release shares its first segment with a lone close word and its last with
  the waiting slot (8.3). Each is one launch cycle, so a release takes as many
  framer cycles as at SLOTS = 1.
* The bounds of 16.3 use the release rules of 8.3 (every older slot has left,
  and a start from S6 only while S7 holds nothing but dropped slots) and the two
  parts of a held burst, which hold at both values.
* The S5 rule of 4.6 lowers ``rx_ready`` on its own terms, and the ready term
  is combined with it as with the full S0.
* The six cycles from launch to the east register (8.2) are the same at both
  values, because the back end is.
* The count takes the launch stage's copy of each flag it changes, so a part
  that arrives in the cycle in which its channel's release ends must see the
  flag clear (16.6).

16.8 Verification
-----------------

The reference model takes the revision as a flag (``--revision B`` of the case
generator). In revision B it reads ID as 0x54535542 and keeps HELD_THRESHOLD.
For every released burst it records the count of its release, taken at the
pair's second burst in stream order (16.3), and gives each of the release's
floor((n + 1) / 8) + 1 segments a mark of its own, since the threshold is
compared for each segment (16.5). The marks are below.

+--------+------------------------------------------------------------------+
| Mark   | Rule for the release segment on ``tx_data`` in cycle c           |
+========+==================================================================+
| above  | ``rx_ready`` is low in cycle c - 4                               |
+--------+------------------------------------------------------------------+
| below  | the segment lowers ``rx_ready`` in no cycle                      |
+--------+------------------------------------------------------------------+
| either | a threshold write may fall in the release, and the old and new   |
|        | values decide differently; the bench applies the window of the   |
|        | interface document's section 8.4, since it drives the write      |
+--------+------------------------------------------------------------------+

A threshold write made while traffic flows (``write_threshold_live``) first
drains the stream, and every release up to the next drain may see either
value. The case file carries, for each released burst, the count (piece bits
167:160), the marks (two bits a segment from bit 168, in launch order) and, as
summaries, a bit for every segment above (140) and for any segment marked
either (141). Revision A's case files do not change with the flag. Because
revision A's own low cycles can coincide with those of the marks (16.4), the
number of low ``rx_ready`` cycles is checked per segment and not as a total.

The bench change of revision B is the patch ``eco/0002-bench-threshold.patch``,
applied after the RTL patch. It sets the bench's copy of the ID value, sets the
threshold of the workload run to 0 so that every release there takes its framer
cycles, regenerates the case files with ``--revision B``, and adds the checks
below to every run.

* Each release segment is checked against its mark. For a segment marked
  either, the bench takes the write from its own record of the bus: a compare
  in cycle c - 6 before the write's address phase takes the old value, one
  after the end of the transfer the new value, and in between the value changes
  once. The mark must also agree with the values that the bench wrote.
* Every low ``rx_ready`` cycle outside a core reset must be cycle c - 4 of a
  release segment, or follow a transfer or another low cycle, which is how
  revision A's own low cycles arise (S0 full, or S0 to S5 full at SLOTS = 2).
  Cycles with ``rx_ready`` high and no transfer between them keep that excuse,
  because they add no part while a stalled back end keeps the stages full. The
  resets run in the sign-off's simulator showed such a low cycle at SLOTS = 2
  after a start from random register values. In stretches that the case file marks as below capacity (framer gaps of two
  cycles or more, no gearbox pauses) only a release segment may explain one.
* The count in the case file for each release, and every HELD read made in
  traffic, must lie within bounds taken from the cycles at the ports
  (interface document, section 8.2).
* A release of n words takes floor((n + 1) / 8) + 1 segments in consecutive
  granted cycles.

The twelfth run, threshold, covers thresholds of 0, 1, 2, 3, 6, 127, 128 and
255, counts one below, at and one above each of 1, 2, 3, 6 and 127, and counts
of 128. It releases bursts of 8, 9, 14, 15, 16, 22, 23, 24, 30, 31 and 32
words, makes the case of 16.3 twelve times with the threshold at the count
without the held burst, and sends 30 packets on one channel whose next held
burst follows each release directly, at thresholds of 128 and 0. It makes 25
writes of HELD_THRESHOLD while five-segment releases leave, one for each drain,
because the model compares the value before a drain's first write with its
last one. It also reads HELD in traffic and ends with a core reset, after which
the threshold reads 128.

The results of the tree with both patches at commit 606fe2b are below. The
workload run is not one of the short runs made at SLOTS = 1.

+------------+------------------------------------+------------------------------------+
| Run        | SLOTS = 2                          | SLOTS = 1                          |
+============+====================================+====================================+
| threshold  | pass, 1,380 release segments, 545  | pass, the same segments and marks, |
|            | marked above and 450 either, 291   | none shared                        |
|            | shared with another burst's words  |                                    |
+------------+------------------------------------+------------------------------------+
| workload   | pass, 470.0 Gb/s, largest latency  | not run                            |
|            | 15 cycles, 40 framer cycles taken  |                                    |
+------------+------------------------------------+------------------------------------+
| context    | fail, latency up to 19 cycles on   | fail, latency up to 20 cycles on   |
|            | 325 bursts                         | 490 bursts                         |
+------------+------------------------------------+------------------------------------+
| pairs      | fail, latency up to 20 cycles on   | fail, latency up to 20 cycles on   |
|            | 25 bursts                          | 31 bursts                          |
+------------+------------------------------------+------------------------------------+
| forms      | pass                               | fail, latency 16 cycles on 6       |
|            |                                    | bursts                             |
+------------+------------------------------------+------------------------------------+
| the other  | pass                               | pass                               |
| seven      |                                    |                                    |
+------------+------------------------------------+------------------------------------+

The latency misses are revision A's own (14.3), with the same number of late
bursts and the same cycle counts. The revision A bench on the RTL with the
patch gives revision A's cycles in every run and fails only on ID, the word at
offset 0x014 and the known latency misses. At threshold 0 the
workload run keeps revision A's figures (470.0 Gb/s, 15 cycles), because the
offered load of 470 Gb/s leaves room for the 40 framer cycles of its 20
releases. The threshold run fails on revision A's RTL and on copies of the
patch that lower ``rx_ready`` one cycle late, compare with greater than or
equal, or compare the count of the cycle before, at both SLOTS values, and at
SLOTS = 2 on a copy without the flag copy correction of 16.6, which revision A's
RTL now carries. Writes cut short
by a reset of either domain are not made by any run.

17 Revision C
=============

17.1 Function
-------------

Revision C is the stepping after revision B. It adds one sticky status flag,
TAKEN, which tells software that the ready term of section 16.4 has taken at
least one framer cycle since the flag was last cleared or since the last core
reset. Without it, software would have to sample ``rx_ready`` or compare
HELD reads with the threshold to learn whether the threshold has acted, and
neither catches a release that comes and goes between two reads.

The flag feeds only the read data of HELD_THRESHOLD. Every port therefore
behaves as in revision B cycle for cycle, and only the values read from ID
and from bit 8 of HELD_THRESHOLD differ. From a core reset on, as long as the
threshold holds 128 or more, no release segment is above it and the flag
stays 0.

Revision C is made as a metal-only ECO on revision B's routed database
(17.6). No cell is added, moved or resized. The flag and its gates are spare
cells that revision A's layout placed and that revision B left unused, and
the change is in the wiring alone.

17.2 Register
-------------

TAKEN is bit 8 of HELD_THRESHOLD (offset 0x014), a bit that revision B leaves
reserved. Bits 7:0 remain the threshold of section 16.2, and bits 31:9 stay
reserved, reading 0 and ignoring writes. ID changes so that software can tell
the steppings apart. The fields that revision C changes are below.

+--------+----------------+-------+------+------------+---------------------+---------------------+
| Offset | Name           | Bits  | Type | Reset      | Revision B          | Revision C          |
+========+================+=======+======+============+=====================+=====================+
| 0x000  | ID             | 31:0  | RO   |            | 0x54535542 (TSUB)   | 0x54535543 (TSUC)   |
+--------+----------------+-------+------+------------+---------------------+---------------------+
| 0x014  | HELD_THRESHOLD | 7:0   | RW   | 0x80       | threshold           | unchanged           |
+--------+----------------+-------+------+------------+---------------------+---------------------+
| 0x014  | HELD_THRESHOLD | 8     | RW1C | 0          | reserved, reads 0   | TAKEN               |
+--------+----------------+-------+------+------------+---------------------+---------------------+
| 0x014  | HELD_THRESHOLD | 31:9  |      | 0          | reserved            | reserved            |
+--------+----------------+-------+------+------------+---------------------+---------------------+

A write of HELD_THRESHOLD loads bits 7:0 as in revision B. With bit 8 set it
also clears TAKEN, and with bit 8 clear it leaves TAKEN as it is. Revision B
ignores bit 8, so software written for revision B that writes the word with
bit 8 set clears the flag as a side effect. That is harmless to such
software, which does not read the flag.

17.3 Set, clear and read
------------------------

The flag is one flip-flop, ``taken``, in tsu_regs. It is clocked by ``clk``
and reset synchronously with the core, as every register there is. Its next
state is::

    taken <= core_rst ? 0 : release_take | (taken & ~clear)
    clear  = write_limit & hold_wdata[8]

where ``release_take`` is revision B's flag ``release_above`` of tsu_launch
(16.4) and ``write_limit`` is revision B's write decode of HELD_THRESHOLD
(16.5). The flop loads at every edge, without an enable, because
``release_take`` is high for one cycle a segment.

For a release segment launched in cycle m above the threshold,
``release_take`` is high in cycle m + 1 and ``rx_ready`` is low in cycle m +
2. The flag loads the set at the edge that ends cycle m + 1, so it reads 1
from cycle m + 2 on, the first cycle in which ``rx_ready`` is low for that
segment. Every release segment that the term charges to the framer sets the
flag, and nothing else does. A segment at or below the threshold, and a
release cycle without a grant, which launches nothing, leave it alone. Where
a threshold write meets a release (16.5), exactly the segments that lower
``rx_ready`` set the flag.

A write is performed in one core cycle p (10.2), in which ``write_limit`` is
high. With bit 8 set, the flag reads 0 from cycle p + 1 on, unless
``release_take`` is high in cycle p or later. A read performed in cycle p
returns the flag's register output of cycle p, because ``read_data`` loads
``read_value`` at the edge that ends cycle p. A read performed in cycle m +
1, in which the flop loads a set, therefore returns the value before the set,
and the next read returns 1.

The outcome where these events meet in one core cycle is below.

+----------------------------------------------+----------------------------------------------+
| Events in one core cycle                     | Outcome                                      |
+==============================================+==============================================+
| set and clear                                | the flag stays 1, so that no framer cycle    |
|                                              | taken goes unreported                        |
+----------------------------------------------+----------------------------------------------+
| set and a read performed                     | the read returns the value before the set,   |
|                                              | and the flag is 1 from the next cycle        |
+----------------------------------------------+----------------------------------------------+
| clear and a read performed                   | cannot occur: the crossing performs one      |
|                                              | access at a time (10.2)                      |
+----------------------------------------------+----------------------------------------------+
| core reset and a set or a clear              | the flag is 0                                |
+----------------------------------------------+----------------------------------------------+

A clear removes every set made before its cycle, including those that
software has not yet read. Software that reads the flag and then clears it
loses the sets that fall between the two accesses. The flag reports that the
threshold has acted, not how often, and HOLDS and HELD remain the counts.

17.4 Resets
-----------

A core reset clears the flag, as it sets the threshold to 128 (16.5).
``release_take`` is reset as well and ``rx_ready`` is low throughout the reset,
so no release sets the flag again until one is launched above the threshold
after the reset ends. Accesses during a core reset end with ERROR and have no
effect, as in revision A, and a clearing write cut short by ``rst_n`` leaves
the flag 0 whether or not it took effect (10.3).

A bus reset alone (``hresetn``) leaves the flag as it is, because the flag
lives in the core domain. A clearing write in flight when ``hresetn`` falls is
performed wholly or not at all (10.3), so the flag is either cleared in one
cycle, with the rules of 17.3, or not at all. The flag's minimum reset length
is that of the core registers (interface document, section 6).

17.5 Against revision B
-----------------------

Nothing changes at the pins. The port list, the stream formats, the
handshakes and the cycles of ``rx_ready``, ``tx_valid``, ``hreadyout`` and
``hresp`` are revision B's. A read of ID returns 0x54535543, and a read of HELD_THRESHOLD
returns the flag in bit 8. Every revision B run of the testbench gives the same
cycles on revision C, apart from those reads.

17.6 Implementation as a metal-only ECO
---------------------------------------

Revision B's RTL patches and routed database stay as they are. The RTL change
of revision C is the patch ``eco/0003-taken-flag.patch``, a unified diff
against the tree with ``0001`` and ``0002`` applied, and make applies all four
patches in order to a copy of the sources. It changes the units below.

+---------------------+--------------------------------------------------------+
| Unit                | Change                                                 |
+=====================+========================================================+
| tsu_regs            | the flag, its clear decode, bit 8 of the               |
|                     | HELD_THRESHOLD read select, and the ID value           |
+---------------------+--------------------------------------------------------+
| tsu                 | ``release_take``, which already runs from tsu_back to  |
|                     | tsu_front, also goes to tsu_regs                       |
+---------------------+--------------------------------------------------------+

Synthesized alone without timing constraints, tsu_regs grows from 1,872 to
1,890 cells (512 to 513 flip-flops). Synthesis re-optimizes the read select
there, which the ECO does not repeat. The ECO builds only the terms below,
each from spare gates wired to nets that revision B's netlist already has.
The kit's scan flop (SDFHx1) has only an inverted output, so the flag is
used as ``~taken`` where that saves a gate.

+------------------+-------------------------------------------------+----------------------------+
| Term             | Function                                        | Feeds                      |
+==================+=================================================+============================+
| clear            | ``write_limit & hold_wdata[8]``                 | the flag's next state      |
+------------------+-------------------------------------------------+----------------------------+
| next state       | ``~core_rst & (release_take | (taken &          | D of the flag              |
|                  | ~clear))``                                      |                            |
+------------------+-------------------------------------------------+----------------------------+
| read bit 8       | the old bit 8 of the read value, ORed with      | bit 8 of ``read_data``     |
|                  | ``taken`` while ``hold_address`` is 0x005       |                            |
+------------------+-------------------------------------------------+----------------------------+
| read bit 0       | the old bit 0 of the read value, ORed with the  | bit 0 of ``read_data``     |
|                  | select of ``hold_address`` 0x000                |                            |
+------------------+-------------------------------------------------+----------------------------+

Each term takes one or two two-input gates or one AO22, OAI21 or AOI22, so
the function needs one flip-flop and six to eight gates where revision B's
netlist has nets for ``write_limit`` (or its inverse), ``perform`` and the
selects of words 0x005 and 0x000. A select that the netlist lacks would take
about ten more gates for a 10-bit compare. The ID bits 1:0 change from 2'b10
to 2'b11, so bit 0 alone takes gates. The cells that the layout stage takes
are listed in its run record.

Revision A's layout holds three groups of spare cells, beside the held
flags, the release arbiter and the register block, each with eight SDFHx1
flops and 34 gates (NAND2, NOR2, INV, AOI22, OAI21, XOR2, MAJ, AO22 and
BUF). Revision B took nine flops, the register block's eight for the
threshold and one of the arbiter's for ``release_above``, and 14 gates
(runs, record 13). The register block's group therefore has no flop left,
and the flag takes one of the seven free flops of the release arbiter's
group, beside the source of ``release_take``. Its inputs from tsu_regs
(``write_limit``, ``hold_wdata[8]``) and its output to the read select cross
the middle band. Each of those wires has a whole cycle and may take a spare
buffer. The flop loads at every edge and must therefore keep a leaf of the
tree without a stage gate, as every spare flop has, for the reason given for
``release_above`` in 16.6. It joins a scan chain like revision B's new flops.

The register inputs that change against revision B are those of the new
flop and of bits 8 and 0 of ``read_data``. The layout stage and its own
checks are described with its run record.

17.7 Verification
-----------------

The reference model takes ``--revision C``. In revision C it reads ID as
0x54535543 and keeps the flag beside the threshold. Each release segment
marked above sets it, and a write with bit 8 set and a core reset clear it. A segment marked either (16.8), or a clearing write made while
traffic flows, leaves the flag unknown to the model until the next clear or
core reset, and the case file then masks bit 8 of that read.

The bench change of revision C is the patch ``eco/0004-bench-taken.patch``,
applied after ``0003``. It sets the bench's copy of the ID value, regenerates
every case file with ``--revision C``, and adds the checks below.

* Bit 8 of every HELD_THRESHOLD read is compared with the model where the
  case file gives it.
* Bit 8 of every HELD_THRESHOLD read is also compared with the flag that the
  cycles at the ports give. A release segment on ``tx_data`` in cycle c that
  lowered ``rx_ready`` in cycle c - 4 sets the flag from that cycle on, a
  clearing write is performed in one cycle between its address phase and
  the end of the transfer, a core reset clears it, and the read returns the
  flag of one cycle in its own window. Where a clearing write also changes
  the threshold while a release leaves, the segments that took the old and
  the new value bound the write's cycle, as in 16.8.
* Every run ends with a read of HELD_THRESHOLD, so the flag is checked in
  every run without changing the cycles of revision B's runs before it.
* A core reset ends a release in flight, whose later segments are lost. The
  revision B bench took that for a release that left a granted cycle empty,
  and no revision B run resets the core while a release leaves.

The run taken, which only revision C has, makes the cases below.

* Releases at counts below and at the threshold leave the flag 0, and the
  first release above it sets the flag.
* A write with bit 8 clear changes the threshold and leaves the flag, and a
  write with bit 8 set clears it.
* A clearing write that also raises the threshold from 0 to 255 lands, at
  swept delays, while a release leaves in every other cycle, the gearbox
  withholding the cycles between. Where the write falls inside the release,
  the last segment on the old value and the first on the new bound it to
  the cycle of the last set and the one before, and the flag must read 1
  afterwards. The bench counts these writes and fails when there are none.
* Reads of HELD_THRESHOLD at swept delays while the first release above the
  threshold after a clear leaves, so that a read window holds the cycle in
  which the flag is set. The bench fails when no read window does.
* A core reset alone and a bus reset alone, each in mid-traffic with the flag
  set. The flag reads 0 after the core reset, with the threshold at 128, and
  1 after the bus reset.

Revision C's design file lists revision B's eleven runs and taken, twelve
runs, the most that the sign-off takes from one bench. The results of the
tree with all four patches at commit 308edf8 are below, on the RTL in the
simulator (``make revc-bench``, and with ``BENCH_SLOTS=1``). Every revision
B run gives on revision C the same log as on revision B's own copy at both
SLOTS values, apart from the closing read, the cycles it takes and the
TAKEN note.

+-----------------------+------------------------------------+------------------------------------+
| Run                   | SLOTS = 2                          | SLOTS = 1                          |
+=======================+====================================+====================================+
| taken                 | pass, 299 reads of HELD_THRESHOLD, | pass, 299 reads, 333 sets, 21      |
|                       | 346 sets, 120 clearing writes, 23  | writes bounded to a set's cycle    |
|                       | of them bounded to a set's cycle   |                                    |
|                       | and the one before, 43 read        |                                    |
|                       | windows holding a set              |                                    |
+-----------------------+------------------------------------+------------------------------------+
| context, pairs        | fail on the latency bound alone,   | fail on the latency bound alone,   |
|                       | 325 and 25 bursts, as in revision  | 490 and 31 bursts, as in revision  |
|                       | B                                  | B                                  |
+-----------------------+------------------------------------+------------------------------------+
| stacked               | fails on the latency bound alone,  | fails on the latency bound alone,  |
|                       | 721 bursts, as in revision B       | 954 bursts, as in revision B       |
+-----------------------+------------------------------------+------------------------------------+
| workload, forms, edge | pass                               | fail on the latency bound alone,   |
|                       |                                    | 16, 6 and 114 bursts, as in        |
|                       |                                    | revision B                         |
+-----------------------+------------------------------------+------------------------------------+
| the other five        | pass                               | pass                               |
+-----------------------+------------------------------------+------------------------------------+

The sign-off run of revision C's configuration on the same patches, with
only the lock, design, bench, gate-level, frozen and equivalence checks,
gave the same verdicts on the RTL and on both netlists from all four
starts, each failure being listed as pending. Its design check passes with
the twelve runs. The stacked run gives 721 late bursts from two of the
gate-level starts and 715 from the RTL run and the other two, which revision
B's bench gives in the sign-off's simulator too. The taken run passes on
both netlists. The frozen check keeps revision B's cells, fill and clock
tree, and the equivalence check passes.

The taken run fails on copies of ``0003`` whose clear wins over a set in
one cycle (20 errors, each a read of 0 after a set that no clear can
follow), whose flag is not sticky, which clear the flag on a write with bit 8 clear, or whose
flag ignores the core reset. A copy whose read returns the flag's next state,
one cycle early, passes every run, because the ports give a read's cycle
only within its window (interface document, section 9.2). On 308edf8 the
copies whose clear wins and whose flag is not sticky were run again and
failed with 20 and 127 errors, and the other copies were run on the earlier
patch set only. Coverage and mutants were not measured, since the sign-off
takes them only when every run passes.

18 Revision D
=============

18.1 Function
-------------

Revision D is the stepping after revision C and the first to be laid out
afresh since revision A. It has revision C's function, ports, pin order and
outline, so that the top level takes it in place of revision C, and it
draws at least 10% less power in the workload run. At the ports it behaves
as revision C cycle for cycle, with two exceptions. ID reads 0x54535544, so
that software can tell the stepping. ``tx_data`` carries no meaning while
``tx_valid`` is low (interface 10), and in those cycles revision D repeats
the last part that the stages S9 to S12 held, where revision C shows
whatever the stages loaded. Revision D is also free of revision C's two
faults (interface 12): ``eco/0007`` counts a message cut short only where
its packet reaches the versionPTP byte (5.1, 5.2), and takes the bus reset
out of the hold registers' load (10.3).

The latency path keeps its 12 cycles. No change adds a cycle, and the
latency misses under stacked releases stay as revision C has them (14.3).

18.2 Where the power goes
-------------------------

The integration notes (section 6.3) divide revision C's power in its whole
sign-off (133.07 mW at TT in the workload run) by group and kind. The
figures that set the plan are below, in mW.

+-----------------------------------------------+--------+--------------------------------------+
| Group                                         | Power  | Can revision D change it?            |
+===============================================+========+======================================+
| RAM allowance of the limits, 1.5 mW a macro   | 52.50  | no                                   |
+-----------------------------------------------+--------+--------------------------------------+
| RAM leakage                                   | 4.51   | no                                   |
+-----------------------------------------------+--------+--------------------------------------+
| Flip-flop clock pins                          | 20.68  | by gating idle registers             |
+-----------------------------------------------+--------+--------------------------------------+
| Clock tree buffers and gates                  | 10.24  | by gating, and by the tree's leaves  |
+-----------------------------------------------+--------+--------------------------------------+
| Combinational logic                           | 16.21  | by holding idle inputs still         |
+-----------------------------------------------+--------+--------------------------------------+
| Flip-flop data                                | 11.49  | by holding idle inputs still         |
+-----------------------------------------------+--------+--------------------------------------+
| Repair and port buffers, 4.62 of it on the    | 10.98  | by holding the hold write data still |
| hold buffer's write data                      |        |                                      |
+-----------------------------------------------+--------+--------------------------------------+
| Hold buffers                                  | 1.91   | by the tree's skew                   |
+-----------------------------------------------+--------+--------------------------------------+
| RAM clock pins and other pins                 | 4.56   | little, each port is clocked only    |
|                                               |        | when it is accessed                  |
+-----------------------------------------------+--------+--------------------------------------+

The goal of 119.8 mW asks for 13.3 mW. Since 57.0 mW cannot change, that is
17.5% of the rest. The front (S0 to S6) and the context bypass are the only
gated stages of revision C. The launch stage, the editor, the output stage
and the register block, 5,863 flip-flops, are clocked in every cycle,
although the back end carries a segment in 65.6% of the workload's cycles.
The hold buffer's write data follows the S7 part register in every cycle
and reaches all 32 RAMs through repair buffers, while the banks write in
fewer than 0.2% of cycles.

18.3 Changes
------------

The RTL changes are the patch ``eco/0005-power.patch``, applied after
``0001`` to ``0004``. Every new clock gate is an instance of the block's
gate cell, opened by ``test_mode`` and in reset, and each register keeps its
own load condition, so a gate only withholds edges in which the register
would have kept its value or loaded a value that nothing reads. Every
enable comes from flip-flops. The changes and their estimated savings are
below. The savings apply the workload run's measured gate openings and
toggle rates to the table of 18.2, and are estimates until revision D's own
sign-off measures its power.

+--------------------------------------------+----------------------------------------+---------+
| Change                                     | Group and cost                         | Saving  |
+============================================+========================================+=========+
| Hold write data held at 0 unless S7 holds  | repair buffers and hold pool logic;    | 4.6 to  |
| a part of a held burst (toggling bits on   | 512 AND gates and an enable three gate | 5.6     |
| the bus fall from 166 to 2 a cycle)        | levels from flip-flops on the data     |         |
|                                            | side of the write rotation, whose      |         |
|                                            | paths had 25.8 ps at SS                |         |
+--------------------------------------------+----------------------------------------+---------+
| Gates on the S7 part registers and the     | launch stage clock pins and tree; the  | 1.4     |
| record copies                              | S7 gate opens in 70.7% of cycles       |         |
+--------------------------------------------+----------------------------------------+---------+
| Stage gates on S8 to S12, each opened by   | launch, editor and output stage clock; | 2.8 and |
| the stage before's valid flag; S13, the    | the S8 enable is about five gate       | about   |
| east port register, stays on the free      | levels deep                            | 0.8 of  |
| clock                                      |                                        | data    |
+--------------------------------------------+----------------------------------------+---------+
| Gates on the editor's sum and fold         | editor, hold pool, register block and  | 1.4     |
| registers, the hold flags and count, the   | input stage clock; each opens in under |         |
| register block's configuration and read    | 1% of cycles but the input stage's     |         |
| data, and the arrival-time registers       | head time (65.4%)                      |         |
+--------------------------------------------+----------------------------------------+---------+
| Layout: the tree's leaf buffers and hold   | tree and hold buffers; no RTL          | 0.5 to  |
| repair at the same slew limit              |                                        | 2       |
+--------------------------------------------+----------------------------------------+---------+

The RTL changes sum to about 11.8 mW, and the layout is to give the rest.
``release_above`` and TAKEN stay on ungated leaves, since they load in every
cycle (17.6). Registers on the S0 to S1 paths (29 to 33 ps of slack in
revision C) and groups of under 0.05 mW are left as they are.

The first layout drew 121.78 mW (runs, record 19), and revision D's own
power table (integration notes, section 6.3) showed the parser's registers
clocked far more often than they load. The patch ``eco/0006-parser-power.patch``
adds gates to them in each slot's copy, under the same rules as ``0005``.
The gates on the findings and the burst context sit behind the S3 and S4
stage gates. Each saving below is the clock pin power of the registers in
the first layout, scaled by the share of their edges that the gate removes
in the workload run.

+--------------------------------------------+----------------------------------------+---------+
| Change                                     | Enable and workload share              | Saving  |
+============================================+========================================+=========+
| Record queue entries load only while their | tail entry, burst open and undecided;  | 0.48    |
| slot's burst is open and undecided         | from 25% to 3% of entry edges          |         |
+--------------------------------------------+----------------------------------------+---------+
| Queue head register on a gate              | a record waits or a burst is           | 0.47    |
|                                            | undecided; about 20% of cycles         |         |
+--------------------------------------------+----------------------------------------+---------+
| Decision from S2 loads only when it can be | the flags that set ``ahead_live``;     | 0.25    |
| read                                       | 13% of cycles                          |         |
+--------------------------------------------+----------------------------------------+---------+
| Pair results load only ahead of a possible | burst undecided, or a first part in    | 0.17    |
| record                                     | S3; about 23% of cycles                |         |
+--------------------------------------------+----------------------------------------+---------+
| Findings of words 0, 2, 3, 6 and 7 and of  | the take and grab flags of the part    | 0.70    |
| lanes 0 to 2 in eight groups behind the S3 | entering S3; 14% to 26% of cycles,     |         |
| gate                                       | against 66% for the S3 gate            |         |
+--------------------------------------------+----------------------------------------+---------+
| Burst context registers behind the S4 gate | first part in S3; 12% of cycles        | 0.31    |
+--------------------------------------------+----------------------------------------+---------+

The clock pins give about 2.4 mW, and the tree below the new gates about
1 mW more, less the cost of 24 gates and their branches. The parser's
findings of words 1, 4 and 5, under 0.05 mW each, stay on the S3 gate.
Revision D's layout with both patches draws 118.74 mW in the workload run,
3.04 mW below the first layout's 121.78 mW (runs, record 20).

18.4 What stays
---------------

Revision D keeps every target of the limits with the same OCV, uncertainty
and port budgets, the clock-path slew limit of 14.2, IR drop within 3%,
SLVT at most 25%, M1 to M7 for signals, scan, and the outline, pins, pin
order, macro places and power grid of revision A, which revisions B and C
kept. A new gate adds a level to its branch of the clock tree, which the
tree builder balances against the free branches. No new gate sits on a
port register, so the ports keep revision C's clocking.

18.5 Verification
-----------------

The bench is revision C's, with ``eco/0002`` and ``eco/0004`` unchanged. The
model takes ``--revision D`` and treats it as revision C but for the ID, so
that its case files differ from revision C's in the 22 ID reads and in the
hold run's third part, and the workload run's traffic is exactly revision
C's. ``eco/0005`` sets the bench's copy of the ID. ``eco/0008`` gives the
model the rule of interface 4.3 that a packet ending before its versionPTP
byte is no event message, and adds the hold run's third part: packets that
end just before versionPTP in every form, with bytes after the end code
that pass the checks and bytes that fail them, packets ending just past
versionPTP and at the correctionField's end, and tagged held bursts whose
next burst ends after 1 to 8 bytes. Counters are read after each group.
That part fails on revision C's RTL (and on revision D's without
``eco/0007``) on TRUNCATED, and passes on revision D at both SLOTS values.
Every other run gives on revision D the result it gives on revision C. The
port traces of both copies, each run on revision C's case files and
compared cycle by cycle in every run at both SLOTS values, differ only in
the ID read data and in ``tx_data`` while ``tx_valid`` is low. This
comparison covers the runs' inputs and no others, and judges no run's
verdict: no proof shows the two revisions equal at the ports.
Revision D's routed netlist is proved equal to its patched RTL, and its
sign-off judges the drop-in with a [frozen] table that starts from revision
C's routed DEF and keeps its pins, pin order and outline, with the goal
``power_mw`` at most 119.8.

19 Revision E
=============

19.1 Function
-------------

Revision E is revision D timed with a core clock of 666 ps (1.5 GHz), a
drop-in part for revision D at the top level. It keeps revision D's RTL
without a change, and with it the pins, pin order, outline, registers and
every port's behaviour in every core cycle, the ID (0x54535544) and
``tx_data`` while ``tx_valid`` is low included. The latency path keeps its
12 cycles at SLOTS = 2 and 13 at SLOTS = 1, so an unheld burst takes
8.0 ns in place of 8.5 ns from the west to the east registers. Only the
register access handshake counts in both clocks, and its length in core
cycles follows the ratio of the two clocks as in every revision (10.2).

19.2 Clock and budgets
----------------------

The constraints of both modes set the period, the port budgets and the
bound on crossings and reset inputs from named values at the head of each
file. The values are below.

+-----------------------------------+------------------+------------------+
| Value                             | Revision D       | Revision E       |
+===================================+==================+==================+
| ``clk`` period                    | 709 ps           | 666 ps           |
+-----------------------------------+------------------+------------------+
| Uncertainty, setup and hold       | 21 ps, 8 ps      | 21 ps, 8 ps      |
+-----------------------------------+------------------+------------------+
| West ``rx_*`` budget (40%)        | 284 ps           | 267 ps           |
+-----------------------------------+------------------+------------------+
| North ``time_*`` budget (50%)     | 355 ps           | 334 ps           |
+-----------------------------------+------------------+------------------+
| East ``tx_*`` budget (65%)        | 461 ps           | 433 ps           |
+-----------------------------------+------------------+------------------+
| Crossings and reset inputs        | 709 ps           | 666 ps           |
+-----------------------------------+------------------+------------------+
| Port register skew (5%)           | 35.5 ps          | 33.3 ps          |
+-----------------------------------+------------------+------------------+
| AHB-Lite, ``hclk``, scan shift    | 900 ps of 2 ns, 100 MHz             |
+-----------------------------------+-------------------------------------+
| Clock-path slew (14.2)            | 70 ps at every tree pin, both modes |
+-----------------------------------+-------------------------------------+

The north budget of 334 ps is the limits' figure, 1 ps above half the
period. At 666 ps the slew limit is still about a tenth of the period, and
the high phase of 333 ps leaves the pulse width checks their margin.

19.3 Changes
------------

The first layout of revision D's RTL with these constraints, in revision
D's flow and settings, missed setup at global route by 24.0 ps on 292
endpoints (runs, record 24). Its worst paths fell into three groups. The
enables of the stage clock gates in the input stage and the parser lost the
depth of the tree behind each gate, up to 270 ps at SS, since a gate is
clocked that much ahead of its registers, and the RVT gate asks for about
68 ps of enable setup there. On the hold bank write bus and the editor's
field sums the capture clock came 50 to 65 ps ahead of the launch clock,
about 20 ps of it from the 5% derates on a tree of 340 ps below the common
point and the rest from skew between the gated launch branches and the
capture branches. The context loop missed by 11 ps. Every change below is in synthesis or
layout, and none touches the RTL.

+--------------------------------------------+------------------------------------------+
| Change                                     | Cause it addresses                       |
+============================================+==========================================+
| Clock tree buffers in SLVT                 | Insertion at the port registers fell     |
| (``BUFx4f`` to ``BUFx12f``)                | from 339 to 243 ps at SS, which cuts the |
|                                            | derated tree on every path and the tree  |
|                                            | behind each gate                         |
+--------------------------------------------+------------------------------------------+
| The 56 instantiated ``ICGx1`` gates in     | Enable setup at SS of 34 to 44 ps in     |
| SLVT, swapped at the floorplan             | place of 55 to 71 ps (kit tables, 5 to   |
|                                            | 40 ps slews)                             |
+--------------------------------------------+------------------------------------------+
| A synthesis margin of 120 ps on the gate   | Synthesis times gates with ideal clocks, |
| enables                                    | so it built the ready chains into the    |
|                                            | gates for the registers' clock           |
+--------------------------------------------+------------------------------------------+
| Scan chains that follow the clock gates    | Hold buffers on scan inputs between      |
|                                            | gated branches; the buffers at the tree  |
|                                            | stage fell from 12,799 to 3,625          |
+--------------------------------------------+------------------------------------------+

The RAM port gates (``ICGx4``) stay in LVT, since their enables had room.
The floorplan, macro places, power grid, pins and the clock-path slew limit
are revision D's. The SLVT share is 18.5% of cells against revision D's
13.1% (runs, record 26), within the limit of 25%.

19.4 Verification
-----------------

The bench is revision D's with its case files, run at the period of 666 ps
that the copy's design file gives. Revision E's copy holds revision D's
RTL, bench and case files file for file, and its design file differs only
in paths and the core clock, which CI checks on every landing. Its ports
therefore behave as revision D's in every core cycle by construction, and
no separate comparison is made. Revision D's coverage and mutant figures
stand for revision E. Revision E's routed netlist is proved equal to its RTL, and its
sign-off judges the drop-in with a [frozen] table that starts from revision
D's routed DEF and keeps its pins, pin order and outline.

At 666 ps three more runs of the bench fail than at 709 ps, on both copies
alike. The registers run sweeps a core reset over each core cycle of a
register crossing, so at the shorter period it issues more resets than the
bench's table of 64 holds, and the bench stops. In the resets run the front
fills while the back end stalls, and the backlog term lowers ``rx_ready`` one
cycle after a cycle without a transfer. Interface 3.1 allows that, since the
unit may not be able to take a segment, but the bench allows the term only
behind a transfer. In the taken run a core reset falls while a release
is on ``tx_data``. The unit drops ``tx_valid`` at the next edge, as the
interface requires during a core reset, and the bench judges that granted
cycle before it notes the reset. Both runs fail at 690 ps as well and pass
at 709 ps, where their resets fall at other phases of the core clock. The
runs stand as listed misses of revision E.
