==========================
Pearlite-ADM Specification
==========================

--------
1 Design
--------

Pearlite-ADM is the fronthaul ring add-drop engine of a split-7.2 radio-unit
chip. It joins the radio unit to two ring links and is hardened as one flat
ASAP7 block, ``pearlite``, closed at 1.35 GHz (741 ps) at the SS corner
(0.63 V, 100 °C). The chip has one engine.

The ring has two directions. The eastbound direction (EB) takes sections from
the west ring port and sends them out of the east ring port, and the westbound
direction (WB) is its mirror. Each direction is one in-order pipeline with its
own parser, decompressor, section filter, merge stage and merge buffer,
recompressor, packer and egress, and its own local drop and insert ports. The
48 filter rules and the AXI4-Lite control slave are shared by both directions.

On the ring a section carries block floating point I/Q. Each PRB has one 4-bit
exponent and 24 two's-complement mantissas of W bits, where W is 8 to 16 and is
set per ring port in the WIDTH register. Between the decompressor and the
recompressor, and on the local ports, a PRB is 24 values of 16 bits. A section
hits a rule when its beam ID and PRB range match, and it then leaves the ring at
the direction's drop port. Sections from the insert port are placed in gaps
between passing sections. When a ring link goes down, traffic bound for it
wraps onto the other ring port at the next section boundary, and no section is
corrupted. Every output is bit-exact against the reference model.

The sizing parameter ``LANES`` in the RTL package ``pearl_pkg`` is the number
of resource elements that a direction processes per cycle. It is 12, so a
direction moves at most one record per cycle. The ports and registers are
specified in the Pearlite-ADM Interface.

-----------------------
2 Throughput and sizing
-----------------------

A ring port carries at most 5 beats of 256 bits in any 8 cycles. The line rate
of one direction is therefore 5/8 x 256 bits x 1.35 GHz = 216 Gb/s. The
specification's throughput goal is 200 Gb/s per direction, which leaves
16 Gb/s (7.4%) for headers, partly filled last beats and closing beats.

A direction takes one PRB per 12/LANES cycles. At W = 8 a compressed PRB is
25 bytes (200 bits), so the pipeline rate is 200 bits x 1.35 GHz x LANES/12.
The following table gives the rate and the latency budget (section 3) for the
three sizes that the specification accepts.

=====  ==============  ====================  ==============
LANES  PRBs per cycle  Gb/s at W = 8         Budget, cycles
=====  ==============  ====================  ==============
4      1/3             90                    23
6      1/2             135                   21
12     1               270                   19
=====  ==============  ====================  ==============

Only LANES = 12 reaches the 200 Gb/s goal, so only 12 is built. At twelve lanes
the pipeline is faster than the ring at every width (270 Gb/s at W = 8 and
529 Gb/s at W = 16 against 216 Gb/s), and the neighbors need no pacing.

The plan sized the block at about 80,000 cells. Synthesis gives 111,031 cells
at LANES = 12, because twelve lanes are the one accepted size that carries the
216 Gb/s line rate with no ingress backpressure, and the registers are set by
the 416-bit record stages of each direction (decompressor, filter, drop FIFO,
merge output and three recompressor stages). The planned size is therefore
about 111,000 synthesized cells, within the ceiling of 160,000.

A direction's load on its record slots is set by the sections that carry the
most records per beat. A packet of n PRBs at W = 8 is 16 + 25n bytes. Three-PRB
sections are the worst case, with 4 records in 3 beats, so at 5 beats in 8 a
direction carries at most 5/8 x 4/3 = 0.83 records per cycle. Long sections at
W = 8 carry 160 / 25 = 6.4 PRB records in 8 cycles, or 0.8 per cycle. These two
figures size the buffers below.

----------------------
3 Pipeline and latency
----------------------

Each direction is one in-order pipeline. The units ahead of the merge buffer
never stall, because ring ingress cannot be held off. Behind the merge buffer
the units have valid/ready handshakes, and the egress can hold them back. The
register stages of a passing section are given in the following table.

======================  ======  ================================================
Stage                   Cycles  Work
======================  ======  ================================================
Ring input register     1       Registers the rx port at the pin
Parser                  3       Extracts the header and aligns compressed PRBs
                                with a byte aligner
Decompressor            2       Unpacks mantissas and shifts them by the
                                exponent, applies the filter verdict in its
                                second cycle
Merge                   1       Bypass into the merge output register
Recompressor            3       Exponent search, shift and round, saturation,
                                pack to 3W' bytes
Packer                  2       Places the header and PRBs in 256-bit beats
Egress                  1       Arbitration, 5-in-8 limit and link rules,
                                decided into the ring output register, which
                                drives the tx port from a flip-flop
Total                   13
Margin                  6       Wait for a PRB to complete and for the 5-in-8
                                limit
Budget                  19      17 + 24/LANES at LANES = 12
======================  ======  ================================================

The latency of an egress beat of a passing section is counted in clk cycles,
from the cycle in which the last ingress beat whose bytes it carries is on the
rx pins to the cycle in which the egress beat is on the tx pins. It is
measured with equal port widths and no inserts, so the merge buffer is not
used. The budget is 17 + 24/LANES cycles, which is 23 at LANES = 4, 21 at
LANES = 6 and 19 at LANES = 12. The 24/LANES term is the time a recompressor
spends collecting a whole PRB before its exponent is known.

The margin of 6 cycles is used by two waits. A PRB's exponent byte leads its
mantissas, so an egress beat that carries the start of a PRB waits until the
PRB is complete. The rest of that PRB can be in the next ingress beat, which
comes up to 4 cycles later in the 5-in-8 pattern. Beats released together by
a completed PRB then bunch and can be held by the egress 5-in-8 limit. At
W = 16 the two waits together take 5 cycles, which with 14 stages would use
the whole margin. The egress decision therefore loads the ring output
register directly, so egress and output register are one stage and 13 stages
remain. The stage count is a hard limit, and no stage may be added during
timing closure. Short stalls from the egress limit are absorbed by the
4-beat egress FIFO after the packer, and never by moving records into the
merge buffer.

