014 Release run of the leakage ECO
===================================

A fresh clone of commit f1ef1e6 with an empty ``build/`` ran ``make
signoff-leakage LEAKAGE_SIGNOFF_FLAGS=--release``: synthesis, the frozen
flow through the timing ECO, the leakage ECO on a copy of the frozen
database and its GDS, the hand-off views, the whole ``signoff run
signoff/pearlite_leakage.toml -j 4 --release``, and beside it the own
checks on the ECO's layout. No other whole run went beside it. The commit
differs from 8a01e58 of record 013 in records, the README, the review
table, the Makefile's comments and the record rows of the ECO, and not in
any RTL, bench, constraint or layout script.

Build
-----

Make built everything from 17:04 to 17:11 (synthesis, floorplan, grid,
scan, placement, clock tree, routing, timing ECO, leakage ECO, GDS and the
eight hand-off stages). The ECO's final DEF is byte for byte the DEF of
record 012's clean checkout at commit 442e986. The ECO's log of its batches
was the same as in record 012: nine batches, 47,618 cells swapped, one
cell reverted in batch 3, RVT 35.0% of logic cells, and setup +29.3 ps
and hold +15.0 ps from its own timer with SS, TT and FF loaded. The
leakage before and after is given in section 2 of the README and in
record 012; the reports of this build give the same figures.

Own checks
----------

Every own check on the ECO's layout passed.

=============================  ==========================================
Check                          Result
=============================  ==========================================
Leakage ECO figures            SLVT 2.1% of cells (limit 35%), RVT 35.0%
                               (floor 30%); 0 implant runs under 108 nm
Clock tree, SS and FF          clk insertion 306.9 and 199.6 ps (limit
                               380), skew 46.3 and 32.8 ps (limit 60);
                               ctl_clk insertion 285.6 and 178.6 ps
                               (limit 450), skew 11.7 and 10.2 ps; port
                               registers 28.8 ps from the mean at SS
                               (limit 30); SRAM lead 35.1 to 47.4 ps at SS
Floorplan and scan             Every item passed; 16 chains cover 33,564
                               of 33,564 scan flip-flops
Hand-off views                 LEF pins against the ECO's DEF: every item
                               passed (east 581, north 950, south 871,
                               west 581, 2 inside). Models against flat
                               timing at func SS, TT and FF and shift SS
                               and FF: every item passed, the largest
                               difference -2.21 ps (shift SS, clocks),
                               within 2 ps or 2%
Equivalence                    The ECO's netlist is equivalent to the RTL
                               with scan_en = 0 (37 s)
Scan shift                     16 chains, 33,564 flip-flops, 2,577 shifts
Four-state reset check         Control outputs known in all 125 cycles on
                               the ECO's netlist
=============================  ==========================================

Whole run
---------

The run ended after 2 h 8 min (17:11 to 19:19) with ``SIGNOFF PASS
pearlite_leakage: 31 passed; not applicable: antenna, rebuilt, levels``.
As a ``--release`` run it allowed nothing open; ``signoff/pending`` was
empty and ``report.json`` lists no check as not run. The verdicts are given
in the following table.

===========  =======  ======================================================
Check        Verdict  Figures
===========  =======  ======================================================
lock         PASS     2 of 2 items
size         PASS     2 of 2 items, 111,017 cells
design       PASS     14 of 14 items
structure    PASS     7 of 7 items
bench        PASS     16 of 16 items, 215.1 Gb/s, 18 cycles
placement    PASS     4 of 4 items, cells 22,634 µm², 68.3%
coverage     PASS     3 of 3 items, lines 99.8%, branches 99.8%
grid         PASS     7 of 7 items
crossings    PASS     2 of 2 items
frozen       PASS     7 of 7 items; 0 cells added, removed or moved, 0
                      nets rerouted, 47,618 cells resized; no change to
                      logic, placement, pins, pin order, outline, clock
                      tree or ports
