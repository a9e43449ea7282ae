.. ===========================================================================
.. interface.rst : ports, formats, registers and ordering of Tabora-TSU
.. ===========================================================================

==========================
Tabora-TSU interface
==========================

Tabora-TSU (level and top module ``tsu``) is a one-step PTP timestamping unit.
It takes a segment stream of Interlaken bursts from the receive framer on the
west edge, updates the correctionField of PTP event messages, and passes the
stream to the line-side gearbox on the east edge. This document gives what is
seen at the ports and registers, fully enough to verify the unit from. The
internal design is in the Tabora-TSU specification.

1 Ports
=======

All ports are listed below. Inputs and outputs of the segment buses and the
time bus are sampled and driven by flip-flops at the pins, on the rising edge
of ``clk``. AHB-Lite ports belong to ``hclk``.

+-------------------+-----+--------+-------+--------------------------------------------+
| Port              | Dir | Width  | Clock | Function                                   |
+===================+=====+========+=======+============================================+
| clk               | in  | 1      |       | core clock, 1.41 GHz (709 ps)              |
+-------------------+-----+--------+-------+--------------------------------------------+
| rst_n             | in  | 1      |       | core reset, active low, asynchronous       |
+-------------------+-----+--------+-------+--------------------------------------------+
| hclk              | in  | 1      |       | AHB-Lite clock, 500 MHz, asynchronous      |
+-------------------+-----+--------+-------+--------------------------------------------+
| hresetn           | in  | 1      |       | AHB-Lite reset, active low, asynchronous   |
+-------------------+-----+--------+-------+--------------------------------------------+
| rx_valid          | in  | 1      | clk   | framer presents a segment                  |
+-------------------+-----+--------+-------+--------------------------------------------+
| rx_ready          | out | 1      | clk   | unit accepts a segment                     |
+-------------------+-----+--------+-------+--------------------------------------------+
| rx_data           | in  | 512    | clk   | eight 64-bit words                         |
+-------------------+-----+--------+-------+--------------------------------------------+
| rx_ctrl           | in  | 8      | clk   | bit i marks word i as a control word       |
+-------------------+-----+--------+-------+--------------------------------------------+
| tx_valid          | out | 1      | clk   | unit presents a segment                    |
+-------------------+-----+--------+-------+--------------------------------------------+
| tx_ready          | in  | 1      | clk   | gearbox grants a slot 8 cycles ahead       |
+-------------------+-----+--------+-------+--------------------------------------------+
| tx_data           | out | 512    | clk   | eight 64-bit words                         |
+-------------------+-----+--------+-------+--------------------------------------------+
| tx_ctrl           | out | 8      | clk   | bit i marks word i as a control word       |
+-------------------+-----+--------+-------+--------------------------------------------+
| time_count        | in  | 64     | clk   | chip time, scaled nanoseconds (ns x 2^16)  |
+-------------------+-----+--------+-------+--------------------------------------------+
| hsel              | in  | 1      | hclk  | AHB-Lite slave select                      |
+-------------------+-----+--------+-------+--------------------------------------------+
| haddr             | in  | 12     | hclk  | byte address                               |
+-------------------+-----+--------+-------+--------------------------------------------+
| htrans            | in  | 2      | hclk  | transfer type                              |
+-------------------+-----+--------+-------+--------------------------------------------+
| hwrite            | in  | 1      | hclk  | write when high                            |
+-------------------+-----+--------+-------+--------------------------------------------+
| hsize             | in  | 3      | hclk  | transfer size, only 2 (32 bits) is served  |
+-------------------+-----+--------+-------+--------------------------------------------+
| hburst            | in  | 3      | hclk  | ignored                                    |
+-------------------+-----+--------+-------+--------------------------------------------+
| hprot             | in  | 4      | hclk  | ignored                                    |
+-------------------+-----+--------+-------+--------------------------------------------+
| hwdata            | in  | 32     | hclk  | write data                                 |
+-------------------+-----+--------+-------+--------------------------------------------+
| hready            | in  | 1      | hclk  | previous transfer on the bus has ended     |
+-------------------+-----+--------+-------+--------------------------------------------+
| hreadyout         | out | 1      | hclk  | this slave ends the data phase             |
+-------------------+-----+--------+-------+--------------------------------------------+
| hresp             | out | 1      | hclk  | 0 OKAY, 1 ERROR                            |
+-------------------+-----+--------+-------+--------------------------------------------+
| hrdata            | out | 32     | hclk  | read data                                  |
+-------------------+-----+--------+-------+--------------------------------------------+
| scan_en           | in  | 1      |       | scan shift enable                          |
+-------------------+-----+--------+-------+--------------------------------------------+
| test_mode         | in  | 1      |       | test mode, 0 in functional operation       |
+-------------------+-----+--------+-------+--------------------------------------------+
| scan_in           | in  | 8      |       | scan chain inputs                          |
+-------------------+-----+--------+-------+--------------------------------------------+
| scan_out          | out | 8      |       | scan chain outputs                         |
+-------------------+-----+--------+-------+--------------------------------------------+

