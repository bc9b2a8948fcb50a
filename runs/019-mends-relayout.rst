019 Three mends and release 1.3 in one layout run
==================================================

Three rules of the specification broke on legal input in release 1.1's
patched RTL. This record gives the directed cases on both RTLs, the
choice of a new layout run over a third ECO, its figures, and the release
run of release 1.3.

Mends and directed cases
------------------------

The mends and their cases are one patch, ``eco/parser_egress_filter.patch``,
applied after ``eco/parser_counting.patch``. Each cause is given in the
following table with its mend.

=================  ==========================================  ==========================================
Unit               Cause                                       Mend
=================  ==========================================  ==========================================
Parser             The last PRB record looked for the tlast    ``present``, ``head_last`` and ``tail``
                   only in head entries 0 to 2, and ``pops``   cover all four entries, ``pops`` is three
                   was two bits wide, so an end entry in the   bits, and ``tail_pops`` frees up to the
                   fourth entry was freed by skip steps, one   tlast in one step
                   a cycle, and the parser ran a cycle late
Egress (both)      The reset branch of the ring output         ``history`` and ``allow`` take no reset and
                   register cleared the window history and     keep shifting ``tx_tvalid``, which the
                   set ``allow``                               reset holds low
Section filter     A refused header set ``cutting``, which     A ``refused`` flag, loaded at each dropped
                   suppressed the section's marker, and the    header, counts the section's short marker
                   short event came only with the marker
=================  ==========================================  ==========================================

The other steps that free up to a tlast were read: a cut or a PRB that ends
a full tlast beat uses at most three entries, because a record ends within
80 bytes, and the skips, the empty header and the short tlast free one entry
each. No other unit keeps window state, and the passing path counts a short
packet at the filter output, before the merge buffer, the links and the
egress.

The reference model shared the parser's limit, and its last PRB step now
searches every stored entry. The bench gained an event that pulls ``rst_n``
low inside the cycle of the fifth tx beat in a row, and reports a mismatch
if the beats are not in a row. The cases of the new patch are given in the
following table.

===========  =======  ==============================================  ==============
Run          Barrier  Case                                            Release 1.1
===========  =======  ==============================================  ==============
links        81       13 packets at W = 8 on the 5-in-8 pattern,      fails
                      packet 7's end entry in the fourth entry, on
                      both rx ports; RX and TX 13, SHORT 10 each
core_reset   28, 31   One-cycle core reset at the fifth of five tx    fails
                      beats in a row (an EB insert of 3 PRBs and a
                      west rx section of 6 PRBs at W = 9), east and
                      west tx
drop_ready   6, 14    A one-beat short packet whose header meets a    fails
                      full drop FIFO, EB and WB; SHORT 1
drop_ready   10, 18   A short packet whose first PRB the FIFO cuts,   passes
                      counted once in SHORT_SECTIONS
===========  =======  ==============================================  ==============

On release 1.1's RTL with the new bench and cases, the three runs failed
with these lines, among others of the same cases::

    port axil read 0x040 (EB RX_SECTIONS) at barrier 81: expected an increment of 13 since the mark, got 12
    port axil read 0x050 (EB DISCARD_SECTIONS) at barrier 81: expected an increment of 0 since the mark, got 1
    port east tx west rx #163: section missing
    MISMATCH cycle 1848 (1372000): port east tx: more than 5 beats in 8 cycles
    MISMATCH cycle 1950 (1447000): port west tx: more than 5 beats in 8 cycles
    port axil read 0x054 (EB SHORT_SECTIONS) at barrier 6: expected an increment of 1 since the mark, got 0
    port axil read 0x074 (WB SHORT_SECTIONS) at barrier 14: expected an increment of 1 since the mark, got 0

The other nine runs passed there, and their case files are unchanged by the
patch. On the mended RTL all twelve runs passed in both simulators, with
215.1 Gb/s and 18 cycles, and the closing beat came at n+4 on both tx ports.
Core resets of 2, 3, 5, 6 and 8 cycles give the closing beat at the same
cycles as before, in a simulation of the RTL alone.
The four-state reset check passed on both RTLs.

Layout
------

