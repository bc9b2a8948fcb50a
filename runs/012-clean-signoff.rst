012 Sign-off from a clean checkout
==================================

The frozen design and the leakage ECO were built from a fresh clone of
commit 442e986 with an empty ``build/``, by ``make signoff
FROZEN_SIGNOFF_FLAGS=--release LEAKAGE_SIGNOFF_FLAGS=--record``. At that
commit make started both whole runs side by side, and then the own checks
on both layouts. The frozen design's run compared its figures with the
record of run 011, which was made on the ECO's layout.

Build
-----

Make rebuilt synthesis, the frozen flow through the timing ECO and GDS
(11:22 to 11:27), the leakage ECO on a copy of the frozen database and its
GDS (to 11:28) and the hand-off views (to 11:29). The layout picture made
from the frozen DEF is byte for byte the committed ``doc/pearlite_layout.png``.

The leakage ECO's log of its nine batches was::

    batch  swapped reverted least slack      RVT      setup       hold
        1     5441        0       641.5     4.0%       29.2       15.1
        2     5441        0       558.1     8.0%       29.2       15.1
        3     5441        1       384.7    12.0%       29.2       15.0
        4     5441        0       291.4    16.0%       29.2       15.0
        5     5441        0       276.8    20.0%       29.2       15.0
        6     5441        0       242.0    24.0%       29.2       15.0
        7     5441        0       157.3    28.0%       29.2       15.0
        8     5441        0       115.3    32.0%       29.3       15.0
        9     4091        0        98.4    35.0%       29.3       15.0

It had 98,655 candidates among 136,049 logic cells and swapped 47,618 of
them. Its reports give the figures before and after in the following
table, from one timer session with SS, TT and FF loaded.

==================================  ===============  ===============
Figure                              Before           After
==================================  ===============  ===============
RVT / LVT / SLVT cells              0 / 133,186 /    47,618 / 85,568 /
                                    2,863            2,863
Setup worst slack, all corners      +29.2 ps         +29.3 ps
Hold worst slack, all corners       +15.1 ps         +15.0 ps
Slew, capacitance, fanout misses    0 / 0 / 0        0 / 0 / 0
Combinational leakage, SS           0.777 mW         0.518 mW
Cell leakage without macros, SS     2.399 mW         2.140 mW
Leakage with macros, SS             4.204 mW         3.944 mW
Combinational leakage, TT           0.081 mW         0.054 mW
Cell leakage without macros, TT     0.280 mW         0.252 mW
Leakage with macros, TT             2.084 mW         2.057 mW
==================================  ===============  ===============

Own checks
----------

Every own check passed. They are listed in the following table.

=============================  ==========================================
Check                          Result
=============================  ==========================================
Routed figures                 0 unrouted nets, 0 unconstrained endpoints,
                               0 router violations; setup +29.9 ps and
                               hold +1.6 ps from the router's own timer
                               after routing, before the timing ECO
Clock tree, frozen and ECO     Equal on both layouts. clk insertion
                               306.9 ps at SS and 199.6 ps at FF (limit
                               380), skew 46.3 and 32.8 ps (limit 60);
                               ctl_clk 285.6 and 178.6 ps (limit 450),
                               skew 11.7 and 10.2 ps; port registers
                               28.8 ps from the mean at SS (limit 30);
                               SRAM lead 35.1 to 47.4 ps at SS
Vt mix, frozen                 SLVT 2.1%, RVT 0.0%, no implant strip
Vt mix, ECO                    SLVT 2.1%, RVT 35.0% (floor 30%), no
                               implant strip
Floorplan and scan, both       Every item passed; longest chain 2,113
                               flip-flops, +0.7% against the ideal
                               2,097.8 (limit +2%), shortest 1,880
Hand-off views                 2,985 pins match; every model within 2 ps
                               or 2% (largest -2.21 ps, shift SS clocks)
Equivalence, frozen and ECO    Equivalent to the RTL with scan_en = 0,
                               34 s and 32 s
Scan shift, frozen and ECO     16 chains, 33,564 flip-flops, 2,577 shifts
Four-state reset check         Control outputs known in all 125 cycles,
                               on the RTL and both netlists
=============================  ==========================================

Whole run of the frozen design
------------------------------