Word i of a segment is ``data[64*i+63:64*i]``. Word 0 is the first word of
the segment in stream order. Within a word, byte 0 is bits 63 to 56 and is
first in stream order, so a packet's bytes are in network order.

In functional operation ``scan_en`` and ``test_mode`` are 0. Chains 0 to 6
hold ``clk`` registers and chain 7 holds ``hclk`` registers.

2 Segment stream
================

2.1 Words and bursts
--------------------

Each word is a data word (control flag 0) or a control word (flag 1). A
burst is a burst control word followed by its data words. It ends at the next
control word of either type, which carries the burst's end-of-packet code and
its CRC24. A packet is carried by one or more bursts of one channel, the
first with SOP set.

The framer keeps these rules, and the unit's edits and holds rely on them:

* a burst carries 8 to 32 data words (64 to 256 bytes of word space);
* the last word of a packet carries 1 to 8 valid bytes, given by the end code;
* bursts of different channels follow each other only at burst boundaries;
* ``rx_data`` and ``rx_ctrl`` may hold any value while ``rx_valid`` is low.

A segment may hold words of two bursts: the end of one and the start of the
next. Gaps may fall anywhere, including inside a burst.

2.2 Control word
----------------

Control words follow the burst control word format of the Interlaken Protocol
Definition (Revision 1.2), with the fields below. Fields that the unit does not
use are ignored on input and zero on output.

+---------+-------------+-------------------------------------------------+
| Bits    | Field       | Meaning                                         |
+=========+=============+=================================================+
| 63      | type        | 1 burst control word, 0 idle control word       |
+---------+-------------+-------------------------------------------------+
| 62      | SOP         | the burst that follows starts a packet          |
+---------+-------------+-------------------------------------------------+
| 61:58   | EOP_Format  | end code of the burst that precedes             |
+---------+-------------+-------------------------------------------------+
| 57:39   | unused      | calendar and flow control, ignored              |
+---------+-------------+-------------------------------------------------+
| 38:32   | channel     | channel of the burst that follows, 0 to 127     |
+---------+-------------+-------------------------------------------------+
| 31:24   | unused      | ignored                                         |
+---------+-------------+-------------------------------------------------+
| 23:0    | CRC24       | check value, see 2.3                            |
+---------+-------------+-------------------------------------------------+

SOP and channel have meaning only in a burst control word. An output idle
control word carries SOP 0 and channel 0. The end codes are listed below.

+------------+-------------------------------------------------------+
| EOP_Format | Meaning                                               |
+============+=======================================================+
| 0000       | no end of packet (or no burst precedes)               |
+------------+-------------------------------------------------------+
| 0001       | end of packet with error, 8 valid bytes               |
+------------+-------------------------------------------------------+
| 1nnn       | end of packet, nnn valid bytes (000 means 8)          |
+------------+-------------------------------------------------------+
| other      | taken as 0000                                         |
+------------+-------------------------------------------------------+

2.3 CRC24
---------

Every control word carries a CRC24 over the data words since the previous
control word, followed by the control word itself with bits 23:0 taken as
zero. For an idle control word that follows another control word, the span is
the word alone. The check value is computed as below, with polynomial
x^24 + x^21 + x^20 + x^17 + x^15 + x^11 + x^9 + x^8 + x^6 + x^5 + x + 1
(0x328B63), bits fed from bit 63 down to bit 0 of each word.

::

    crc = 0xFFFFFF
    for each word w of the span, in stream order:
        for i = 63 down to 0:
            feedback = bit 23 of crc XOR bit i of w
            crc = (crc << 1) & 0xFFFFFF
            if feedback: crc = crc XOR 0x328B63
    CRC24 = crc XOR 0xFFFFFF

A burst fails its check when the control word that ends it carries a wrong
CRC24. A wrong CRC24 in any other control word is counted only.

2.4 Output stream
-----------------

The output stream keeps the input's data words, in the same order within each
channel, and builds every control word afresh. An output burst is a burst
control word (channel and SOP), its data words, and a closing control word
whose EOP_Format is the burst's end code. Every output control word carries a
CRC24 computed as in 2.3 over the output stream. Where the input burst failed
its check, the closing control word of every output burst made from it
carries the complemented CRC24 (bitwise inverted). Positions of a segment
that carry no data word and no opening or closing word are idle control
words.

The unit may divide an input burst into several output bursts (a held burst
leaves as its own output burst, see 4), and it may change the position of
words within segments and the number of segments. Bursts of different
channels may interleave at burst boundaries in another order than at the
input. The order of a channel's words is kept. In the SLOTS = 2 build a
segment can carry the end of one output burst and the start of the next,
and one burst control word then closes the first, with its EOP_Format and
CRC24, and opens the second. In the SLOTS = 1 build every output burst is
closed by an idle control word. After a core reset the first CRC24 span of
the output starts at the first word presented, which is a control word.

3 Handshakes and timing
=======================

3.1 Framer side
---------------

A segment is transferred in each cycle in which ``rx_valid`` and ``rx_ready``
are both high. ``rx_ready`` comes from a flip-flop. It is low during a core
reset and for the two cycles after the reset synchronizer releases, and
otherwise whenever the unit may not be able to take a segment. In revision B
it is also low in the cycles that section 8.3 gives. The unit never loses an
accepted segment.

