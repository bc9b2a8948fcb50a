020 Exact closing beats, the shortest reset and every port of the views
========================================================================

Release 1.3's RTL and layout stay as they are. This record gives two new
bench patches, the reset check at the shortest core reset after power-on,
a sweep of every port of the hand-off views, and a whole sign-off run of
the result from an empty ``build/``.

Bench
-----

``eco/closing_beat_cycle.patch`` replaces the bench's 24-cycle bound on the
closing beat with its cycle from the specification, section 9.4: the third
cycle with link_up high, or the second cycle after the edge that ends a
core reset with the link up, and then the first cycle with room in the
5-in-8 window, which the bench keeps from its own record of each tx port
through a core reset. A closing beat before its cycle fails too. The links
run adds a one-cycle link-down at the fifth of five tx beats in a row on
each tx port, so that the window holds the closing beat. Across the 12
runs, 36 closing beats after core resets and 24 after link-ups are held to
the cycle, and four of them wait for the window. Where link_up falls
before the beat's cycle, the specification gives no cycle, and the bench
keeps a bound of 4 cycles after the fall.

``eco/short_header_case.patch`` adds to the links run, on each rx port,
three one-beat packets that end before their 16-byte header (tkeep giving
0, 1 and 15 bytes), each followed by a 2-PRB packet. No section may start
from them, and the counters must rise by exactly 3 in RX_SECTIONS and
TX_SECTIONS of each direction. Only the links case files change, and the
other 88 case files are byte for byte the same.

Each check was seen to fail on edited copies of the patched RTL outside
the repository, on which the old bench passed::

    MISMATCH cycle 11 (9000): port west tx: no closing beat in cycle 11, due from cycle 11, with room in the 5-in-8 window
    MISMATCH cycle 1849 (1372000): port east tx: no closing beat in cycle 1849, due from cycle 1848, with room in the 5-in-8 window
    MISMATCH cycle 10 (8000): port west tx: closing beat in cycle 10, before its cycle 11
    MISMATCH cycle 6793 (5040000): port axil read 0x040 (EB RX_SECTIONS) at barrier 95: expected an increment of 3 since the mark, got 5 (response 00)

The first three come from a closing beat one cycle late always, one cycle
late only where the window held it, and one cycle early after a core
reset. The last comes from a parser that takes only a zero-byte beat as
short of a header. On the patched RTL all 12 runs pass in both simulators,
2.18 s together in sign-off's bench check. Sign-off's function checks
(``--only lock,design,bench,coverage,mutants``) then gave lines and
branches of 1,078 of 1,078 and 447 of 447 (99.8% in run 019), and the
default mutant draw caught 30 of 30 and 20 of 20. A second draw
(``--seed 2``) left the two survivors of run 019 (29 of 30 and 19 of 20).

Reset check
-----------

The interface description now asks for rst_n low for at least six clk
cycles after power-on, because the egress window has no reset.
``eco/xcheck_shortest_reset.patch`` makes the four-state reset check sample
rst_n low on exactly six rising clk edges, while ctl_rst_n keeps its eight
cycles. It passes on the patched RTL and on the final netlist. With five
edges, in an edited copy, it fails::

    FAIL xcheck: ring_e_tx_tvalid unknown in 1 of 125 samples, first at 5.194 ns
    FAIL xcheck: ring_w_tx_tvalid unknown in 1 of 125 samples, first at 5.194 ns

The change was first made in ``tb/xcheck_tb.sv`` itself, and sign-off's
lock check then failed with "1 of 105 locked files are missing or changed:
tb/xcheck_tb.sv". The file is back as released, and the change is a patch
like the bench's.

Synthesis used to count the whole source stamp among its inputs, so a
bench patch ran the layout again. It now hashes the patched RTL and its
file list. The layout rebuilt once for that change (3 min 30 s) and gave
the same final DEF, sha256 ``f8b35a62…727cb65482``.

Every port of the views
-----------------------