equiv        PASS     6 of 6 items
lvs          PASS     7 of 7 items
rtl          PASS     6 of 6 items
electrical   PASS     13 of 13 items
parasitics   PASS     3 of 3 items
slack        PASS     36 of 36 items, worst slacks below
corners      PASS     11 of 11 items
macros       PASS     11 of 11 items
power        PASS     4 of 4 items, 146.7 mW at TT, leakage 2.064 mW
ir           PASS     VDD 1.25% (8.72 mV), VSS 1.15% (8.05 mV), limit 2%
gatesim      PASS     24 of 24 items
drc          PASS     3 of 3 items, 0 markers beyond the stock classes
mutants      PASS     2 of 2 items, 30 of 30 over all modules, 20 of 20 in
                      control logic
exceptions   PASS     3 of 3 items, 2 exceptions, 0 excepted endpoints
clocks       PASS     16 of 16 items, skew 46.3 ps, port registers 28.8 ps
                      from the mean at SS (limit 37.1 ps), clock slew
                      26.7 ps at TT
constrained  PASS     19 of 19 items, 140,746 timed endpoints
sdc          PASS     21 of 21 items
routing      PASS     6 of 6 items, 1,443,033 µm of wire, 0 violations
goals        PASS     21 of 21 items, below
faults       PASS     6 of 6 items: lvt_filler_strips, rvt_cells_back,
                      slvt_cells, clock_buffers_weak, lef_pin_moved and
                      model_arc_scaled each made their own check fail
record       PASS     16 of 16 items, each figure equal to its row
===========  =======  ======================================================

The goals, sign-off's figures, were as follows:

====================================  ===========================  ==================
Goal                                  Figure                       Limit
====================================  ===========================  ==================
Setup slack, func, SS / TT / FF       +36.2 / +125.2 / +169.9 ps   0 ps or more
Hold slack, func, SS / TT / FF        +35.1 / +22.9 / +14.7 ps     0 ps or more
Setup slack, shift, SS / TT / FF      +6,625 / +6,740 / +6,806 ps  0 ps or more
Hold slack, shift, SS / TT / FF       +35.1 / +22.9 / +14.7 ps     0 ps or more
Mean clock arrival, clk, SS / FF      259.0 / 166.1 ps             380 ps or less
Mean clock arrival, ctl_clk, SS / FF  259.0 / 161.6 ps             450 ps or less
Skew                                  46.3 ps                      60 ps or less
Die area                              62,559 µm²                   62,560 µm² or less
Macro area                            18,258 µm²                   18,258 µm² or more
Ring throughput                       215.1 Gb/s                   200 Gb/s or more
Pass-through latency                  18 cycles                    19 cycles or fewer
====================================  ===========================  ==================

The worst slacks, sign-off's figures from ``report.json``, were as follows
(ns)::

    func  SS  setup 0.0362   hold 0.0351
    func  TT  setup 0.1252   hold 0.0229
    func  FF  setup 0.1699   hold 0.0147
    shift SS  setup 6.6253   hold 0.0351
    shift TT  setup 6.7404   hold 0.0229
    shift FF  setup 6.8060   hold 0.0147

They equal those of record 012's run of the same layout. The worst setup
path at SS runs from ``u_eb.u_packer.read_slot[1]`` to
``u_egress_east.tx_tkeep[24]`` with +36.2 ps; the worst hold path at SS
from the input ``ins_wb_data[36]`` to ``u_wb.u_insert.pin_data[36]`` with
+35.1 ps; the worst hold path at FF from ``u_eb.u_ring_rx.rx_data[58]`` to
the scan input of ``rx_data[59]`` with +14.7 ps. In the ``shift`` mode the
worst setup path at SS ends at the output ``scan_out[15]`` (+6.625 ns of
the 10 ns shift clock).

The leakage ECO is signed off at commit f1ef1e6.

What was not run
----------------

- The frozen design's configuration was not judged by this run; record
  015 gives its release run at the same commit.
- The hand-off views were checked by the project's own check only; no
  top-level design has read them.