3.2 Gearbox side
----------------

The gearbox has a fixed ready latency R of 8 cycles: ``tx_valid`` may be high
in cycle t only if ``tx_ready`` was high in cycle t - 8. ``tx_valid`` is low
during a core reset. A segment is presented for one cycle, and the gearbox
takes every presented segment. A cycle granted by ``tx_ready`` need not be
used.

3.3 Latency
-----------

The path from the west register to the east register is 12 cycles long in
the SLOTS = 2 build and 13 in the SLOTS = 1 build, and each pin register adds
one cycle at the ports. A segment transferred in cycle t is therefore on
``tx_data`` in cycle t + 13 at the earliest, or t + 14 in the SLOTS = 1 build.
Six cycles before that it passes the launch point, where the unit sends it
towards the east port or into the hold buffer. A segment meets no wait when
it passes the launch point in cycle t + 7 (t + 8 in the SLOTS = 1 build), so
that, unless it is held, it is on ``tx_data`` at the earliest cycle. It meets a
wait only where one of the following holds, with the SLOTS = 1 figures in
parentheses:

* the gearbox withheld its slot (``tx_ready`` low in cycle t + 5, or t + 6),
  which delays a segment sent towards the east port but not a held one;
* a segment transferred before it passes the launch point in cycle t + 7
  (t + 8) or later, because segments pass it in order and one a cycle (in the
  SLOTS = 2 build a segment that holds the end of one held burst and the start
  of another takes two cycles there);
* it carries the burst control word of a held burst's next burst, which waits
  for the release (section 4.3);
* a packet's first burst starts in it, and the word that decides the burst's
  edits and hold (section 5.1 of the Tabora-TSU specification) is transferred
  after cycle t + 2 (t + 3);
* in the SLOTS = 1 build, a burst control word in it ends one burst and starts
  another, which takes one more cycle.

The latency of an unheld burst runs from the cycle t in which the framer
transfers its closing control word to the cycle c in which ``tx_data`` carries
the control word that closes it. The c - t - 1 cycles from the west register
to the east register, less every cycle from t + 2 to c in which the gearbox
withheld a slot (``tx_ready`` low 8 cycles before), are at most 15. Waits for a
release (section 4.3) count.

The unit needs the traffic to meet two conditions, derived in section 14.3
of the Tabora-TSU specification, to keep this bound. Every release costs 3
cycles at most, which holds for held bursts of up to 15 data words. The
framer transfers the control word that opens a pair's second burst (the next
burst of a channel whose last burst was held) 7 cycles or more after the one
that opened the previous pair's second burst, idle cycles included. The
conditions do not assure the bound. Traffic that meets both still exceeds it
in the cases below:

* a release that falls on the backlog that a gearbox pause leaves inside the
  unit;
* pairs whose releases start later after their second burst each time;
* two held first bursts in one segment;
* held bursts of 16 data words or more.

A release takes launch cycles from every segment behind it inside the unit,
so where releases come closer, or a longer held burst is released, the
cycles add up. Where the gearbox withholds slots, the unit fills and
releases stand one behind another, and a burst behind them takes up to 33
cycles in the SLOTS = 2 build and 29 in the SLOTS = 1 build, or 32 and 24
where no held burst has more than 14 data words. These figures follow from
the parts that can stand ahead of a burst, seven at SLOTS = 2 and nine at
SLOTS = 1, and the cycles that each takes with its release (section 14.3 of
the Tabora-TSU specification). Held bursts of 15 data words on 16 channels
reach them when the 16 next bursts, of 8 data words each, follow each other
back to back from position 7 of a segment, each control word 7 cycles or
more after the previous one, while the gearbox raises ``tx_ready`` in 5
cycles of every 40. This is outside the bound and listed as open. The
threshold of revision B (section 8.3) does not change this for the bursts
already in the unit.

3.4 Time stamps
---------------

``time_count`` is sampled every cycle. A packet's arrival time t_arr is the
value of ``time_count`` in the cycle in which the segment holding the
packet's first data word is transferred on the framer side. Its departure
time t_dep is the value of ``time_count`` in cycle c - 8, where c is the
cycle in which ``tx_data`` carries the packet's first data word. The eight
cycles from that sample to the east register are fixed, so they are part of
the calibrated constant.

4 PTP processing
================

4.1 Event messages
------------------

Byte offsets below count from the packet's first byte. The unit recognises
the forms in the table, with at most one VLAN tag (TPID 0x8100, which moves
every later field by 4 bytes). The PTP header is 2 bytes of type and version,
then messageLength, and the correctionField at PTP header bytes 8 to 15.