``make check-views-all`` times every port but ``scan_en`` against the
models, in eight sessions of two threads for each mode and corner of the
view check. On the views of release 1.3 it took 37 minutes, five sessions
at a time, and passed 14,901 of 14,910 items. At each mode and corner, 122
ports have no arc in the model and none in flat timing, such as ignored
insert tag bits and constant drop tag bits. The largest differences are
given in the following table, as the model's figure less the flat one.

=======  ======  ========  ========  ========  ==================
Mode     Corner  Ring      Local     Control   Clocks and resets
=======  ======  ========  ========  ========  ==================
func     SS      -1.67 ps  -7.09 ps  -2.27 ps  +14.84 ps
func     TT      -1.09 ps  -2.08 ps  -1.51 ps  +7.51 ps
func     FF      -0.83 ps  -0.62 ps  -1.19 ps  +4.62 ps
shift    SS      -1.67 ps  -7.09 ps  -2.27 ps  +14.84 ps
shift    FF      -0.83 ps  -0.62 ps  -1.19 ps  +4.62 ps
=======  ======  ========  ========  ========  ==================

Beyond the three rows of ``drop_eb_ready``, the sweep fails on::

    FAIL check_views: func SS ctl_rst_n: largest difference +14.84 ps in hold rise (model 143.96, flat 129.12 ps)
    FAIL check_views: func TT ctl_rst_n: largest difference +7.51 ps in hold rise (model 116.14, flat 108.63 ps)
    FAIL check_views: func FF ctl_rst_n: largest difference +4.62 ps in hold fall (model 106.91, flat 102.29 ps)
    FAIL check_views: func TT rst_n: largest difference +2.88 ps in setup rise (model 72.05, flat 69.17 ps)

and on ``ctl_rst_n`` in the ``shift`` mode at SS and FF with the ``func``
figures. In each the model is the more pessimistic. A session of the open
timer at SS found 1,806 ``ctl_clk`` endpoints of ``ctl_rst_n``. The worst
gives 129.12 ps, and the latest capture latency (293.90 ps) less the
earliest arrival (144.93 ps) over all of them gives 148.97 ps, so the
model's 143.96 ps lies between the two. The six misses stand in
``signoff/pending``, and the integration notes, section 1.4, give them.

Sign-off
--------

A fresh clone of commit 46abb78, with an empty ``build/`` on a link to a
new folder, ran ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=5``
from 14:27 to 15:55 (5,250 s, exit 0). Make rebuilt the layout and the
views, and no other whole run went beside it. The run ended with::

    SIGNOFF PASS pearlite_1_3: 31 passed; not applicable: antenna, rebuilt, levels

Nothing was left out (``not_run`` is empty in its report). The bench check
passed 16 of 16 items with the new patches, gate simulation 24 of 24, the
faults check 12 of 12, and the record check found all 16 figures equal to
run 019. The figures are those of run 019: setup +22.6 ps at SS, +105.2 ps
at TT and +149.3 ps at FF, hold +34.9, +23.2 and +12.6 ps, 147.29 mW at TT,
IR drop 1.53% on VDD, and 0 DRC markers beyond the stock classes. The final
DEF has the sha256 sum ``f8b35a62…727cb65482`` of release 1.3, and the
layout picture is the same file as ``doc/pearlite_layout_1_3.png``.

Every own check of the make target passed: the router's figures, the clock
tree at SS and FF, the Vt mix, the floorplan and scan check, equivalence,
the scan shift and both reset checks at six sampled edges. The sampled view
check printed its three listed misses on ``drop_eb_ready`` as OPEN and
passed every other item.

Not run or not checked
----------------------

- The sweep of every port runs outside CI and sign-off.
- After a single low cycle of link_up, a beat of a cut packet can leave in
  the cycle in which link_up rises again. The specification does not place
  that beat, and no run sends one. This was read in the RTL and not run.
- The bench allows a tx beat up to 4 cycles after link_up falls, where the
  interface allows two.