``signoff run signoff/pearlite.toml -j 4 --release`` ended after 2 h 9 min
with ``SIGNOFF FAIL pearlite (not signed off): 29 passed; failed:
faults``. Every check but ``faults`` passed, and ``record`` passed 16 of
16 items: each figure lies within 2% (slack within 2% of the period) of
run 011's record, the setup slack 36.0 ps against 36.2 ps and the power
147.4 mW against 146.7 mW.

The ``faults`` check ended in error on one of its eight faults.
``scan_enable_tied`` damages ``build/checks/pearlite_place.v``, which
``make signoff`` did not build from a clean checkout, so its command failed
on the clean copy as well. The other seven faults made their checks fail.
Commits 35d1a25 and 8a01e58 make ``signoff-frozen`` build that netlist
first, and record 013 gives the run at 8a01e58.

===========  =======  ======================================================
Check        Verdict  Figures
===========  =======  ======================================================
lock         PASS     2 of 2 items
design       PASS     14 of 14 items
size         PASS     2 of 2 items, 111,017 cells
structure    PASS     7 of 7 items
bench        PASS     16 of 16 items, 215.1 Gb/s, 18 cycles
coverage     PASS     3 of 3 items, lines 99.8%, branches 99.8%
crossings    PASS     2 of 2 items
grid         PASS     7 of 7 items
equiv        PASS     6 of 6 items
rtl          PASS     6 of 6 items
lvs          PASS     7 of 7 items
macros       PASS     11 of 11 items
placement    PASS     4 of 4 items, cells 22,634 µm², 68.3%
electrical   PASS     13 of 13 items
parasitics   PASS     3 of 3 items
corners      PASS     11 of 11 items
slack        PASS     36 of 36 items, worst slacks below
power        PASS     4 of 4 items, 147.4 mW at TT
ir           PASS     VDD 1.25% (8.73 mV), VSS 1.15% (8.07 mV), limit 2%
gatesim      PASS     24 of 24 items
drc          PASS     3 of 3 items, 0 markers beyond the stock classes
mutants      PASS     2 of 2 items, 30 of 30 over all modules, 20 of 20 in
                      control logic
exceptions   PASS     3 of 3 items, 2 exceptions, 0 excepted endpoints
clocks       PASS     16 of 16 items, skew 46.3 ps, port registers 28.8 ps
                      from the mean at SS (limit 37.1 ps)
constrained  PASS     19 of 19 items, 140,746 timed endpoints
sdc          PASS     21 of 21 items
routing      PASS     6 of 6 items, 1,443,033 µm of wire, 0 violations
goals        PASS     4 of 4 items, die 62,559 µm² within 62,560
faults       ERROR    7 of 8 items, scan_enable_tied as above
record       PASS     16 of 16 items
===========  =======  ======================================================

The worst slacks of the timing runs were as follows (ns)::

    func  SS  setup 0.0360   hold 0.0351
    func  TT  setup 0.1252   hold 0.0229
    func  FF  setup 0.1699   hold 0.0141
    shift SS  setup 6.6836   hold 0.0351
    shift TT  setup 6.7737   hold 0.0229
    shift FF  setup 6.8222   hold 0.0141

The worst setup path at SS runs from ``u_eb.u_packer.read_slot[1]`` to
``u_egress_east.tx_tkeep[9]`` with +36.0 ps, as in run 011. The worst hold
path at FF runs between two entries of the WB filter's FIFO
(``g_entry[4].entry_data[30]`` to ``g_entry[2].entry_data[30]``) with
+14.1 ps. Run 011 read 14.7 ps there on the ECO's layout, whose RVT cells
are slower.

Whole run of the leakage ECO
----------------------------

``signoff run signoff/pearlite_leakage.toml -j 4 --record`` was stopped by
the kernel 13 minutes in, when the machine's 48 GB ran out: at that moment
its own process held 15.2 GB, the frozen design's run 10.0 GB, six timer
processes about 3 GB each and a simulator build 4.6 GB. It had passed
lock, design, size, bench, structure, coverage, grid, crossings and
placement. Started again by hand at 13:15 beside the frozen design's
run, it was stopped again two minutes later, so that only one whole run
goes at a time, as the machine's notes ask. Commit 98b42b3 makes ``make
signoff`` run the two whole runs one after the other.