+-------------+---------------------------------------------------+------+-------+
| Form        | Conditions                                        | PTP  | Field |
+=============+===================================================+======+=======+
| Ethernet    | EtherType 0x88F7                                  | 14   | 22    |
+-------------+---------------------------------------------------+------+-------+
| IPv4 UDP    | EtherType 0x0800, IP byte 0 = 0x45, IP bytes 6-7  | 42   | 50    |
|             | AND 0x3FFF = 0, protocol 17, UDP port 319         |      |       |
+-------------+---------------------------------------------------+------+-------+
| IPv6 UDP    | EtherType 0x86DD, IP byte 0 bits 7:4 = 6, next    | 62   | 70    |
|             | header 17, UDP port 319                           |      |       |
+-------------+---------------------------------------------------+------+-------+

The offsets are for untagged packets. The UDP port is the destination port.
A packet is an event message when the conditions hold, PTP byte 0 bits 3:0
(messageType) is 0 to 3, and PTP byte 1 bits 3:0 (versionPTP) is 2. Every
other packet passes unchanged.

An event message is edited when its correctionField lies within the packet,
and while CONTROL.EDIT is 1:

* correctionField (8 bytes, big-endian) becomes
  old + t_dep - t_arr + CAL, modulo 2^64;
* IPv4: the UDP checksum (UDP bytes 6 and 7, packet bytes 40-41) becomes 0;
* IPv6: the checksum trailer is fixed where it applies (4.2).

A packet that ends before its correctionField ends is not edited and is
counted in TRUNCATED.

4.2 IPv6 checksum trailer
-------------------------

The trailer is the 16-bit word at UDP payload offset messageLength (packet
byte 62 + messageLength untagged). It applies when messageLength is even and
the UDP length is at least messageLength + 10. With one's complement sums,

::

    add(a, b)  = (s & 0xFFFF) + (s >> 16), where s = a + b
    sum(x)     = add(add(add(x[63:48], x[47:32]), x[31:16]), x[15:0])
    trailer'   = add(add(trailer, sum(old)), ~sum(new) & 0xFFFF)

so the UDP checksum stays valid. The trailer is fixed when it lies in the
burst that holds the correctionField's last byte, or, for a held burst
(4.3), in the channel's next burst. Otherwise the message is edited with its
trailer unchanged and counted in TRAILER_MISSED. A trailer that applies but
lies beyond the end of the packet is not fixed either, and counts the same way.
With messageLength below 16, where the trailer would lie in the PTP header
ahead of the correctionField's end, the outcome is free.

4.3 Held bursts
---------------

A packet's first burst is held when the packet is an IPv6 event message, or
may be one with its messageType still to come, the burst does not end the
packet, and the burst ends before the end of the correctionField or before
the end of an applying trailer. A burst that ends its packet is never held,
and a packet that ends before its versionPTP byte is not an event message. A
trailer that would end beyond packet byte 255 is taken as ending beyond the
burst. A held burst waits in the hold buffer, one entry for each channel.
It is released as its own output burst directly before the channel's next
burst (where that burst is itself held, it leaves at its own release), and
takes its departure time then. Its edits and those of the next burst are
made together.

+-------------------------------------------+---------------------------------------------+
| The channel's next burst                  | Outcome                                     |
+===========================================+=============================================+
| continues the packet                      | held burst released edited, then the next   |
|                                           | burst with its own edits                    |
+-------------------------------------------+---------------------------------------------+
| continues the packet, but the message     | both pass unedited                          |
| proves not to be an event message         |                                             |
+-------------------------------------------+---------------------------------------------+
| continues the packet and fails its CRC24  | as continuing; the next burst leaves with   |
|                                           | a complemented CRC24 and the packet is lost |
|                                           | downstream, as at the input                 |
+-------------------------------------------+---------------------------------------------+
| ends the packet before the field ends (a  | both pass unedited, counted in TRUNCATED    |
| burst shorter than 8 words, which 2.1     |                                             |
| excludes)                                 |                                             |
+-------------------------------------------+---------------------------------------------+
| starts a new packet (SOP)                 | held burst released unedited before it,     |
|                                           | counted in TRUNCATED, also where its        |
|                                           | messageType was still to come               |
+-------------------------------------------+---------------------------------------------+
| never comes                               | held burst stays held until a core reset    |
+-------------------------------------------+---------------------------------------------+

A held burst whose own input CRC24 failed is released with a complemented
CRC24. The number of held bursts reads in HELD.

4.4 Channels after a core reset
-------------------------------

After a core reset every channel is closed. A burst of a closed channel is
dropped, with its data words counted in DROPPED, until the channel's next
burst with SOP, which opens it. Data words outside any burst are dropped and
counted the same way. The first CRC24 span after a core reset starts at the
first word transferred after the reset.

5 Registers
===========

5.1 Access
----------

The slave serves 32-bit accesses (``hsize`` = 2) to word-aligned addresses. A
transfer starts when ``hsel``, ``hready`` and ``htrans[1]`` are high. Every
register lives in the core domain: the access crosses to ``clk`` and back, with
``hreadyout`` low meanwhile, and then ends with OKAY. An access with another
size, and any access while the core domain is in reset, ends with a two-cycle
ERROR response and has no effect. Every word address that the map does not
list is reserved. Reserved addresses read 0 and ignore writes, as do CONTROL
bits 31:1. COUNTER_CLEAR reads 0. Counters add every event of a cycle, wrap
at 2^32 and clear on a write of 1 to COUNTER_CLEAR bit 0. While
CONTROL.EDIT is 0, no message is edited, held or counted in EDITED,
TRUNCATED or TRAILER_MISSED. A burst held before EDIT is cleared stays held
and is released unedited directly before its channel's next burst, which is
unedited too, also where it starts a new packet. Neither is counted in those
three counters. The held burst and its next burst take the EDIT value of one
core cycle, so a CONTROL write never edits one of them without the other.

