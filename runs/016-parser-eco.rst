016 Parser counting ECO and its record run
==========================================

Release 1.1 changes the parser's overflow rule and counts every packet that
a parser loses at its input, as a functional ECO on the release 1.0
database. This record gives the directed cases on both RTLs, how the ECO
script reached positive slack, and the first whole run of its
configuration, which wrote its figures to the record.

Directed cases on both RTLs
---------------------------

The patched bench plays the new over-rate cases in its ``links`` and
``core_reset`` runs. On the release 1.0 RTL (a copy of ``rtl/`` with the
patched bench and cases) the ``links`` run failed with 11 mismatches and the
other eleven runs passed; on the patched RTL all twelve passed, in both
simulators, in 4.9 and 6.9 s. The failing lines were these::

    MISMATCH cycle 3317 (2461000): port axil read 0x050 (EB DISCARD_SECTIONS) at barrier 46: expected an increment of 1 since the mark, got 0 (response 00)
    MISMATCH cycle 3637 (2699000): port axil read 0x050 (EB DISCARD_SECTIONS) at barrier 53: expected an increment of 1 since the mark, got 0 (response 00)
    MISMATCH cycle 3685 (2734000): port axil read 0x070 (WB DISCARD_SECTIONS) at barrier 53: expected an increment of 1 since the mark, got 0 (response 00)
    MISMATCH cycle 4241 (3147000): port axil read 0x040 (EB RX_SECTIONS) at barrier 61: expected an increment of 4 since the mark, got 3 (response 00)
    MISMATCH cycle 4265 (3165000): port axil read 0x04c (EB TX_SECTIONS) at barrier 61: expected an increment of 4 since the mark, got 3 (response 00)
    MISMATCH cycle 4585 (3402000): port axil read 0x050 (EB DISCARD_SECTIONS) at barrier 65: expected an increment of 2 since the mark, got 1 (response 00)
    MISMATCH cycle 4633 (3438000): port axil read 0x070 (WB DISCARD_SECTIONS) at barrier 65: expected an increment of 2 since the mark, got 1 (response 00)
    MISMATCH cycle 4985 (3699000): port axil read 0x050 (EB DISCARD_SECTIONS) at barrier 69: expected an increment of 4 since the mark, got 0 (response 00)
    MISMATCH cycle 6087 (4517000): port east tx west rx #68: section missing
    MISMATCH cycle 6137 (4554000): EB RX_SECTIONS: expected 129 to 129, got 128
    MISMATCH cycle 6137 (4554000): EB DISCARD_SECTIONS + SHORT_SECTIONS: expected 87 to 96 after 3 deviations, got 86

The cases behind the barriers are given in the following table.

=======  ===================================================  =================
Barrier  Case                                                 Release 1.0 RTL
=======  ===================================================  =================
46       An existing burst: a one-beat packet lost behind     fails, not counted
         the end entry of a 12-PRB packet
53       Worked example, 12 PRBs, a 4-PRB packet at once      fails, not counted
         (E1), both directions
61       A beat written behind the end entry, two entries     fails, packet lost
         free
65       A parser discard and a lost first beat in one cycle  fails, counts 1
69       Short-packet run at 5 beats in 8 (E2)                fails, not counted
n/a      Worked example, 13 PRBs (E2)                         passes
n/a      Link flap behind an overflow, core reset alone       passes
         between packets (E5)
=======  ===================================================  =================

The 13-PRB case passes on release 1.0, because its parser already ends the
discard at beat 10; the review table gives this under E2. The sections of
the 12-PRB case are right on release 1.0, and only the count is missing.