The latency run drives the rx ports with the periodic 5-in-8 pattern (5
beats, then 3 idle cycles) continued across packet boundaries, at each of its
8 phases. An upstream hop that idles longer inside a packet delays the later
beats of that packet, and that delay is the upstream hop's pacing, which the
budget leaves out. An egress beat that ends exactly on a PRB boundary starts
no PRB and waits for no later ingress beat. It is held to the budget however
late the next beat of its packet comes.

The recompressor and its packer are the critical unit. The PRB-wide exponent
fans out to 24 shifters and a 384-bit variable-width packer, so the exponent is
registered once and replicated per group of lanes, and the packer is split over
two stages.

The parser has an input buffer of 4 beats. A 5-beat burst of long
sections at W = 8 brings 160 bytes in 5 cycles, while the parser emits 5
records of 25 bytes, which leaves 35 bytes. A burst of 3-PRB sections brings
6.7 records against 5, which leaves 1.7 records (1.25 beats). Both backlogs
drain in the 3 idle cycles of the pattern. The larger backlog is under two
beats, and two more entries hold the beat under alignment and the next
arriving beat, so an arriving beat never overwrites a waiting one.

Rx traffic above 5 beats in 8, or a run of short packets (section 4.4), can
still fill the buffer. A beat reaches the parser in the cycle after it is on
the rx pins and is written into the buffer in that cycle, unless all 4 entries
are occupied at the start of the cycle. The arriving beat is then lost, and
the beats already stored are kept. A beat written in one cycle is stored from
the next. The parser takes one of the steps in the following table per cycle,
in stream order, and an entry freed by a step can take a beat from the next
cycle on.

====================  =====================================  ===================
Step                  Cycle                                  Entries freed
====================  =====================================  ===================
Header record         First cycle with its beat stored       None
PRB record            First cycle with all its bytes stored  Every beat whose
                                                             bytes are all used
Last PRB record       As a PRB record                        Up to the tlast
                                                             beat if it is
                                                             stored, otherwise
                                                             as a PRB record
End marker of a       First cycle with the tlast beat        Up to the tlast
short packet          stored and too few bytes left for the  beat
                      next PRB
Skip                  Each cycle after the last PRB record   One beat
                      until the tlast beat is freed
Packet without a      First cycle with its first beat        That beat, then
section               stored, if that beat is a tlast under  skip steps to the
                      16 bytes or holds a header with        tlast beat
                      numPrb = 0
====================  =====================================  ===================

A PRB that ends exactly at the end of a full tlast beat frees that beat, and
the end marker of the short packet follows in the next cycle. In a short
packet, a tlast beat that is not full is freed by the end marker, even when a
PRB ends at its last valid byte.

A lost beat cuts an open packet, which is one whose earlier beats were
written and whose tlast was neither written nor lost, and which was not cut
before. The parser then writes an end entry into the buffer in the first cycle
after the loss in which an entry is free. The end entry is a tlast beat with
no bytes, so the steps of the table end the section at it. It always takes
the first free entry. A beat that arrives while the end
entry waits is written behind it only if a second entry is free at the start
of the cycle, and is lost otherwise. The section ends with its header, the
PRBs whose bytes all arrived ahead of the lost beat, and an end marker, and it
counts once in SHORT_SECTIONS. If the open packet's section was already
complete (the trailing bytes of a long packet) or discarded for numPrb = 0,
its end entry only ends the packet.

Cycles here are parser cycles, in which the beats reach the parser. A lost
tlast ends its packet. After a beat lost in cycle c that is not a tlast, the
parser resynchronizes: it discards every beat from cycle c + 1 up to and
including the next tlast. These beats are not written and not lost, so a
tlast that arrives while the end entry waits ends the discard. The first beat
after it follows the rule for a waiting end entry.

A beat that is lost while no packet is open is the first beat of a packet,
because no beat is taken in while the parser resynchronizes, and every beat
but a tlast is full (section 4.1). That packet
starts no section and counts once in DISCARD_SECTIONS, unless the lost beat is
a tlast beat of fewer than 16 bytes, which starts no section when it is
received either. Unless the lost beat is a tlast, the parser discards the
packet's later beats up to its tlast. The beats that the parser discards while
it resynchronizes, after a lost beat, a core reset or a link going up, are not
counted. The parser resynchronizes after a core reset, so the first packet
that arrives after it, unless a closing beat comes first, is discarded and
not counted.

``ring_*_link_up`` is sampled with the beats, and a beat that is on the rx
pins while it is low is discarded. A link that goes down during an open
packet cuts it as a lost beat does, from the first cycle in which the link is
low. The cut takes one end entry and one parser cycle however long the link
stays down, and a link that goes down between packets writes no end entry.

For example, take a packet of at least 10 beats and 11 PRBs at W = 8 whose
beats arrive in consecutive cycles at an idle parser, and count parser cycles
from the arrival of beat 0. The header record is emitted in cycle 1 and PRB k in cycle
k + 2. After PRB 6 in cycle 8 the buffer holds beats 5 to 8, so beat 9 is
lost. PRB 7 in cycle 9 frees beat 5, and the end entry takes that entry in
cycle 10. The section leaves with its header, PRBs 0 to 9 (bytes 16 to 265,
all in beats 0 to 8) and an end marker. With 13 PRBs the packet has 11 beats.
Beat 9 is not its tlast, so the parser discards beat 10, which is the tlast,
and receives the next packet from cycle 11 on. If beat 9 is itself the tlast
(a packet of 12 PRBs), the end entry leaves no second free entry in cycle 10.
A packet whose first beat arrives in that cycle loses it, counts once in
DISCARD_SECTIONS, and is discarded up to its tlast. PRB 8 in cycle 10 frees
beat 6, so if that packet has one beat, the first beat of the next packet in
cycle 11 is taken.

--------------
4 Ring framing
--------------