The register map of revision A is below. Section 8.1 gives the changes of
revision B.

+--------+----------------+------+------------+----------------------------------------------+
| Offset | Name           | Type | Reset      | Contents                                     |
+========+================+======+============+==============================================+
| 0x000  | ID             | RO   | 0x54535541 | identification                               |
+--------+----------------+------+------------+----------------------------------------------+
| 0x004  | CONTROL        | RW   | 0x00000001 | bit 0 EDIT: edit and hold event messages     |
+--------+----------------+------+------------+----------------------------------------------+
| 0x008  | CAL_LO         | RW   | 0          | calibrated constant, bits 31:0 (staged)      |
+--------+----------------+------+------------+----------------------------------------------+
| 0x00C  | CAL_HI         | RW   | 0          | bits 63:32; a write also loads staged CAL_LO |
+--------+----------------+------+------------+----------------------------------------------+
| 0x010  | HELD           | RO   | 0          | bits 7:0, held count (8.2)                   |
+--------+----------------+------+------------+----------------------------------------------+
| 0x020  | SEGMENTS       | RO   | 0          | segments transferred from the framer         |
+--------+----------------+------+------------+----------------------------------------------+
| 0x024  | BURSTS         | RO   | 0          | burst control words received                 |
+--------+----------------+------+------------+----------------------------------------------+
| 0x028  | CRC_ERRORS     | RO   | 0          | control words with a wrong CRC24             |
+--------+----------------+------+------------+----------------------------------------------+
| 0x02C  | EDITED         | RO   | 0          | event messages edited                        |
+--------+----------------+------+------------+----------------------------------------------+
| 0x030  | HOLDS          | RO   | 0          | bursts held                                  |
+--------+----------------+------+------------+----------------------------------------------+
| 0x034  | DROPPED        | RO   | 0          | data words dropped                           |
+--------+----------------+------+------------+----------------------------------------------+
| 0x038  | TRAILER_MISSED | RO   | 0          | edited messages whose trailer was not fixed  |
+--------+----------------+------+------------+----------------------------------------------+
| 0x03C  | TRUNCATED      | RO   | 0          | event messages left unedited, cut short      |
+--------+----------------+------+------------+----------------------------------------------+
| 0x040  | COUNTER_CLEAR  | WO   |            | bit 0: clear every counter                   |
+--------+----------------+------+------------+----------------------------------------------+

CAL is a two's complement value in scaled nanoseconds. A write to CAL_LO is
staged, and a write to CAL_HI makes the pair take effect in one cycle, so the
edit logic never sees half of an update. CAL_LO reads back the value in
effect.

6 Resets
========

Each domain has its own reset, asserted asynchronously and released through a
two-flop synchronizer. The minimum lengths below cover the synchronizers, one
cycle with every clock gate open, and the crossing handshake in the other
domain.

+---------+------------------------------------------+------------------------------------------+
| Reset   | Minimum low time                         | Effect                                   |
+=========+==========================================+==========================================+
| rst_n   | 10 cycles of clk and 3 cycles of hclk    | core registers, counters and CAL, its    |
|         | (7.1 ns at the nominal clocks)           | staged CAL_LO included, to reset values; |
|         |                                          | pipeline and hold buffer emptied; every  |
|         |                                          | channel closed                           |
+---------+------------------------------------------+------------------------------------------+
| hresetn | 4 cycles of hclk                         | AHB-Lite slave idle; core registers keep |
|         |                                          | their values                             |
+---------+------------------------------------------+------------------------------------------+

During a core reset, segments in the pipeline and held bursts are lost,
``rx_ready`` and ``tx_valid`` are low, and AHB-Lite accesses end with ERROR.
During an hclk reset ``hreadyout`` is high and ``hresp`` is OKAY; a transfer
whose address phase falls in the reset, or is sampled at the first or second
rising edge of hclk after ``hresetn`` rises, is ignored and reads 0.

With ``test_mode`` high the synchronizers are bypassed, and each domain's
reset follows its pin directly. ``test_mode`` must change only while both
``rst_n`` and ``hresetn`` are low, because the bypass select is not free of
glitches. In test mode the reset pins must change only while ``clk`` and
``hclk`` are stopped, because that path is not timed. Both pins are held high
while the chains shift.

7 Where requests meet
=====================

The outcome wherever two requests meet on one address or resource is given
below.