On the patched configuration ``signoff run signoff/pearlite_parser_eco.toml
--only lock,design,bench`` passed (16 of 16 bench items), and ``--only
mutants,coverage`` passed: 50 mutants caught and 2 proved equivalent of the
default draw, and the coverage bars. A second draw (``--seed 2``) left four
survivors, none in the parser. One, the east egress's preference inverted
after a one-beat packet, is now caught by a case at the end of the ``links``
run. The other three change no output or only beat timing that the
specification leaves free: the WB drop FIFO's ``free[0]`` stuck at 1 in
``room_one`` (the FIFO always has an entry free at that record), the WB
packer's ``complete_count == 2`` stuck at 0 (items are taken a cycle later,
and no beat's latency passes 18 cycles), and the west egress's reset value of
``prefer_wrap`` (overwritten before it is read). They stay listed in the
README.

The ECO script
--------------

The patched netlist has 144 changed endpoints: 80 parser registers, 8 data
clock gates of the parser entries, the 64 bits of the two
``DISCARD_SECTIONS`` counters and 4 added flip-flops. The cone comparison
copies 485 cells (counters 189, EB 154, WB 142). The runs of the script on
the routed database are given in the following table, with the worst slacks
of its own extraction with SS, TT and FF loaded.

=====  =================================================  ==========  =========
Trial  Change                                             Setup, SS   Hold, FF
=====  =================================================  ==========  =========
0      release 1.0 database, before the ECO               +29.3 ps    +15.0 ps
1      copies placed at the mean of their pins, no        -834.9 ps   -20.2 ps
       repair
2      new cells sized and buffered, scan enable from a   -202.6 ps   +14.4 ps
       neighbour's leaf
3      buffering also on nets whose pins changed, the     -201.9 ps   +14.9 ps
       placer's wire-length pass, reused nets nearest
       to the endpoint
4      copies of their own per direction and for the      +6.2 ps     +15.0 ps
       counters
5      added flip-flops behind scan-only repeaters        +5.5 ps     +13.5 ps
6      no added flip-flop on the clock leaf of a port     +7.3 ps     +13.5 ps
       register more than 25 ps from the mean arrival,
       the nearest 40 flip-flops searched first
=====  =================================================  ==========  =========

Trial 1 drove long wires from X1 cells of a fresh synthesis, and the added
flip-flops' scan enables hung on the port net. Trial 3 showed the cause of
the rest: a copied gate that served both directions, on a reset-derived
signal, was placed half-way between the EB and WB parsers, about 106 µm from
``u_wb.u_parser.occupancy[1]``, and its path took 18 fF of wire. With copies
of its own for each direction the worst path is in the WB parser at +6.2 ps.
In trial 4 the added ``lost_pulses[0]`` took its scan input from
``u_counters.pulses[13]``'s output net, and the counter path to
``counts[191]`` lost 6.3 ps. Trial 5 prefers a scan input that a repeater of
its own drives, and the counters then stood at +30.5 ps against release
1.0's +32.4 ps. In that layout ``lost_pulses[1]`` shared the clock leaf of
``u_wb.u_merge.out_drop``, a port register that release 1.0 already holds
28.8 ps from the mean arrival, and the record run below read it 29.7 and
30.2 ps from the mean (limit 30 ps). Trial 6 keeps the added flip-flops off
the eight leaves whose port registers lie more than 25 ps from the mean.
``lost_pulses[1]`` then takes the leaf of ``u_wb.u_parser.rx_section``,
whose arrival at SS is about 21 ps after that of the counter registers, and
the path from it into the DISCARD_SECTIONS popcount became the counters'
worst, at +20.2 ps.

Three further changes were tried against that and not kept, each a whole
ECO run: placing each added flip-flop by its loads or by its data cone
(counters +11.3 and +25.2 ps), placing it at the mean of its module's
registers (+7.3 ps, parsers +1.8 ps), and clocking it from the earliest
leaf among its 40 nearest flip-flops (no such leaf near ``lost_pulses[1]``).
A buffer of its own for the added scan links changed the counters by
-0.6 ps. Trial 6 is the committed script.

The ECO netlist was proven equal to the patched RTL by ``make
equiv-parser-eco`` (equivalent, 246 s). The final ECO changed the layout as
given in the following table (trial 6, ``parser_eco_changes.rpt`` and
``parser_eco_slack_*.rpt``).