4.1 Packets and beats
~~~~~~~~~~~~~~~~~~~~~

A ring port is an AXI4-Stream of 256-bit beats without tready, and each packet
carries exactly one section, so a section boundary is a packet boundary. Byte
b of a beat is ``tdata[8b+7:8b]``, and byte 0 is first on the wire. A packet is
the 16-byte header followed by numPrb compressed PRBs of 1 + 3W bytes each,
contiguous and without padding. Its length is L = 16 + numPrb x (1 + 3W) bytes
in ceil(L/32) beats. Every beat but the last is full. On the tlast beat the
valid bytes are the leading bytes whose tkeep bits are 1, and a receiver takes
the bytes up to the first 0 in tkeep. On beats without tlast, tkeep is not read
and the block sends it as all ones. Bytes after the last valid byte of a tx
beat are not defined.

For example, a section of 3 PRBs at W = 8 is 91 bytes in 3 beats. PRB 0
occupies bytes 16 to 40, PRB 1 bytes 41 to 65 and PRB 2 bytes 66 to 90, so
PRB 1 spans the second and third beats. The third beat carries 27 bytes with
tkeep = 0x07FFFFFF.

4.2 Header
~~~~~~~~~~

The header is 16 bytes with big-endian fields, where bit 7 is the most
significant bit of a byte. The field names are those of the O-RAN fronthaul
user plane, and the layout is given in the following table.

=====  ====  ==================================================================
Byte   Bits  Field
=====  ====  ==================================================================
0      7     dataDirection
0      6:4   payloadVersion
0      3:0   filterIndex
1      7:0   frameId
2      7:4   subframeId
2      3:0   slotId[5:2]
3      7:6   slotId[1:0]
3      5:0   symbolId
4      7:0   sectionId[11:4]
5      7:4   sectionId[3:0]
5      3     rb
5      2     symInc
5      1:0   startPrb[9:8]
6      7:0   startPrb[7:0]
7      7:0   numPrb, 1 to 255
8      7     ef
8      6:0   beamId[14:8]
9      7:0   beamId[7:0]
10     7:4   udIqWidth, W mod 16 (0 means 16)
10     3:0   udCompMeth, 1 for block floating point
11-15        Reserved, carried unchanged
=====  ====  ==================================================================

The parser does not read byte 10, because the ingress width is the rx port's
WIDTH field. The egress writes byte 10 as {W' mod 16, 4'd1}, where W' is the
egress port's width. Every other header byte passes unchanged.

4.3 Compressed PRB
~~~~~~~~~~~~~~~~~~