+----------------------------------------------+----------------------------------------------+
| Requests                                     | Outcome                                      |
+==============================================+==============================================+
| a channel's burst ends and its next burst    | the next burst sees the state written by the |
| starts in the same or the next segment       | first, however close they are                |
+----------------------------------------------+----------------------------------------------+
| two held bursts in one segment (the end of   | both are held and each is released directly  |
| one and the start of another channel's)      | before its channel's next burst, as if they  |
|                                              | had come in separate segments                |
+----------------------------------------------+----------------------------------------------+
| a release and a burst start in one cycle     | the release runs at the launch stage while   |
|                                              | the burst start is parsed in the front; the  |
|                                              | context ports are the front's alone          |
+----------------------------------------------+----------------------------------------------+
| a burst must be held while its channel's     | cannot occur: a channel's next burst always  |
| entry is in use                              | releases the entry before it launches        |
+----------------------------------------------+----------------------------------------------+
| the held burst's next burst never comes,     | see the table in 4.3                         |
| fails its CRC24 or starts a new packet       |                                              |
+----------------------------------------------+----------------------------------------------+
| CONTROL.EDIT cleared while a burst is held   | both bursts of the pair pass unedited and    |
|                                              | uncounted (5.1)                              |
+----------------------------------------------+----------------------------------------------+
| AHB-Lite access while the core is in reset   | ERROR, no effect                             |
+----------------------------------------------+----------------------------------------------+
| AHB-Lite access, address phase sampled at    | ERROR, no effect                             |
| the first or second rising edge of hclk      |                                              |
| after rst_n rises                            |                                              |
+----------------------------------------------+----------------------------------------------+
| AHB-Lite access, address phase sampled at    | served normally                              |
| the eighth such edge or later                |                                              |
+----------------------------------------------+----------------------------------------------+
| AHB-Lite access, address phase sampled       | ERROR or served; the order is free           |
| between those edges                          |                                              |
+----------------------------------------------+----------------------------------------------+
| rst_n asserted while a register access is    | the access ends with ERROR, or with OKAY     |
| crossing                                     | when rst_n falls within its last three hclk  |
|                                              | cycles; a write took effect wholly or not at |
|                                              | all, and the reset then sets the register to |
|                                              | its reset value                              |
+----------------------------------------------+----------------------------------------------+
| hresetn asserted while a register access is  | the access took effect wholly or not at all; |
| crossing                                     | the core never repeats it                    |
+----------------------------------------------+----------------------------------------------+
| counter event and COUNTER_CLEAR in one cycle | the counter reads 0 afterwards               |
+----------------------------------------------+----------------------------------------------+
| CAL_HI write while an edit uses CAL          | the edit takes the old or new pair whole     |
+----------------------------------------------+----------------------------------------------+

8 Revision B
============

Revision B is the next stepping of the unit. Its ports, stream formats and
handshakes are those of sections 1 to 7, with the registers and the
``rx_ready`` rule below. From a core reset on, as long as HELD_THRESHOLD holds
128 or more, as it does from reset, every port behaves as in revision A cycle
for cycle, and only ID and the word at offset 0x014 read differently. With a lower value the rule of 8.3
applies only while the held count is above it, but once a release segment has
lowered ``rx_ready``, later cycles, and the departure times taken in them, no
longer match revision A's. The rules of sections 2 to 7 still hold.

8.1 Registers
-------------

Revision B differs from the register map of section 5.1 in the registers below.

+--------+----------------+------+------------+----------------------------------------------+
| Offset | Name           | Type | Reset      | Contents                                     |
+========+================+======+============+==============================================+
| 0x000  | ID             | RO   | 0x54535542 | identification of revision B                 |
+--------+----------------+------+------------+----------------------------------------------+
| 0x010  | HELD           | RO   | 0          | bits 7:0, held count (8.2), as in revision A |
+--------+----------------+------+------------+----------------------------------------------+
| 0x014  | HELD_THRESHOLD | RW   | 0x00000080 | bits 7:0, threshold on the held count (8.3)  |
+--------+----------------+------+------------+----------------------------------------------+

HELD_THRESHOLD bits 31:8 read 0 and ignore writes. A core reset sets the
register to its reset value.

8.2 Held count
--------------

The held count is the number of held bursts in the hold buffer (4.3), 0 to
128, in both revisions. Let t be the cycle in which the framer transfers the
segment that carries a held burst's burst control word. The burst enters the
count in cycle t + 10 at the earliest (t + 9 in the SLOTS = 2 build), later
where segments wait in the unit. It is in the count by cycle c' - 5 at the
latest, where c' is the first cycle in which ``tx_data`` carries a word of a
burst that follows it in the input stream, or of the release of a pair whose
second burst follows it. It leaves the count in cycle c - 4, where c is the
cycle in which ``tx_data`` carries the last segment of its release (8.3). A
core reset sets the count to 0.

A HELD read returns the count of one core cycle between the read's address
phase and the cycle in which ``hreadyout`` ends it.

The count is the same in every cycle c - 6 in which c is a cycle of one
release's segments, which are the cycles that 8.3 compares. It can change
before the release's last segment is on ``tx_data``, because its own decrement
falls in cycle c - 4 of that segment. In the compared cycles it equals the
number of channels with a held burst at the point of the input stream where the
released burst's next burst starts, counted since the last core reset and
including the released burst's own channel.

8.3 Framer ready
----------------

A release segment is an output segment that carries the burst control word, a
data word or the closing control word of a released burst (4.3). A released
burst of n data words leaves in floor((n + 1) / 8) + 1 release segments, in
consecutive cycles that the gearbox granted.

For every cycle c in which ``tx_data`` carries a release segment while the held
count of cycle c - 6 is greater than the HELD_THRESHOLD value of that cycle,
``rx_ready`` is low in cycle c - 4, and revision B lowers ``rx_ready`` in no other
cycle. The framer's transfer of that cycle waits. Each release segment is
charged on its own, also where it carries another burst's words as well (in the
SLOTS = 2 build). A cycle in which ``rx_ready`` is low for this and for another
reason of section 3.1 is one low cycle, so the reasons do not add up, and a
release of n words takes at most floor((n + 1) / 8) + 1 framer cycles. At a HELD_THRESHOLD of 0
every release segment lowers ``rx_ready``, because the count includes the
burst being released. At 128 or more none does, because the count never
exceeds 128.