================================  ===========  ===========
Figure                            Release 1.0  Release 1.1
================================  ===========  ===========
Cells added                       n/a          493
Cells removed                     n/a          410
Cells resized                     n/a          0
Nets routed again (pins changed)  n/a          891
Setup, SS                         +29.3 ps     +7.3 ps
Setup, TT                         +128.7 ps    +128.7 ps
Setup, FF                         +173.4 ps    +173.4 ps
Hold, SS                          +34.6 ps     +34.6 ps
Hold, TT                          +23.3 ps     +23.3 ps
Hold, FF                          +15.0 ps     +13.5 ps
Parser endpoints, setup at SS     +41.7 ps     +7.3 ps
DISCARD_SECTIONS counters, SS     +32.8 ps     +20.2 ps
All counters, SS                  +32.4 ps     +20.2 ps
================================  ===========  ===========

The new event reaches its counter through two registers
(``lost_section`` in the parser and ``lost_pulses`` in the counters), but
the path from ``lost_pulses[1]`` into the 8-input popcount of the WB
DISCARD_SECTIONS counter is now the counters' worst, 12.2 ps shorter of slack
than release 1.0's worst counter path. The README lists this as a miss.

Record run
----------

``make signoff-parser-eco PARSER_ECO_SIGNOFF_FLAGS=--record`` ran at commit
01eeb7b on the layout that the script of commit 929cf49 built (trial 4), from
04:06 to 05:38. It ended with ``SIGNOFF FAIL pearlite_parser_eco: 26
passed; failed: power, ir, parasitics, faults``. The verdicts that decided
the later changes are given in the following table.

===========  =======  ======================================================
Check        Verdict  Figures and cause
===========  =======  ======================================================
frozen       PASS     7 of 7 items; the except list allows 410 removed
                      cells and 4 added flip-flops, and every name matches
equiv, rtl   PASS     33,568 of 33,568 registers' next states proved equal
                      to the patched netlist and to the patched RTL
slack        PASS     36 of 36 items; func SS setup +12.5 ps from
                      ``u_wb.u_ring_rx.link_up`` to
                      ``u_wb.u_parser.beat_size[0][3]``, FF hold +14.7 ps
clocks       PASS     port skew of clk at SS 29.7 ps, limit 37.1 ps
drc, lvs     PASS     0 violations, 0 opens or shorts
bench,       PASS     16 of 16 bench items, 215.1 Gb/s, 18 cycles; mutants
mutants               and coverage as above
parasitics   FAIL     10 nets with partial parasitics at each corner: the
                      four added flip-flops had bare brackets in their
                      names, so the SPEF named their pins otherwise than the
                      DEF
power, ir    ERROR    the same name mismatch
faults       ERROR    8 of 9: the clean copy's clock tree check read
                      ``u_wb.u_merge.out_drop`` 30.2 ps from the mean
                      arrival, limit 30 ps
===========  =======  ======================================================

The run wrote 13 figures to ``runs/signoff.csv``. A run of ``--record
--only power,ir`` on the layout of commit a93667c, whose names are escaped,
passed both checks (146.7 mW at TT, IR drop VDD 1.25% and VSS 1.15%) and
wrote the power figure. A run of ``--only parasitics`` on that layout found
no name mismatch and read func SS setup +13.9 ps and FF hold +12.3 ps; it
was stopped before the shift mode. The own checks of the make target passed:
the clock tree at SS and FF, the Vt mix (RVT 34.8%, SLVT 2.1%), the
floorplan and scan checks (33,568 scan flip-flops, all on chains, longest
2,113), the views against the ECO's DEF and against the release 1.0 DEF
(0 pin mismatches), equivalence, the scan shift and the four-state reset
check.

What was not run
----------------

- The record run was made on the layout of trial 4, whose four added
  flip-flops had bare brackets in their names. Its figures serve as the
  record, and record 017 judges trial 6, the committed script, from a clean
  checkout.
