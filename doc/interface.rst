======================
Pearlite-ADM Interface
======================

-------
1 Ports
-------

The block ``pearlite`` has two ring ports (west and east), a drop port and an
insert port for each direction (EB and WB), an AXI4-Lite control slave, two
clocks, two resets and the scan ports. Every ring, local and AXI4-Lite input
except drop_*_ready, which reaches the drop FIFO's count and output register
through logic, is registered at its pin, with no logic ahead of the first
flip-flop except a load enable, and every such output is driven straight from
a flip-flop. The ports are given in the following table, where the budget is
the time inside the block from the mean clock arrival at the port register
(section 6).

================  ===  =====  =======  =====  ===========
Port              Dir  Width  Clock    Edge   Budget (ps)
================  ===  =====  =======  =====  ===========
clk               in   1               south  none
ctl_clk           in   1               north  none
rst_n             in   1      clk      south  420
ctl_rst_n         in   1      ctl_clk  north  420
ring_w_rx_tvalid  in   1      clk      west   420
ring_w_rx_tdata   in   256    clk      west   420
ring_w_rx_tkeep   in   32     clk      west   420
ring_w_rx_tlast   in   1      clk      west   420
ring_w_tx_tvalid  out  1      clk      west   420
ring_w_tx_tdata   out  256    clk      west   420
ring_w_tx_tkeep   out  32     clk      west   420
ring_w_tx_tlast   out  1      clk      west   420
ring_w_link_up    in   1      clk      west   420
ring_e_rx_tvalid  in   1      clk      east   420
ring_e_rx_tdata   in   256    clk      east   420
ring_e_rx_tkeep   in   32     clk      east   420
ring_e_rx_tlast   in   1      clk      east   420
ring_e_tx_tvalid  out  1      clk      east   420
ring_e_tx_tdata   out  256    clk      east   420
ring_e_tx_tkeep   out  32     clk      east   420
ring_e_tx_tlast   out  1      clk      east   420
ring_e_link_up    in   1      clk      east   420
drop_eb_valid     out  1      clk      north  346
drop_eb_ready     in   1      clk      north  346
drop_eb_data      out  384    clk      north  346
drop_eb_tag       out  32     clk      north  346
drop_wb_valid     out  1      clk      north  346
drop_wb_ready     in   1      clk      north  346
drop_wb_data      out  384    clk      north  346
drop_wb_tag       out  32     clk      north  346
ins_eb_valid      in   1      clk      south  346
ins_eb_ready      out  1      clk      south  346
ins_eb_data       in   384    clk      south  346
ins_eb_tag        in   32     clk      south  346
ins_wb_valid      in   1      clk      south  346
ins_wb_ready      out  1      clk      south  346
ins_wb_data       in   384    clk      south  346
ins_wb_tag        in   32     clk      south  346
axil_awvalid      in   1      ctl_clk  north  790
axil_awready      out  1      ctl_clk  north  790
axil_awaddr       in   12     ctl_clk  north  790
axil_awprot       in   3      ctl_clk  north  790
axil_wvalid       in   1      ctl_clk  north  790
axil_wready       out  1      ctl_clk  north  790
axil_wdata        in   32     ctl_clk  north  790
axil_wstrb        in   4      ctl_clk  north  790
axil_bvalid       out  1      ctl_clk  north  790
axil_bready       in   1      ctl_clk  north  790
axil_bresp        out  2      ctl_clk  north  790
axil_arvalid      in   1      ctl_clk  north  790
axil_arready      out  1      ctl_clk  north  790
axil_araddr       in   12     ctl_clk  north  790
axil_arprot       in   3      ctl_clk  north  790
axil_rvalid       out  1      ctl_clk  north  790
axil_rready       in   1      ctl_clk  north  790
axil_rdata        out  32     ctl_clk  north  790
axil_rresp        out  2      ctl_clk  north  790
scan_en           in   1               south  none
scan_in           in   16     chain    south  346
scan_out          out  16     chain    south  346
================  ===  =====  =======  =====  ===========