8.4 Where requests meet
-----------------------

The outcome where revision B's requests meet is below, in addition to section
7.

+----------------------------------------------+----------------------------------------------+
| Requests                                     | Outcome                                      |
+==============================================+==============================================+
| HELD read while the held count changes       | the value before or after the change,        |
|                                              | whichever the cycle of 8.2 sees              |
+----------------------------------------------+----------------------------------------------+
| a held burst enters the count in the cycle   | cannot occur: a burst is never written into  |
| in which another leaves it                   | the hold buffer in a launch cycle of a       |
|                                              | release, so the count moves by one at most   |
+----------------------------------------------+----------------------------------------------+
| HELD_THRESHOLD write while release segments  | each segment is compared with the old or the |
| leave                                        | new value whole. Segments whose cycle c - 6  |
|                                              | falls before the write's address phase take  |
|                                              | the old value, and those after the cycle in  |
|                                              | which ``hreadyout`` ends the write take the  |
|                                              | new one. Between the two the compared value  |
|                                              | changes once, so the segments there take the |
|                                              | old value up to some cycle and the new value |
|                                              | from the next one on. One release can thus   |
|                                              | lower ``rx_ready`` for some of its segments  |
|                                              | only.                                        |
+----------------------------------------------+----------------------------------------------+
| HELD_THRESHOLD write cut by hresetn          | the write takes effect wholly or not at all  |
|                                              | (section 7). Segments compared after the     |
|                                              | address phase take the old value throughout, |
|                                              | or change to the new one once, as above.     |
+----------------------------------------------+----------------------------------------------+
| HELD_THRESHOLD write cut by rst_n            | the register becomes 128 whether or not the  |
|                                              | write took effect (section 7), and no        |
|                                              | release segment lowers ``rx_ready`` after    |
|                                              | the reset until the register is written      |
|                                              | again.                                       |
+----------------------------------------------+----------------------------------------------+
| release segment above the threshold, with    | one low cycle, and no further framer cycle   |
| ``rx_ready`` low in cycle c - 4 for another  | is taken                                     |
| reason                                       |                                              |
+----------------------------------------------+----------------------------------------------+
| a release waits for a gearbox grant          | no release segment leaves and no framer      |
|                                              | cycle is taken                               |
+----------------------------------------------+----------------------------------------------+

9 Revision C
============

Revision C is the stepping after revision B. Its ports, stream formats,
handshakes and every cycle at the pins are those of revision B (section 8),
and only the reads of ID and of bit 8 of HELD_THRESHOLD differ. Bit 8 holds
the sticky flag TAKEN, which tells software that the rule of 8.3 has lowered
``rx_ready`` for at least one release segment since the flag was last
cleared or since the last core reset.

9.1 Registers
-------------

Revision C differs from the register map of section 8.1 in the fields below.

+--------+----------------+-------+------+------------+----------------------------------------------+
| Offset | Name           | Bits  | Type | Reset      | Contents                                     |
+========+================+=======+======+============+==============================================+
| 0x000  | ID             | 31:0  | RO   | 0x54535543 | identification of revision C                 |
+--------+----------------+-------+------+------------+----------------------------------------------+
| 0x014  | HELD_THRESHOLD | 7:0   | RW   | 0x80       | threshold on the held count (8.3)            |
+--------+----------------+-------+------+------------+----------------------------------------------+
| 0x014  | HELD_THRESHOLD | 8     | RW1C | 0          | TAKEN: a release segment has lowered         |
|        |                |       |      |            | ``rx_ready`` (9.2); write 1 to clear         |
+--------+----------------+-------+------+------------+----------------------------------------------+
| 0x014  | HELD_THRESHOLD | 31:9  |      | 0          | reserved, read 0, writes ignored             |
+--------+----------------+-------+------+------------+----------------------------------------------+

A write of HELD_THRESHOLD always loads bits 7:0. Written with bit 8 set, it
also clears TAKEN. Written with bit 8 clear, it leaves TAKEN as it is, so
software that changes the threshold without clearing the flag must write bit
8 as 0.

9.2 Flag timing
---------------