In its place, ``signoff run signoff/pearlite_leakage.toml -j 4 --record
--only bench,size,placement,routing,power,slack,sdc,constrained,exceptions,goals``
wrote the ECO's figures to the record. It ended after 1 h 40 min with
``SIGNOFF FAIL pearlite_leakage (not signed off): 9 passed; failed:
goals``. The nine checks that it ran passed, and the 14 figures that it
wrote to ``runs/signoff.csv`` equal those of run 011 on the ECO's layout
of commit 087ab08.

===========  =======  ======================================================
Check        Verdict  Figures
===========  =======  ======================================================
size         PASS     2 of 2 items, 111,017 cells
bench        PASS     16 of 16 items, 215.1 Gb/s, 18 cycles
placement    PASS     4 of 4 items, cells 22,634 µm²
power        PASS     4 of 4 items, 146.7 mW at TT, leakage 2.064 mW
                      (frozen 147.4 mW, leakage 2.098 mW)
slack        PASS     36 of 36 items, worst slacks below
exceptions   PASS     3 of 3 items, 2 exceptions, 0 excepted endpoints
constrained  PASS     19 of 19 items, 140,746 timed endpoints
sdc          PASS     21 of 21 items
routing      PASS     6 of 6 items, 1,443,033 µm of wire, 0 violations
goals        ERROR    16 of 21 items; the 12 slack goals passed, and the
                      clock arrival and skew goals had no figure, because
                      the ``clocks`` check was left out of this run
record       N/A      14 figures written to ``runs/signoff.csv``
===========  =======  ======================================================

The worst slacks of the timing runs were as follows (ns)::

    func  SS  setup 0.0362   hold 0.0351
    func  TT  setup 0.1252   hold 0.0229
    func  FF  setup 0.1699   hold 0.0147
    shift SS  setup 6.6253   hold 0.0351
    shift TT  setup 6.7404   hold 0.0229
    shift FF  setup 6.8060   hold 0.0147

The worst setup path at SS runs from ``u_eb.u_packer.read_slot[1]`` to
``u_egress_east.tx_tkeep[24]`` with +36.2 ps, and the worst hold path at
FF from ``u_eb.u_ring_rx.rx_data[58]`` to ``rx_data[59]`` with +14.7 ps.
Against the frozen layout the ECO gained 0.2 ps of setup at SS and 0.6 ps
of hold at FF in the ``func`` mode. In the ``shift`` mode, at 10 ns, it
lost 58, 33 and 16 ps of setup at SS, TT and FF from slacks of 6.6 ns and
more, and hold did not change. The slacks in both tables are sign-off's
figures from ``report.json``.

A second run, ``--record --only frozen,ir,clocks,goals``, went beside the
frozen design's release run of record 013 to give the remaining figures. It
passed ``frozen`` (7 of 7 items) and ``ir`` (VDD 1.25%, 8.72 mV; VSS 1.15%,
8.05 mV; limit 2%), and was stopped at 15:59, because ``clocks`` waits for
the constraint audits, which would have ended after the session's landing
time. The ``[frozen]`` table found 0 cells added, removed or moved, 0 nets
rerouted and 47,618 cells resized, and no change to the logic, placement,
pins, pin order, outline, clock tree or ports. A run of ``--record --only
frozen`` then passed 7 of 7 items again and showed that the check gives no
figure for the record, so the 14 rows already written are all that a whole
run of this configuration records.

What was not run
----------------

- No whole run of ``signoff/pearlite_leakage.toml`` finished, and no
  ``--release`` run of it was started. Its checks lock, design, coverage,
  mutants, gatesim, equiv, rtl, structure, crossings, macros, grid, drc,
  lvs, corners, parasitics, clocks, electrical and faults were not run on
  the ECO's layout here. Of these, lock, design, structure, coverage, grid
  and crossings passed in the whole run before the kernel stopped it. The
  others judge the same netlist and wires as in the frozen design's run,
  apart from the cell flavours, but were not run on this layout.
- The clock goals of the ECO (mean arrival and skew at SS and FF) have no
  sign-off figure yet; the own clock tree check on the ECO's layout passed.
- The frozen design's whole run did not judge the fault
  ``scan_enable_tied`` (record 013 does).