The data of a port is meaningful only in a cycle in which its valid is high.
The behaviour behind these ports is specified in the Pearlite-ADM
Specification, which the section numbers below refer to.

------------
2 Ring ports
------------

Each ring port is an AXI4-Stream pair of 256 bits, rx into the block and tx out
of it, without tready. A beat is transferred in every clk cycle in which tvalid
is high, and the framing of packets, headers, short packets and closing beats
is given in the Pearlite-ADM Specification, section 4. The rules at the pins
are as follows:

* The neighbor sends at most 5 rx beats in any 8 consecutive cycles. The block
  never holds off rx, and it keeps the same limit on tx, closing beats
  included.
* Beats above that limit can fill the parser's input buffer. The beats that
  are then lost, the records that leave and the counts are given in the
  Specification, section 3.
* tkeep is read only on a tlast beat. The block sends tkeep all ones on every
  other tx beat. Bytes after the last valid byte of a tx beat are not defined.
* ``ring_*_link_up`` is a level that covers both rx and tx of its port and may
  change in any cycle. While it is low, rx beats are discarded. tx follows it
  two clk cycles late. A tx beat can be sent in the first two cycles in which
  it is low, and none after them.
* The first tx beat after a core reset, and after every rise of link_up, is a
  closing beat (tlast, tkeep all zero, tdata zero). It waits only for the
  5-in-8 limit. It is on the tx pins in the third cycle with link_up high, and
  no earlier than the second cycle after a core reset ends, unless the 5-in-8
  limit holds it.

EB takes ``ring_w_rx_*`` and sends on ``ring_e_tx_*``, and WB takes
``ring_e_rx_*`` and sends on ``ring_w_tx_*``. During wrap a tx port also
carries the other direction's packets (Specification, section 9).

-------------
3 Local ports
-------------

3.1 Handshake
~~~~~~~~~~~~~

The drop and insert ports use valid/ready. A record (``*_data`` and ``*_tag``)
is transferred at a rising clk edge at which valid and ready are both high.
Once valid is high, the source keeps valid, data and tag unchanged until the
transfer. Ready may rise and fall in any cycle, and no ready depends on its
valid within a cycle, because the block drives its valids and readies from
flip-flops. The one exception to the source rule is a core reset, during which
drop_*_valid falls without a transfer (section 7). The record format is given
in the Specification, section 5.

3.2 Drop ports
~~~~~~~~~~~~~~

``drop_eb_*`` carries the EB sections that hit a rule, and ``drop_wb_*`` the WB
ones. Each section arrives whole, as a header record, its PRB records and,
when it was cut short, an end marker. Tag bits 5 to 0 hold the hitting rule's
index on every record of the section. The sink must accept at line rate on
average. The drop FIFO holds 8 records, and a ready gap of up to 7 cycles that
starts with the FIFO empty never loses a record. A longer gap can cut a section
short or discard the next one (Specification, section 7).

3.3 Insert ports
~~~~~~~~~~~~~~~~

``ins_eb_*`` feeds EB and leaves on the east port (or wraps west), and
``ins_wb_*`` feeds WB. The source sends a header record and then numPrb PRB
records. Tag bit 31 marks the header and tag bit 30 may mark the last record.
The other tag bits and data[383:128] of the header record are ignored. A
header waits at the port until its direction's merge has a gap, and
ins_*_ready is low while it waits. The port checks each section as given in
the Specification, section 8.3, and the points that a source must know are as
follows:

* A source that pauses inside a section, with ready high, for numPrb + 16
  cycles in total over the section has its section ended short, and the
  records that follow are discarded up to the next header.
* A record with tag bit 30 before the PRB count is complete is taken as the
  section's last PRB, and the section is ended short after it.
* A marker presented to the port is taken as a PRB of zeros, because tag bit 29
  is not read.
* A header with numPrb = 0 is discarded with the records that follow it, up to
  the next header.

-----------------
4 AXI4-Lite slave
-----------------