For every cycle c in which ``tx_data`` carries a release segment that lowers
``rx_ready`` in cycle c - 4 (8.3), TAKEN reads 1 from cycle c - 4 on. No other
event sets it. A write is performed in one core cycle p between its address
phase and the cycle in which ``hreadyout`` ends it. With bit 8 set it clears
the flag from cycle p + 1 on, but not a set whose cycle c - 4 is p + 1 or
later. A read returns the flag of one core cycle p between its address phase
and the cycle in which ``hreadyout`` ends it, where the flag of cycle p is 1
only for sets whose cycle c - 4 is p or earlier.

The outcome where requests meet on the flag is below, in addition to
sections 7 and 8.4.

+----------------------------------------------+----------------------------------------------+
| Requests                                     | Outcome                                      |
+==============================================+==============================================+
| read performed in cycle c - 5 of a release   | the read returns the value before the set,   |
| segment that sets the flag                   | and a read performed in c - 4 or later       |
|                                              | returns 1                                    |
+----------------------------------------------+----------------------------------------------+
| clearing write performed in cycle c - 5 of a | the flag stays 1, because a set and a clear  |
| release segment that sets the flag           | in one cycle leave it set                    |
+----------------------------------------------+----------------------------------------------+
| clearing write performed in cycle c - 4 or   | the flag reads 0 afterwards, unless a later  |
| later of the last such segment               | segment sets it again                        |
+----------------------------------------------+----------------------------------------------+
| clearing write that also changes the         | the segments compared up to the write's      |
| threshold while a release leaves             | cycle take the old value (8.4), and those    |
|                                              | that lower ``rx_ready`` set the flag by the  |
|                                              | rule above                                   |
+----------------------------------------------+----------------------------------------------+
| core reset (``rst_n``) alone                 | TAKEN reads 0 afterwards, with the threshold |
|                                              | at 0x80, also after a clearing write that    |
|                                              | ``rst_n`` cut short                          |
+----------------------------------------------+----------------------------------------------+
| bus reset (``hresetn``) alone                | TAKEN keeps its value. A clearing write that |
|                                              | ``hresetn`` cuts short clears it wholly or   |
|                                              | not at all (section 7)                       |
+----------------------------------------------+----------------------------------------------+

A clear removes every earlier set, also one that software has not read yet,
so a set that falls between a read of the flag and the write that clears it
is not seen. HOLDS and HELD remain the counts.

10 Revision D
=============

Revision D is laid out afresh from revision C's function with less power.
Its ports, pin order, stream formats, handshakes and registers are those of
revision C (section 9), and the two points below differ. Revision D is also
free of revision C's faults (section 12).

+----------------------------------+----------------------------------+----------------------------------+
| Point                            | Revision C                       | Revision D                       |
+==================================+==================================+==================================+
| ID (0x000)                       | 0x54535543                       | 0x54535544                       |
+----------------------------------+----------------------------------+----------------------------------+
| ``tx_data`` while ``tx_valid``   | whatever the output stages       | the last part that the output    |
| is low                           | loaded                           | stages held                      |
+----------------------------------+----------------------------------+----------------------------------+

A segment is presented only in a cycle with ``tx_valid`` high (3.2), so in
every revision the gearbox reads ``tx_data`` and ``tx_ctrl`` only then.

11 Revision E
=============

Revision E is revision D at a core clock of 666 ps (1.5 GHz). Every port
behaves as in revision D (section 10) in every core cycle, with the same
ID (0x54535544) and the same ``tx_data`` while ``tx_valid`` is low, so
software cannot tell the two revisions apart by a register. Latencies,
ready timing and the rules of sections 3 to 10 are counted in core cycles
and are unchanged. The register access handshake takes the same number of
``hclk`` cycles, and the number of core cycles between an access and its
effect follows the ratio of the two clocks, as it does in every revision.

12 Faults of revisions A to C
=============================

Revisions A to C are frozen and keep the two faults below, which revisions D
and E do not have. In every other respect they follow the rules of this
document as written for them.

+-----------------------------------------+-----------+-----------------------------------------+
| Fault                                   | Rule      | Case                                    |
+=========================================+===========+=========================================+
| TRUNCATED counts a packet that ends     | 4.3, 5.1  | untagged IPv6 of 57 to 63 bytes, tagged |
| before its versionPTP byte, where the   |           | of 65 to 67, Ethernet and IPv4 likewise,|
| bytes after the end code in its last    |           | and a tagged held burst whose next      |
| word pass the checks of 4.1 as an event |           | burst ends after 1 to 3 bytes (a burst  |
| message                                 |           | that 2.1 excludes); the packet itself   |
|                                         |           | leaves unchanged                        |
+-----------------------------------------+-----------+-----------------------------------------+
| the core can perform the previous       | 7         | ``hresetn`` falls while an access waits |
| register access again, for example a    |           | to cross, and the bus reset reaches the |
| second COUNTER_CLEAR or TAKEN clear     |           | hold registers an hclk edge before      |
|                                         |           | ``request``                             |
+-----------------------------------------+-----------+-----------------------------------------+

The second fault follows from the reset path of the RTL. No zero-delay
simulation can order the two arrivals, so no bench run shows it.