The parser's read side is among the block's most critical cones (record
018), and the mend widens its pop count, so a third ECO would have had to
recover timing again on a database that already holds two. The block was
laid out again from its sources instead, with the frozen design's flow and
settings, and the leakage ECO on a copy of the routed database. Synthesis
gave 111,000 cells, 33,570 of them registers. The flow's figures are given
in the following table, against the same flow on the frozen RTL (release
1.0's routed database) and on release 1.1's patched RTL (a trial of this
run).

===========================  ============  ============  ============
Router's extraction          Frozen RTL    Release 1.1   Release 1.3
                                           RTL
===========================  ============  ============  ============
Setup at SS, timing ECO      +29.2 ps      +23.6 ps      +15.2 ps
Hold, timing ECO             +15.1 ps      +15.4 ps      +15.0 ps
Cell area, timing ECO        41,164 µm²    41,087 µm²    41,205 µm²
SLVT after the leakage ECO   2.1%          4.2%          5.9%
RVT after the leakage ECO    35.0%         35.0%         35.0%
===========================  ============  ============  ============

The worst path of release 1.3 runs from the WB parser's
``read_pointer[1]`` through the pop count into ``occupancy[1]``, with its
capture clock 55 ps ahead of its launch clock. Sign-off's slack check alone
on this layout (commit ec7d8bb) passed 36 of 36 items: setup +19.7 ps at
SS, +105.7 ps at TT and +149.0 ps at FF, and hold +34.9, +23.2 and
+14.1 ps.

SRAM clock lead
---------------

The own clock tree check of the first run of ``make signoff`` on commit
ec7d8bb failed one item::

    FAIL sram_lead: 14 SRAMs lead the clk flip-flops by 28.2 to 36.7 ps, limit 40 +- 10 ps

The clock tree stage sets each SRAM's buffer chain from late arrivals on
estimated wires, and reported 30.2 to 47.5 ps for this layout. The check
measures midway between the early and late arrival at SS on extracted
wires. Measured that way on the timing ECO's database, with the router's
extraction, the leads were 30.4 to 37.3 ps, and the late arrivals with SS
and FF loaded gave 36.1 to 42.6 ps. On the frozen RTL's layout the two
measures had agreed within 3 ps (35.1 to 47.4 ps at the check).

A stage after the timing ECO, ``flow/sram_lead.tcl``, now times SS alone on
extracted wires and measures the lead as the check does. Each chain more
than 3 ps off 40 ps takes the buffer sizes among BUFx3, BUFx4, BUFx4f and
BUFx5 that land nearest it. Only the resized buffers move, and the nets
whose pins changed are routed again. The stage's report gives the leads
before and after it.

===============================================  =============  =========  =========
SRAM                                             Buffers        Before     After
===============================================  =============  =========  =========
``u_eb...g_data[0]``                             BUFx4 BUFx4f   34.1 ps    39.0 ps
``u_eb...g_data[4]``                             BUFx4 BUFx4f   32.3 ps    36.7 ps
``u_eb...u_tag_sram``                            BUFx4 BUFx5    31.8 ps    37.4 ps
``u_wb...g_data[2]``                             BUFx4 BUFx4f   33.9 ps    40.8 ps
``u_wb...g_data[4]``                             BUFx5          30.4 ps    37.8 ps
``u_wb...u_tag_sram``                            BUFx5          32.1 ps    39.0 ps
===============================================  =============  =========  =========

The table gives six of the 14 SRAMs (``build/flow/reports/sram_lead.rpt``).
The stage resized 14 buffers and routed 23 nets again with no router
violation, and setup at SS went from +15.2 to +14.8 ps. The clock tree check
then passed at SS with leads of 34.3 to 39.8 ps.

View check
----------

The view check of the same run failed on one sampled port at SS and TT::

    FAIL check_views: func SS drop_eb_ready: largest difference -7.09 ps in setup fall (model 51.14, flat 58.23 ps)
    FAIL check_views: func TT drop_eb_ready: largest difference -2.08 ps in setup fall (model 13.50, flat 15.58 ps)

The worst flat path from ``drop_eb_ready`` runs through the ``CON`` output
of a full adder into its ``SN`` output, and on to the EB drop FIFO's
``free[1]``. The next path, into ``free[2]`` through ``CON`` to another
cell, gives 51.11 ps, which the model holds within 0.03 ps. The model
writer therefore leaves out the arc between the adder's two outputs,
which the timer reports as a timing group from an output port
(STA-1212) and follows. Every other input is registered at its pin and
every output driven from a flip-flop, and ``drop_wb_ready`` agreed
within 0.12 ps at every corner, so no other arc is expected to miss. A
sweep of all 2,948 ports in one session crashed in the open timer and gave
no figures. OpenROAD's own model writer, tried in its place, wrote scalar
constraint tables in a form that the check does not read, so it was not
taken. The three misses (func at SS and TT,
shift at SS) now stand in ``signoff/pending``, which the check reads, and
the integration notes give the margin.

Whole run
---------

A fresh clone of commit ab60541, with the layout built from commit
ec7d8bb's clean clone, ran ``make signoff SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=5`` from 07:52 to 09:15 (4,929 s with the new stage, the
leakage ECO and the views). It ended with ``SIGNOFF FAIL pearlite_1_3 (not
signed off): 29 passed; failed: faults``. The faults check failed on one
item, because the clean copy of the view check's model fault already failed
on ``drop_eb_ready``::

    error model_arc_scaled: the command fails without the fault: make[1]: *** [Makefile:465: check-views] Error 1