The control port is an AXI4-Lite slave with 32-bit data and a 12-bit byte
address, clocked by ``ctl_clk``. Address bits 1 and 0 are ignored, and
``axil_awprot`` and ``axil_arprot`` are not used. The slave follows these
rules:

* It takes one write and one read at a time, and the two are independent. The
  write address and the write data may come in either order, and each is held
  until both are there.
* A ready is asserted for one cycle at a time, at most every other cycle,
  because the valid inputs are registered at the pins. No new write is taken
  while bvalid is high, and no new read while rvalid is high.
* The responses are OKAY (2'b00), SLVERR (2'b10) and DECERR (2'b11). rdata is
  zero with DECERR.
* A read returns the new value of a register when its address handshake comes
  in a later cycle than the later of the write's two handshakes, and the old
  value otherwise.

-----------
5 Registers
-----------

5.1 Address map
~~~~~~~~~~~~~~~

The registers are given in the following table. Every register is 32 bits.

=================  ============  ======  ==========  ==========================
Address            Name          Access  Reset       Contents
=================  ============  ======  ==========  ==========================
0x000              ID            RO      0x50524C31  Block identity, "PRL1"
0x004              WIDTH         RW      0x00000808  Mantissa width per ring
                                                     port
0x008              STATUS        RO      none        Links, wrap and core reset
0x040 + 4i, i<6    EB counters   RO      0           EB section counters
0x060 + 4i, i<6    WB counters   RO      0           WB section counters
0x100 + 8n, n<48   RULE_MATCH n  RW      0           Enable and beam ID of
                                                     rule n
0x104 + 8n, n<48   RULE_RANGE n  RW      0           PRB range of rule n
=================  ============  ======  ==========  ==========================

Unlisted bits read 0 and ignore writes. Byte strobes are honoured on RW
registers. A write to an RO register changes nothing and returns SLVERR. An
unlisted address (0x00C to 0x03C, 0x058, 0x05C, 0x078 to 0x0FC and 0x280 to
0xFFC) reads 0 and returns DECERR for reads and writes, and a write there
changes nothing.

5.2 WIDTH
~~~~~~~~~

WIDTH sets the mantissa width W of each ring port, as the following table
shows. The parser of a port's rx reads its field at each header, and the merge
output reads the destination port's field at each header.

=====  ======  =====  ========================================================
Bits   Name    Reset  Use
=====  ======  =====  ========================================================
4:0    WEST    8      West port width, 8 to 16 (EB ingress, WB and wrapped EB
                      egress)
12:8   EAST    8      East port width, 8 to 16 (WB ingress, EB and wrapped WB
                      egress)
=====  ======  =====  ========================================================

A write whose resulting WEST or EAST field, after byte strobes, lies outside 8
to 16 changes neither field and returns SLVERR. A width must match what the
neighbor sends and expects, so software changes it only while its port carries
no traffic, for example while the link is down.

5.3 STATUS
~~~~~~~~~~

STATUS shows the state of the links and of the core reset, as the following
table shows.

====  ==============  =========================================================
Bit   Name            Value
====  ==============  =========================================================
0     WEST_LINK_UP    ``ring_w_link_up``
1     EAST_LINK_UP    ``ring_e_link_up``
2     EB_WRAPPING     East link down and west link up
3     WB_WRAPPING     West link down and east link up
4     CORE_RESET      ``rst_n`` low, as seen at the read
====  ==============  =========================================================

5.4 Counters
~~~~~~~~~~~~

Each direction has six section counters, given in the following table with
their offsets i. The EB counter is at 0x040 + 4i and the WB counter at
0x060 + 4i.

==  ================  =========================================================
i   Name              Counts
==  ================  =========================================================
0   RX_SECTIONS       Headers with numPrb other than 0 taken by the parser
1   DROP_SECTIONS     Sections that hit a rule, including those that the drop
                      FIFO then discards
2   INSERT_SECTIONS   Insert headers started at the merge
3   TX_SECTIONS       The direction's packets started on either egress, own
                      or wrapped. Closing beats are not counted
4   DISCARD_SECTIONS  Sections discarded whole: a header with numPrb = 0 at the
                      parser or the insert port, a packet whose first beat the
                      parser loses at its input (not a tlast beat under 16
                      bytes), a passing section refused by the merge buffer, a
                      dropped section whose header meets a full drop FIFO, a
                      section at the merge output with both links down, and a
                      packet that meets a down link at the egress or is cut
                      there by a link going down
5   SHORT_SECTIONS    Sections ended short with a marker: a short packet
                      (also when its section is later discarded or cut), a
                      link going down on rx mid-section, a parser input
                      overflow in an open packet whose section is not yet
                      complete, a PRB of a dropped section that meets a full
                      drop FIFO, and the three insert cases (early tag bit
                      30, a header before the count is complete, the
                      timeout)
==  ================  =========================================================

A section can be counted in more than one counter, but at most once in each. A
packet cut at the egress, for example, counts in TX_SECTIONS and in
DISCARD_SECTIONS, and a dropped section whose header meets a full FIFO counts
in DROP_SECTIONS and DISCARD_SECTIONS. Beats that a parser discards while it
resynchronizes are not a section and are not counted. A packet whose first beat
the parser loses is counted once, and its later beats, which the parser
discards, are not.

The counters are 32 bits wide, wrap around and are kept in the clk domain.
Both rst_n low and ctl_rst_n low clear them. Two events of one counter in one
cycle both count. A read returns the count sampled at the ctl_clk edge after
the one that completes the read address handshake, and an event reaches the count within
two clk cycles of the unit that raises it. Because those cycles are not seen
at the ports, a testbench compares exact counts only once traffic has stopped
and every section has left, and during traffic only checks that a count never
goes back.

5.5 Rules
~~~~~~~~~

Rule n (n = 0 to 47) has two registers, given in the following table. A
section hits the rule under the conditions of the Specification, section 7.

==========  =====  ========  =====  ===========================================
Register    Bits   Name      Reset  Use
==========  =====  ========  =====  ===========================================
RULE_MATCH  31     ENABLE    0      Rule takes part in the match
RULE_MATCH  14:0   BEAM_ID   0      Beam ID to match
RULE_RANGE  25:16  PRB_HI    0      Last PRB of the range
RULE_RANGE  9:0    PRB_LO    0      First PRB of the range
==========  =====  ========  =====  ===========================================

-------------
6 Port timing
-------------

Port budgets count from the mean clock arrival at the port registers, because
the neighbors' clock trees have the same capped insertion delay, and every port
register lies within 30 ps of that mean. The budget inside the block is the
clock period less the outside delay and the 25 ps setup uncertainty. The
minimum outside delay is 0, so hold at a port is the register's own hold time
with 8 ps of uncertainty. The budgets, and the driving cell and load that the
chip presents at each group, are given in the following table.

+-----------+---------+---------+----------+----------+-------------------+---------+
| Group     | Clock   | Period  | Outside  | Inside   | Driving cell      | Load    |
|           |         |         | delay    | budget   |                   |         |
+===========+=========+=========+==========+==========+===================+=========+
| Ring      | clk     | 741 ps  | 296 ps   | 420 ps   | BUFx4_ASAP7_75t_L | 4 fF    |
+-----------+---------+---------+----------+----------+-------------------+---------+
| Local     | clk     | 741 ps  | 370 ps   | 346 ps   | BUFx4_ASAP7_75t_L | 4 fF    |
+-----------+---------+---------+----------+----------+-------------------+---------+
| AXI4-Lite | ctl_clk | 1482 ps | 667 ps   | 790 ps   | BUFx4_ASAP7_75t_L | 4 fF    |
+-----------+---------+---------+----------+----------+-------------------+---------+
| rst_n     | clk     | 741 ps  | 296 ps   | 420 ps   | BUFx4_ASAP7_75t_L |         |
+-----------+---------+---------+----------+----------+-------------------+---------+
| ctl_rst_n | ctl_clk | 1482 ps | 296 ps   | 420 ps   | BUFx4_ASAP7_75t_L |         |
+-----------+---------+---------+----------+----------+-------------------+---------+

The link_up inputs belong to the ring group. Each reset is given the ring
budget outside the block, because ctl_rst_n also clears the section counters
in the clk domain, where it is timed as a path of one clk period. The driving
cell also drives the clock ports. ``scan_en`` is a constant in each mode and
is not timed. ``scan_in`` and ``scan_out`` bits 0 to 14 belong to the core
chains and are timed against clk, and bit 15 belongs to the control chain and
is timed against ctl_clk. In the functional mode they take the local ports'
outside delay of 370 ps, and in the shift mode 3000 ps of the 10 ns period.

--------
7 Resets
--------

Both resets are synchronous and active low. After power-on, rst_n must be held
low for at least six clk cycles, so that the 5-in-8 window of each egress is
known. A reset ends at the first rising edge of its clock at which it is
sampled high, and the first cycle after reset is the cycle that follows that
edge. No port accepts a transfer while the logic behind it is in reset. What
each port does during and after each reset alone
is given in the following table.

+-----------+----------------------------------+----------------------------------+
| Port      | During a core reset              | After a core reset               |
+===========+==================================+==================================+
| Ring rx   | Beats are discarded.             | Beats are discarded up to and    |
|           |                                  | including the next tlast. A beat |
|           |                                  | in the cycle that ends at the    |
|           |                                  | edge that first samples rst_n    |
|           |                                  | high is the first beat after the |
|           |                                  | reset.                           |
+-----------+----------------------------------+----------------------------------+
| Ring tx   | tvalid is low, and the packet in | A closing beat is sent as soon   |
|           | flight is dropped without an     | as the link is up, then packets. |
|           | end.                             |                                  |
+-----------+----------------------------------+----------------------------------+
| Drop      | valid is low from the first edge | valid rises only for a new       |
|           | that samples rst_n low, and the  | section, which starts with a     |
|           | FIFO is emptied.                 | header record.                   |
+-----------+----------------------------------+----------------------------------+
| Insert    | ready is low, and a record taken | Records are taken and discarded  |
|           | at the first reset edge is       | until a header record.           |
|           | discarded.                       |                                  |
+-----------+----------------------------------+----------------------------------+
| AXI4-Lite | Works as usual. Counters read 0  | No change.                       |
|           | and STATUS bit 4 reads 1.        |                                  |
+-----------+----------------------------------+----------------------------------+

A control reset alone returns every register to its reset value and clears
the counters. While ctl_rst_n is low, every AXI4-Lite ready, bvalid and rvalid
is low. The ring and local ports keep running, each unit takes the default
widths at its next section boundary, and no header hits a rule from the first
header matched after the rules clear. In the first cycle after a control
reset, awready, wready and arready are high, so a request presented then is
accepted in that cycle.

--------------------
8 Requests that meet
--------------------

Where two requests can meet on one address or resource, the outcome is given
in the following table. Where the order is free, either outcome is correct
and a testbench accepts both.

+------------------------+------------------------------------------------------+
| Requests that meet     | Outcome                                              |
+========================+======================================================+
| Rule write against a   | The verdict is taken once, at the header, from the   |
| section being matched  | rule registers in the cycle of the match. Each       |
|                        | 32-bit register gives its old or its new value       |
|                        | (order free), so a rule can match with an old        |
|                        | RULE_MATCH and a new RULE_RANGE. Software disables a |
|                        | rule before it changes it. A section already matched |
|                        | keeps its verdict.                                   |
+------------------------+------------------------------------------------------+
| Width write against a  | A section in flight keeps the widths it started      |
| section in flight      | with. The parser takes the new ingress width at its  |
|                        | next header and the merge output the new egress      |
|                        | width at its next header, so one section can be      |
|                        | decompressed at the old width and recompressed at    |
|                        | the new one.                                         |
+------------------------+------------------------------------------------------+
| Insert against a       | The buffered sections leave first. An insert header  |
| buffered drain         | waits, with ins_*_ready low, until the buffer is     |
|                        | empty and no passing section is in progress or at    |
|                        | the merge input. Under a sustained load without gaps |
|                        | it waits indefinitely, and its wait does not count   |
|                        | toward the timeout.                                  |
+------------------------+------------------------------------------------------+
| Insert against a       | The passing section goes first, because a passing    |
| passing header in one  | record at the merge input means that there is no     |
| cycle                  | gap.                                                 |
+------------------------+------------------------------------------------------+
| Own and wrapped        | They alternate at packet boundaries. The first       |
| packets at one egress  | choice after an idle egress is free.                 |
+------------------------+------------------------------------------------------+
| Insert on a port that  | The insert starts only when no wrapped section is in |
| carries wrapped        | progress or waiting at that port and the wrapping    |
| traffic                | direction's merge buffer is empty.                   |
+------------------------+------------------------------------------------------+
| Wrap switch against a  | The destination is decided at each header at the     |
| section in progress    | merge output. A section in progress stays on its     |
|                        | port. If that port goes down, the packet is cut, its |
|                        | rest is discarded, and it counts in                  |
|                        | DISCARD_SECTIONS.                                    |
+------------------------+------------------------------------------------------+
| Link change at a       | No section is ended short. The next header at the    |
| section boundary       | merge output sees the new state, and a packet that   |
|                        | meets a down link at the egress is discarded whole.  |
|                        | After a link-up the egress sends a closing beat      |
|                        | before the next packet, and the parser discards      |
|                        | beats up to and including the next tlast.            |
+------------------------+------------------------------------------------------+
| Link change and a      | The merge output may see the old or the new link     |
| header at the merge    | state (order free). A section routed to a port that  |
| output in one cycle    | is down when it reaches the egress is discarded      |
|                        | whole.                                               |
+------------------------+------------------------------------------------------+
| Closing beat against a | The closing beat goes first.                         |
| waiting packet         |                                                      |
+------------------------+------------------------------------------------------+
| Rx beat against a full | The arriving beat is lost and the stored beats are   |
| parser input buffer    | kept, even when the parser frees an entry in that    |
|                        | cycle. The pending end entry of a cut packet takes   |
|                        | the first free entry, and a beat that meets it is    |
|                        | written only if a second entry is free. A lost first |
|                        | beat counts once in DISCARD_SECTIONS (Specification, |
|                        | section 3).                                          |
+------------------------+------------------------------------------------------+
| AXI read and write to  | A read whose address handshake is in the same cycle  |
| one register in one    | as the later of the two write handshakes returns the |
| cycle                  | old value.                                           |
+------------------------+------------------------------------------------------+
| Counters read while    | The read returns the count sampled at the edge that  |
| counting               | follows the read address handshake. An event         |
|                        | reaches the count within two clk cycles of the unit  |
|                        | that raises it.                                      |
+------------------------+------------------------------------------------------+
| Two events of one      | Both count.                                          |
| counter in one cycle   |                                                      |
+------------------------+------------------------------------------------------+
| Control reset during   | The transaction is abandoned without a response. A   |
| an AXI transaction     | write whose address and data had both been taken has |
|                        | been applied, and the reset then clears it. The      |
|                        | master starts again after the reset.                 |
+------------------------+------------------------------------------------------+
| Core reset during a    | drop_*_valid falls at the first edge that samples    |
| drop transfer          | rst_n low, without a transfer. A record transferred  |
|                        | at that edge is the last one. No marker follows, so  |
|                        | the sink ends the open section when the next header  |
|                        | record arrives.                                      |
+------------------------+------------------------------------------------------+
| Core reset during an   | ins_*_ready falls at the first edge that samples     |
| insert transfer        | rst_n low. A record transferred at that edge is      |
|                        | discarded, and the source starts again with a        |
|                        | header.                                              |
+------------------------+------------------------------------------------------+
| AXI access during a    | Registers can be read and written, counters read 0   |
| core reset             | and STATUS bit 4 reads 1. Widths and rules written   |
|                        | then apply from the first section after the reset.   |
+------------------------+------------------------------------------------------+