Byte 0 of a compressed PRB is {4'b0000, e}, where e is the exponent 0 to 15.
Its upper nibble is ignored on ingress and sent as 0. Bytes 1 to 3W hold the 24
mantissas in the order I0, Q0, I1, Q1 to I11, Q11, each W bits in two's
complement, as one MSB-first bit stream. Mantissa k occupies stream bits kW to
kW + W - 1 with its MSB first, and stream bit 8q + j (j = 0 first) is bit
7 - j of PRB byte 1 + q. At W = 8 mantissa k is simply byte 1 + k. At W = 12,
I0 = 0x123 and Q0 = 0xABC are sent as bytes 1 to 3 = 0x12, 0x3A, 0xBC.

4.4 Short packets and closing beats
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A packet whose tlast comes before its PRB count is complete is a short packet.
The parser ends the section short with an end marker (section 5) and counts it
in SHORT_SECTIONS. A tlast beat with tkeep all zero that follows other beats
of a packet carries no bytes and only ends the packet. Bytes after the last PRB
and up to tlast are ignored, so a long packet is not an error. A header with
numPrb = 0 is malformed, and the parser discards the whole packet up to its
tlast and counts it in DISCARD_SECTIONS. No record of it leaves the parser.
A packet that ends before its 16-byte header is complete starts no section,
is not counted and leaves no record.

A short packet gives two records (its header and its end marker) for as few
as one beat, so a sustained run of one-beat short packets can bring more
records than the parser's one per cycle even within 5 beats in 8. The input
buffer then overflows, and the overflow rule of section 3 applies. A packet
open at that moment is ended short, and a packet whose first beat is lost is
counted in DISCARD_SECTIONS.

A closing beat is a one-beat packet with tkeep all zero and tlast, sent with
tdata zero. A receiver starts no section on it, but its tlast ends
resynchronization. The egress sends one after a core reset and after every
link-up (section 9.4). The 5-in-8 limit holds on rx, guaranteed by the
neighbor, and on tx, guaranteed by this block with closing beats included.

---------
5 Records
---------

A transfer on a local port, an entry in the merge buffer and an item between
units is a record of 384 data bits and a 32-bit tag. A section is a header
record followed by numPrb PRB records, and the last PRB record has tag bit 30
set. The three kinds of record are given in the following table.

=============  ===========================  ===================================
Record         Tag[31:29]                   Data
=============  ===========================  ===================================
Header         1, 0, 0                      Header byte i at data[8i+7:8i] for
                                            i = 0 to 15, data[383:128] zero when
                                            created in this block and ignored
                                            on insert
PRB            0, last, 0                   Value k (I0, Q0, I1 and so on) at
                                            data[16k+15:16k] for k = 0 to 23
End marker     0, 1, 1                      All zero, carries no PRB
=============  ===========================  ===================================

An end marker ends a section that was cut short. Every short end in this block
is a marker record, never a flag on a data record. A section that ends short
therefore has its header, the PRBs that were complete, and a marker.

The tag bits are used as the following table shows.

========  =====================================================================
Tag bits  Use
========  =====================================================================
31        Header record
30        Last record of the section
29        Short end, set only on an end marker
28        Slot valid, used only inside the merge buffer, 0 at the ports
5:0       On the drop port, the index of the hitting rule, on every record of
          the dropped section (header, PRBs and marker)
others    0
========  =====================================================================

The insert port reads tag bits 31 and 30 and ignores bits 29 to 0. Note that a
marker offered to the insert port is therefore taken as a PRB of zeros that
ends the section short (section 8.3).

------------
6 Arithmetic
------------

Decompression gives each value v = saturate16(m x 2^e), where saturate16 clamps
to -32768 to 32767. The clamp matters only when W + e > 16, which this block
never sends but can receive from another source.

Recompression to the egress width W' (8 to 16) is carried out per PRB in three
steps:

1. The width of a value, bits(v), is the least n >= 1 with
   -2^(n-1) <= v <= 2^(n-1) - 1. The exponent is
   e = max(0, max_k bits(v_k) - W'), so e <= 8.
2. For e = 0 the mantissa is m = v. For e > 0 it is
   m = floor((v + 2^(e-1)) / 2^e), which rounds half up.
3. m is saturated to -2^(W'-1) to 2^(W'-1) - 1. Only the rounding of a positive
   value can overflow.

The exponent search ORs (v[15:1] ^ v[14:0]) over all 24 values. The highest
set bit p of this 15-bit mask gives max bits = p + 2, and an empty mask gives 1.

At equal ingress and egress widths a PRB passes value-exact. Every value is a
multiple of 2^e and needs at most W + e bits, so the new exponent is not larger
than the old one and the rounding is exact. The exponent byte can still
change. Only a PRB that was clamped on decompression loses precision.

The following worked examples show the rules. Values not listed are zero.

========  ===  =====================================  =====  ==================
Case      W'   Values in                              e      Mantissas out
========  ===  =====================================  =====  ==================
Rounding  8    1000, -1500, 24, -24, 7, -8            4      63, -94, 2, -1,
                                                             0, 0
Saturate  8    32767, -32768, 128, -128, 100          8      127, -128, 1, 0, 0
Small     8    100, -128, 127                         0      100, -128, 127
========  ===  =====================================  =====  ==================

In the first case bits(-1500) = 12 gives e = 4. The value 24 is 1.5 x 16 and
rounds up to 2, while -24 is -1.5 x 16 and rounds up to -1, and -8 (-0.5) rounds
to 0. In the second case 32767 needs 16 bits, so e = 8, and
floor((32767 + 128) / 256) = 128 saturates to 127. For decompression at W = 12
with e = 6, the mantissas 1000, -2048, 300 and -1 give 32767 (clamped from
64,000), -32768 (clamped from -131,072), 19,200 and -64.

------------------------------
7 Section filter and drop port
------------------------------

The 48 rules are held in control-domain flip-flops. Rule n has an enable, a
15-bit beam ID and a PRB range from prbLo to prbHi. A section hits rule n when
the rule is enabled, the beam IDs are equal, startPrb >= prbLo and
startPrb + numPrb - 1 <= prbHi, computed with 11 bits so that the sum cannot
wrap. A section that hits any rule goes whole to its direction's drop port, and
the reported rule is the lowest index that hits. Any other section passes to
the merge.

The parser sends the beam ID, startPrb and numPrb with the header to the
direction's rule matcher (``pearl_rule_matcher``), which returns the verdict
exactly 2 cycles later, in time for the decompressor's second stage. The
verdict is taken once per section, at its header, from the rule registers as
they are in the cycle of the match. Every dropped section is counted in
DROP_SECTIONS.

The drop FIFO holds 8 records per direction and its output registers drive the
pins. A record of a dropped section is written only when at least 2 entries are
free, except the section's last record, which needs 1, so there is always room
for an end marker. A header that cannot be written discards the whole section
(DISCARD_SECTIONS). A PRB record that cannot be written ends the section short.
A marker goes into the last free entry and the rest of the section is
discarded (SHORT_SECTIONS). The sink must accept at line rate on average.
Because a direction moves at most one record per cycle, a ready gap of up to 7
cycles that starts with the FIFO empty never loses a record. Longer gaps are absorbed as far as the section's
own rate leaves room, which is about 6.4 records in 8 cycles at W = 8 and 3.3
at W = 16.

------------------
8 Merge and insert
------------------

8.1 Merge buffer
~~~~~~~~~~~~~~~~

Each direction has one merge buffer of 256 words. A word holds two records,
768 data bits over six ``fakeram_256x128`` macros and their two tags in one
``fakeram_256x64`` macro, so the buffer holds 512 records in FIFO order with no
gaps. Every macro has one port, so the buffer alternates a write slot and a
read slot of one word each, which moves one record per cycle each way. Read
data is captured by flip-flops at the macro outputs in the cycle after the
read, with only a capture enable before them, because the macro model drives
its output unknown in any cycle without a read. The pair select follows in the
next stage. A record that waits in the pair staging register for its partner
is read from there when the macros and the read stages hold nothing older, so
the last record of a section with an odd number of records never waits for a
later section. The buffer counts as empty, for bypass and for the gap rule,
only when the macros, the staging register and the read stages are all empty.

A passing header is admitted only if the buffer's free records, after the
reservations of sections already admitted, number at least numPrb + 1.
Otherwise the whole section is discarded (DISCARD_SECTIONS), so a full buffer
never holds part of a section. Every passing section reserves numPrb + 1
records at its header, even when it goes through in bypass, and the
reservation is released as its records leave. The part that a short section
does not use is released when its end marker reaches the merge. The largest
section is 256 records, so two of them fit.

When the buffer is empty and the merge output takes the record, a passing
record goes straight into the merge output register in one cycle. Otherwise it
goes into the buffer. Passing sections leave in arrival order, and a section is
never split or interleaved with another.

When the merge output is held, passing sections at the full rate of W = 8 fill
the buffer at 0.8 records per cycle. The 512 records then last 512 / 0.8 = 640
cycles (474 ns), after which whole sections are discarded.

8.2 Gaps
~~~~~~~~

An insert section starts only in a gap, which is when the direction's merge
buffer is empty, no passing section is in progress at the merge and no passing
record is at the merge input. Inserted sections leave in insert order. Passing
sections that arrive during an insert wait in the buffer, and that backlog
drains ahead of the next insert. A header record waits at the insert port until
a gap, with ins_*_ready low, so the source holds its next record. Under a
sustained ring load without gaps an insert waits, because passing traffic has
priority.

8.3 Insert port
~~~~~~~~~~~~~~~

The insert port checks each record before it reaches the merge. Its rules apply
in the following order:

1. After a core reset, and after a timeout, records are accepted and discarded
   until a header record. ins_*_ready is high while discarding, except that
   after a timeout it can be low until the merge has taken the section's end
   marker. A PRB record offered while no insert section is open is also taken
   and discarded, and is not counted.
2. A header with numPrb = 0 is discarded with its records up to the next
   header (DISCARD_SECTIONS).
3. An open insert section takes numPrb PRB records, and the numPrb-th ends it
   without tag bit 30. A record with tag bit 30 before that ends the section
   short. It is forwarded as a PRB record and a marker follows
   (SHORT_SECTIONS).
4. A header before the count is complete ends the open section short with a
   marker (SHORT_SECTIONS) and then starts a new insert section as usual.
5. While a section is open, the cycles with ins_*_ready high and ins_*_valid
   low are counted over the section. When the count reaches numPrb + 16, the
   section is ended short with a marker (SHORT_SECTIONS), and the port
   discards records until the next header.

The timeout bounds the time that a stalled source holds its direction's merge.
Without it, a 100-PRB insert whose source stops after 10 PRBs holds the merge
until passing traffic fills the buffer in 640 cycles, and every later passing
section is lost. With it, even a 255-PRB section holds the merge for at most
271 idle cycles, in which passing traffic at W = 8 adds about 217 records to
the buffer. INSERT_SECTIONS counts insert headers started at the merge.

-----------------------------
9 Egress, wrap and link rules
-----------------------------

9.1 Destination
~~~~~~~~~~~~~~~

The destination of each section is decided at its header at the merge output,
for passing and inserted sections alike:

1. The direction's own egress port (EB east, WB west) if its link is up.
2. Otherwise the other ring port if its link is up. The section wraps, which
   means it is recompressed at that port's width and carried on the wrap bus to
   that port's egress.
3. Otherwise the section is discarded whole (DISCARD_SECTIONS).

The recompressor width W' is the destination port's WIDTH field, sampled at the
header. Sections return to their own port at the first header after the link
comes back. Order holds per egress port, so during a link change a direction's
sections can be seen out of order between the two ports. The wrap path has its
own latency, which is outside the pass-through budget.

Each wrap bus is 256 bits wide and runs edge to edge, from one direction's
packer to the other direction's egress. It has one register stage
(``pearl_wrap_stage``, a full register slice of two entries) in the center
column of the floorplan.

9.2 Egress
~~~~~~~~~~

The packer places a section's 16-byte header and its 1 + 3W' bytes per PRB at
the running byte offset, and sends every beat full except the packet's last. A
marker ends the packet with the bytes packed so far, as a tlast beat or as a
zero-keep tlast beat if none are left over.

Each egress port arbitrates its own direction's packets and the other
direction's wrapped packets at packet boundaries. When both wait, they
alternate, and the first choice after an idle period is free. It sends at most
5 beats in any 8 consecutive cycles, a sliding window that counts closing
beats. A core reset keeps the window, and its cycles count as cycles without a
beat. TX_SECTIONS counts a direction's packets started on either egress.

9.3 Inserts during wrap
~~~~~~~~~~~~~~~~~~~~~~~

While an egress port carries the other direction's wrapped traffic, its own
direction may start an insert only when, in addition to a gap, no wrapped
section is in progress or waiting at that port and the wrapping direction's
merge buffer is empty.

The rule keeps the wrapped traffic whole. When the east link is down, EB wraps
onto the west egress, and WB has no ring ingress, so its merge always sees a
gap. If WB inserted freely, alternation would give EB half of the port. EB's
buffer would then grow at 0.8 - 0.4 = 0.4 records per cycle and overflow in
512 / 0.4 = 1,280 cycles.

9.4 Link rules
~~~~~~~~~~~~~~

A link change is a section event at both ends of the block. Each ring port has
one ``ring_*_link_up`` input, which covers its rx and tx. The parser follows
these rules:

* When the rx port's link goes down, an open section is ended at once with a
  marker (SHORT_SECTIONS). While the link is down, rx beats are discarded.
* After the link comes up, the parser discards beats up to and including the
  next tlast, which is normally the upstream hop's closing beat.

The egress follows these rules:

* A packet starts only while the port's link is up. A packet that reaches the
  egress while its port is down is discarded whole (DISCARD_SECTIONS).
* If the link goes down while a packet is being sent, the egress stops two
  cycles after link_up falls, discards the rest of that packet and counts it
  in DISCARD_SECTIONS for its direction. The next hop ends the section short.
* Whenever the link comes up, and as soon as a core reset ends with the link
  up, a closing beat is sent before anything else. It waits only for the 5-in-8
  limit, and never for traffic, so the next hop's resynchronization ends at
  once. It is on the tx pins in the third cycle with link_up high, and no
  earlier than the second cycle after a core reset ends, unless the 5-in-8
  limit holds it.

A link change that falls between packets ends no section short. A section that
was already routed keeps its port, and only the next header sees the new link
state. When both links are down, every section is discarded whole at the merge
output, inserts included.

---------
10 Resets
---------

Both resets are synchronous and active low. A reset ends at the first rising
edge of its clock at which it is sampled high, and the first cycle after reset
is the cycle that follows that edge. No port accepts a transfer while the logic
behind it is in reset.

A core reset alone (``rst_n`` low, ``ctl_rst_n`` high) flushes every datapath
unit of both directions. The merge buffers are emptied through their pointers,
the FIFOs are emptied, and packets in flight are dropped without a marker. The
register map is kept, and the counters clear. While ``rst_n`` is low,
drop_*_valid, ins_*_ready and ring_*_tx_tvalid are low, rx beats are discarded,
and STATUS bit 4 reads 1. The AXI4-Lite slave keeps working. Because the
neighbors are not reset with the block, a core reset is handled like a link
change. After it, each parser discards beats up to and including the next
tlast, each insert port discards records until a header, and each egress sends
a closing beat as soon as its link is up. The first packet after a core reset
is discarded unless the upstream hop sends a closing beat ahead of it.

A control reset alone (``ctl_rst_n`` low, ``rst_n`` high) returns the registers
to their reset values and clears the counters. Every AXI4-Lite ready, bvalid
and rvalid is low, and a transaction in progress is abandoned without a
response. The datapaths keep running. Each unit takes the default widths at its
next section boundary, and the matcher uses the cleared rules from the next
header on, so no section hits a rule until rules are written again.

------------------------
11 Ordering model checks
------------------------

Merge, insert, wrap and the link rules of the egress are the block's ordering
protocol. They are model-checked in Murphi by ``make model``, which runs
outside CI. Two models are kept at the smallest sizes at which requests
collide, with fields that are idle in a state left undefined.

``formal/ordering.m`` is the message model. It follows the sections of both
directions from the parser and the insert port through admission, the merge
buffer, the merge output, the wrap stage and the egress to an observer of the
next hop's receiver on each tx wire. Link changes and core resets can occur in
any state, and a message that a state does not expect is an error.

``formal/merge_pipeline.m`` is the cycle model of one direction's merge stage.
It holds the pass stream that never stalls, the single-port buffer with
alternating write and read slots, two records per word, the pair staging
register, the read capture and pair select stages, bypass, admission with its
reservation, insert selection, and egress backpressure in any cycle.

The checks and the results of ``make model`` are given in the following
table.

==================  =========  ============  =====================================
Model               States     Time          Result
==================  =========  ============  =====================================
ordering.m          9,203,051  194 s         No error, all 9 covers reached
merge_pipeline.m    656,467    102 s         No error, liveness holds, all 6
                                             covers reached
==================  =========  ============  =====================================

The message model checks ownership (every section is created once, starts on
at most one port and ends exactly once, whole, short, cut, dropped, discarded
or flushed), that no live section is lost, that one packet at a time is on a
wire with its records in order and never a tail without its header, that the
first beat after a link-up is a closing beat, per-port order of passing and
inserted sections, inserts only in gaps under the wrap rule of section 9.3,
and admission discards only for lack of room. The cycle model checks that no
record is lost or duplicated, FIFO order, no interleaving, that the capture
register is never overrun, that no admitted record finds the buffer full, and
that the buffer can always drain.

The cycle model found one fault in the first form of the rules. Records are
packed two to a word with no gaps, so a section with an odd number of records
left its last record alone in the staging register, where it waited for a
record of a later section that might never come. The merge therefore reads
the oldest record from the staging register when the macros and the read
stages hold nothing older (section 8.1), and the model passes with that rule.
This case is part of the bench's buffer run.

The models leave out the following:

- The message model carries no WB inserts, two EB sections of one or two PRBs
  with one EB insert, one WB section of one PRB, and a wrap stage of one entry.
  It has no timing, no 5-in-8 limit, no widths, no drop FIFO overflow and no
  control reset, and a timeout is a marker at any time. Its liveness check did
  not finish within five minutes and was removed, so deadlock freedom across
  both directions rests on the cycle model and on the bench.
- The cycle model covers one direction with a buffer of three words, sections
  of one to three PRBs, four passing sections and two inserts. It has no
  links, wrap, reset, drops or egress beat FIFO.

---------
12 Clocks
---------

The block has two clocks, which are given in the following table.

===========  =======  ==========  =============  ============================
Clock        Period   Shift mode  Insertion cap  Skew over its flip-flops
===========  =======  ==========  =============  ============================
``clk``      741 ps   10 ns       380 ps         60 ps
``ctl_clk``  1482 ps  10 ns       450 ps         60 ps
===========  =======  ==========  =============  ============================

The control clock is the core clock divided by two at the chip's clock
controller, and both reach the block as ports with their rising edges aligned.
The constraints create both clocks on their ports with one time origin, so
every path between them is timed as a synchronous path of one clk period.
Nothing is asynchronous, and the block has no synchronizer. The modes are
``func`` and ``shift``, in which both clocks run at 100 MHz. The insertion caps
match the ring MAC and the beamformer next to the block.

The macros need 50 ps of hold on every input (from the macros' typical-only
model, so an estimate). Against flip-flops clocked with them this would take
about two hold buffers on each of some 1,700 write nets in the 6 µm pin
channels. The macros' clock pins are therefore taken from the register tree
about 40 ps early on purpose. What remains, 50 - 40 + 8 = 18 ps with the hold
uncertainty, is covered by the launching flip-flop's clock-to-output and its
wire. The early clock also gives the read path 40 ps more. The offset is
reported beside the skew, and the skew figure covers the flip-flops only.
The lead is set at SS, where each macro's clock pin is fed by a short chain
of its own buffers from a tap of the register tree. The chains are sized in
ps, so the lead shrinks with the cells at FF (about 18 to 31 ps), and the
hold repair covers the rest there.

The ctl_clk tree is shorter than the clk tree, so buffers between the
ctl_clk port and its tree root bring the mean arrival of its flip-flops to
that of clk. Paths between the two clocks then need no hold padding for a
difference of tree depth.

The scan chains are first stitched by location after global placement. After
the clock tree is built, each chain keeps its flip-flops but is walked again
leaf buffer by leaf buffer, so that most links join flip-flops on one leaf
and need no hold buffer. The last flip-flop of each chain stays last.

-----------------
13 Timing budgets
-----------------

Every ring, local and AXI4-Lite port is registered next to its pin, so each
port path is one wire and a buffer, except drop_*_ready, which reaches the drop
FIFO's count and output register through logic. Port budgets count from the
mean clock arrival at the port registers, because the neighbors' clock trees
have the same capped insertion delay. Insertion delay therefore does not come
out of a port budget, but every port register must lie within 30 ps of the mean
arrival of its clock. The budget inside the block is the period less the
outside delay and the 25 ps setup uncertainty, as the following table shows.

==========  =======  ==============  ===========  =============
Interface   Period   Outside delay   Uncertainty  Inside budget
==========  =======  ==============  ===========  =============
Ring        741 ps   296 ps          25 ps        420 ps
Local       741 ps   370 ps          25 ps        346 ps
AXI4-Lite   1482 ps  667 ps          25 ps        790 ps
==========  =======  ==============  ===========  =============

The inside budget is spent on the wire and buffer, OCV and the register's own
clock-to-output or setup. The minimum port delay is 0, so hold at a port is
against the register's own hold time. That 0 counts from the mean arrival,
with no common clock path shared with the outside launch, so an input
register whose own clock arrives later than the mean needs hold padding at
FF, which the ECO stage adds. The uncertainty is 25 ps for setup and
8 ps for hold. Setup is timed at SS with 5% OCV, and hold at SS and FF.

A buffer read spends 218 ps of the period in the macro's clock-to-output (an
estimate, from the typical-only model) before the capture flip-flops, and the
pair select follows in the next cycle. The wrap buses and the rule matchers'
links across the macro band are pipelined rather than buffered across a whole
period.

------------
14 Floorplan
------------

14.1 Outline
~~~~~~~~~~~~

The core is a 2:1 rectangle with the long side east-west, sized for 60%
utilization at the start of placement, counted as standard-cell area plus
macro area over core area. The macro area is 2 x (6 x 16.72 x 84 + 16.72 x 42)
= 18,258 µm² for the 14 macros. With an estimated 11,000 µm² of cells, the core
is (18,258 + 11,000) / 0.6 = 48,760 µm², about 312 x 156 µm. The outline is
fixed from the trial synthesis and frozen with the RTL. The planned figures and
the frozen ones, which are recorded in the run records (``runs/``), are given
in the following table.

=====================  =======================  ==============================
Quantity               Planned                  Frozen at RTL freeze
=====================  =======================  ==============================
Standard cells         80,000 (estimate)        111,031 (synthesized)
Standard-cell area     11,000 µm² (estimate)    17,907 µm² (synthesized)
Macro area             18,258 µm²               18,258 µm²
Core outline           312 x 156 µm             347.274 x 173.610 µm,
                                                60,290 µm²
Die outline            about 316 x 160 µm       351.594 x 177.930 µm,
                                                62,559 µm²
Utilization            60%                      60.0% at the start of
                                                placement
=====================  =======================  ==============================

The RTL is frozen as it stands at commit 55782a7. From freeze on, an RTL
change is made only for a reason from a report, a review finding or a
failing test, and its commit gives that reason. The frozen outline is set as
``core_size`` in the layout settings, so the core no longer follows the
netlist, and the die area is held as a goal of the sign-off configuration.

14.2 Regions
~~~~~~~~~~~~

The layout follows the data flow, as the following table shows.

=====================  ========================================================
Region                 Contents
=====================  ========================================================
Macro band             Across the middle of the core from y = 36 to 120 µm.
                       EB bank (7 macros) in the west half, WB bank in the
                       east half, each as facing pairs (MY and R0) around
                       shared pin channels of about 6 µm. The tag macro sits
                       at the inner end of each bank. Pin edges face the
                       channels, never an abutted macro
North channel          EB datapath from west to east, with the parser and
                       decompressor at the west end, the filter and merge over
                       the EB bank, and the recompressor and packer toward the
                       east edge
North channel, center  AXI4-Lite slave, rule registers and both rule matchers
South channel          WB datapath from east to west, the mirror of EB
Center column, 12 µm   Clock entry, the register stage of each wrap bus, and
                       the repeaters of the local ports that cross the band
=====================  ========================================================

A bank is at least 141 µm wide: three facing pairs of 256x128 macros take
6 x 16.72 + 3 x 6 = 118 µm, and the tag macro with its channel 23 µm. Two banks
and the center column take 294 of the 312 µm. All signal pins of both macro
types lie on their left edge on M4, and their obstructions cover M1 to M4.
The two macros of a pair stand 0.216 µm apart at their backs, because
abutted backs leave their M4 obstructions closer than the spacing rule.

The core is 68% full after routing (run 019).

The two wrap buses route over the macro band on M6. With the register stage in
the center column, no segment is longer than about 250 µm.

14.3 Pins
~~~~~~~~~

The ring ports are on the west and east edges. On each, the rx group lies
beside its own direction's channel and the tx group beside the other
direction's channel. The drop ports and the AXI4-Lite port are on the north
edge above the units that drive them, the insert ports and scan on the south
edge. The clock entry is the center column: ctl_clk and ctl_rst_n are on the
north edge beside the AXI4-Lite group, and clk and rst_n on the south edge
beside the scan group, at its foot. A local
port that belongs to the far channel crosses the macro band over the macros.
The pin count of each edge is given in the following table.

=====  ====  ========================================  ==============
Edge   Pins  Groups                                    Pitch per pin
=====  ====  ========================================  ==============
West   581   West ring rx 290, tx 290, link 1          0.27 µm
East   581   East ring rx 290, tx 290, link 1          0.27 µm
North  950   Drop ports 836, AXI4-Lite 112, ctl_clk    0.33 µm
             and ctl_rst_n
South  871   Insert ports 836, scan 33, clk and rst_n  0.36 µm
=====  ====  ========================================  ==============

14.4 Layers
~~~~~~~~~~~

Signals route on M2 to M7. M8 and M9 carry the power mesh, over M1 and M2
rails and straps on lower layers where needed to drop vias.

-------------------
15 Power and Vt mix
-------------------

Static IR drop is held within 2% per rail. The sign-off analysis judges it at
the typical corner, where 2% of 0.7 V is 14 mV (12.6 mV at the SS supply of
0.63 V). In a hierarchy this limit is shared between the levels, because their
drops add. This block is the only level, so the whole 2% is its own. The
analysis feeds each rail only at bump points on M9 on a 50 µm pitch. It adds
2.0 mW for each 256x128 macro and 1.0 mW for each 256x64 macro, 26 mW for the
14, and takes the cells' power from the activity of the workload run.

The grid has M1 and M2 rails and the straps of the following table for each
rail, with the two rails alternating at half the pitch on every layer.

=====  =========  ===========  ================================================
Layer  Width      Pitch        Role
=====  =========  ===========  ================================================
M9     2.0 µm     10.8 µm      Bump straps, the kit's widest M9
M8     2.0 µm     10.8 µm      Mesh under M9, 306 cuts at each crossing
M7     0.544 µm   10.8 µm      Over an M5 strap of the same rail
M6     0.288 µm   5.4 µm       Joins M5 and M7
M5     0.12 µm    5.4 µm       Takes the current off the rails and the macros'
                               M4 supply pins
=====  =========  ===========  ================================================

M9 reads about 0.4 ohm a square, so a bump's current must spread over several
straps at once. Each rail's bumps lie on a 50 µm square grid centred on the
die, with the two rails offset by half a pitch both ways, and each bump feeds
every strap of its rail under its 16 µm pad. The power grid stage computes
these points from the die outline and writes them for the sign-off
configuration.

Cells are LVT by default. SLVT is used only where timing needs it, and stays at
or below 35% of cells at every stage. After closure, the leakage ECO swaps
cells with slack to RVT on a copy of the routed database until RVT is at
least 30% of cells. Its layout is the one released, and sign-off holds it to
the routed one. The ECO adds no setup or hold violation at any corner and
keeps the insertion delay within its cap. The LVT and SLVT implants must be at least
108 nm wide in every row (ASAP7 design rule manual, section 3.7), so the ECO
places the fillers again with RVT fillers among them, and the Vt mix check
fails on a narrower run of either flavour.

-------
16 Test
-------

Scan is full scan in 16 chains of near-equal length, stitched by placement
after global placement. ``scan_out`` is tied to 0 in the RTL, and the chains
are connected in the layout. The control domain's flip-flops form chain 15 of
their own, so no chain crosses between the two clock trees. The longest chain
sets the shift cycles of every pattern, so it may hold at most 2% more
flip-flops than the ideal length, which is all scan flip-flops divided by 16.
Chain 15 is shorter because it holds only the ``ctl_clk`` flip-flops, and the
shortest chain is reported without a bound. Shift runs at 100 MHz
on both clocks with ``scan_en`` high. ASAP7 scan flip-flops have no
asynchronous reset, which suits the synchronous resets.

Every clock gate is an instance of ``pearl_clock_gate``, which holds one
``ICGx1_ASAP7_75t_L`` cell, and its test enable is tied to ``scan_en``. Gates
are used on wide data registers (32 bits or more) with a natural load enable,
not on control state. Wide datapath registers that carry only data qualified by
a valid bit have no reset. Every control register has a synchronous reset,
except the 5-in-8 window of each egress, which a core reset keeps (section
9.2), and the design has no latch.

---------------
17 Verification
---------------

The reference model is bit-exact and generates the bench's stimulus and
expected sections into ``tests/cases/``. For bursts timed to the cycle it also
follows the parser's input buffer step by step (section 3) and names the
beats that are lost. The self-checking bench is written from this
specification by someone other than the RTL's author. It compares sections
per source in order with bit-exact content. It expects each closing beat in
the cycle of section 9.4, from its own record of the beats of each tx port in
the last 7 cycles, which it keeps through a core reset. Where the link falls
before that cycle, the closing beat may come up to 4 cycles after the fall or
not at all. Its 12 runs are planned to finish in 40 s together. The runs are
given in the following table.

===========  ==================================================================
Run          Checks
===========  ==================================================================
workload     Both ring inputs at 5 beats in 8 with W = 8, drops and inserts.
             Prints ``FIGURE ring_gbps``, the lower direction's egress data
             rate, against the goal of at least 200 Gb/s
latency      Pass-through with equal widths and no inserts, every burst phase
             at W = 8 and W = 16, and at every width a beat that ends on a PRB
             boundary ahead of a beat 12 cycles late. Fails on a beat over 19
             cycles. Prints ``FIGURE latency_cycles``, the largest per-beat
             latency on the pattern, against the goal of at most 19
widths       Every ingress and egress width pair, width changes at section
             boundaries, clamping and saturation
rules        Rule hits, lowest index, range edges, 1-PRB sections dropped, rule
             writes during matching
buffer       Admission, whole-section discard, bypass, 1-PRB sections through
             the buffer
drop_ready   Drop ready gaps shorter and longer than the FIFO, 5-beat bursts at
             every phase, and a short packet whose header meets a full FIFO
             and one that the FIFO cuts, each counted once in SHORT_SECTIONS
links        Link down and up on each side mid-section and between packets,
             both links down, a flap, wrap and return, closing beats. Parser
             input overflow on the west port with exact outcomes and counter
             increments: the example of section 3, a lost tlast with a
             one-beat packet behind it, a two-cycle flap ahead of a burst,
             and a run of short packets that leaves a cut packet's end entry
             in the fourth entry, on both ports. One-beat packets that end
             before their header, with tkeep giving 0, 1 and 15 bytes, on
             both ports. A one-cycle link-down at the fifth of five tx beats
             in a row, on each tx port, with the closing beat held by the
             5-in-8 window
core_reset   Core reset alone in mid-traffic on every port, and an access in the
             first cycle after it. A one-cycle core reset at the fifth of five
             tx beats in a row, on each tx port, with the 5-in-8 window held
             across it
ctl_reset    Control reset alone in mid-traffic and mid-transaction, and an
             access in the first cycle after it
registers    Register map, byte strobes, error responses, a read and a write of
             one register in one cycle, counters
inserts      Gap rule on a full ring, insert timeout, short ends, a header in an
             open section, inserts during wrap
random       Constrained random traffic, widths, rules and link events against
             the model
===========  ==================================================================