The other 11 faults passed. The run wrote 14 figures to
``runs/signoff.csv``. Its main figures are given in the following table.

=============  =============================================================
Check          Figures
=============  =============================================================
slack          func setup SS +22.6 ps, TT +105.2 ps, FF +149.3 ps; hold SS
               +34.9 ps, TT +23.2 ps, FF +12.6 ps; shift setup above
               6.69 ns
clocks         mean clk arrival 268.9 ps at SS, skew 41.8 ps, port
               registers within 19.7 ps, clock slew 27.5 ps
frozen         0 cells added, removed or moved, 48,177 resized by the
               leakage ECO, 0 nets rerouted
power          147.29 mW at TT over the workload, leakage 2.11 mW
ir             VDD 1.53% (10.7 mV), VSS 1.50% (10.5 mV)
drc            0 markers beyond the stock classes, 116,377 stock markers
routing        0 violations, opens or shorts, 1,446,387 µm of wire
audits         140,770 timed endpoints, 2 exceptions, 0 excepted endpoints
=============  =============================================================

Hold at FF is 1.5 ps below the slack run of commit ec7d8bb. The worst path,
from the EB matcher's ``verdict_rule[4]`` to the filter's
``section_rule[4]``, went from +15.8 to +12.6 ps between the two runs'
timing tables. The router's timer, run on this layout's databases before
and after the SRAM lead stage (``eco.odb`` and ``sram_lead.odb``, FF alone,
functional constraints), shows the same step, +18.1 to +15.1 ps, and all of
it is in the capture clock, which arrives 3.05 ps later. The launch clock
takes another branch and does not move.

The leaf buffer ``clkbuf_leaf_2_clk`` drives the tree buffer
``clkbuf_4_0_0_clk`` on the capture side, nine clock gates and the first
buffer of seven SRAM chains. The stage turned three of those
(``macro_clock_buffer_1_0`` to ``3_0``) from BUFx4 to BUFx5, so the net's
load rose and the next buffer slowed, as the following table gives.

==============================  ==============  ==============
Capture clock at FF             Before stage    After stage
==============================  ==============  ==============
``clkbuf_leaf_2_clk`` load      63.2 fF         65.7 fF
``clkbuf_leaf_2_clk`` slew      36.2 ps         37.2 ps
``clkbuf_4_0_0_clk`` delay      48.6 ps         52.1 ps
Arrival at ``section_rule[4]``  195.0 ps        198.1 ps
Hold slack                      +18.1 ps        +15.1 ps
==============================  ==============  ==============

The own checks of the make target ran beside it. The clock tree passed at
SS (clk latest 313.0 ps, mean 268.9 ps, SRAM lead 34.3 to 39.8 ps) and at
FF (latest 206.3 ps, SRAM lead 17.0 to 24.8 ps), the Vt mix (SLVT 5.9%,
RVT 35.0%), the floorplan and scan check (33,570 scan flip-flops, longest
chain +0.7%), equivalence of the final database with the patched RTL (21 s),
the scan shift (16 chains, 2,577 shifts) and both reset checks. The view
check failed as above.

Release run
-----------

The configuration's figures were written to ``runs/signoff.csv`` by the
whole run above, and commit 860ce45 holds them with the listed view
misses. A fresh clone of that commit, with an empty ``build/`` on a link
to a new folder, ran ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_JOBS=5`` from 09:17 to 10:45 (5,293 s, exit 0). Make built the
patched sources, synthesis, the layout through the SRAM lead stage and the
leakage ECO by 09:20, and the views by 09:21. No other whole run went
beside it. The run ended with::

    SIGNOFF PASS pearlite_1_3: 31 passed; not applicable: antenna, rebuilt, levels

Nothing was left out (``not_run`` is empty in its report), the faults check
passed 12 of 12, and the record check found all 16 figures equal to the
record. Its figures are those of the whole run above. The final DEF has the
sha256 sum ``f8b35a62…727cb65482``, the same as the layouts of the whole
run and of the working build, and the layout picture is the same file as
the whole run's (``doc/pearlite_layout_1_3.png``).

Every own check of the make target passed with the figures of the whole
run. The view check printed its three listed misses as OPEN and passed
every other item.

Not run or not checked
----------------------

- No top-level design read the views, and the view check samples ports.
- The closing beat's exact cycle after a core reset is not checked by the
  bench, and the fourth-entry case covers the end entry only.
- CI ran on commit ec7d8bb before the SRAM lead stage, and again on the
  final commit (README, section 8).
