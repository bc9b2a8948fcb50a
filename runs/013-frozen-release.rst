013 Release run of the frozen design
====================================

A fresh clone of commit 8a01e58 with an empty ``build/`` ran ``make
signoff-frozen FROZEN_SIGNOFF_FLAGS=--release``: the frozen flow, the placed
netlist that the fault ``scan_enable_tied`` damages, the whole ``signoff run
signoff/pearlite.toml -j 4 --release`` and beside it the own checks on the
frozen layout. The commit differs from 442e986 of record 012 in the
Makefile's sign-off targets, the leakage configuration's faults, the
integration notes and one paragraph of the specification, and not in any
RTL, bench, constraint or layout script. Its
final DEF is byte for byte the DEF of record 012. The leakage ECO's
``--only`` run of record 012 went beside it.

Own checks
----------

Every own check passed, with the figures of record 012: the routed figures,
the clock tree at SS and FF (clk insertion 306.9 and 199.6 ps, skew 46.3
and 32.8 ps, port registers 28.8 ps from the mean at SS, SRAM lead 35.1 to
47.4 ps at SS), the Vt mix (SLVT 2.1%, no implant strip), the floorplan and
scan check (longest chain +0.7% against the ideal), equivalence with the
RTL (31 s), the scan shift through all 16 chains and the four-state reset
check on the RTL and the final netlist.

Whole run
---------

The run ended after 2 h 11 min with ``SIGNOFF PASS pearlite: 30 passed;
not applicable: frozen, antenna, rebuilt, levels``. As a ``--release`` run
it allowed nothing open, ``signoff/pending`` was empty, and ``record``
compared its 14 figures with ``runs/signoff.csv`` (16 of 16 items). The
verdicts are given in the following table.

===========  =======  ======================================================
Check        Verdict  Figures
===========  =======  ======================================================
lock         PASS     2 of 2 items
design       PASS     14 of 14 items
size         PASS     2 of 2 items, 111,017 cells
structure    PASS     7 of 7 items
bench        PASS     16 of 16 items, 215.1 Gb/s, 18 cycles
coverage     PASS     3 of 3 items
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
power        PASS     4 of 4 items, 147.4 mW at TT, leakage 2.098 mW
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
faults       PASS     8 of 8 items, scan_enable_tied among them
record       PASS     16 of 16 items
===========  =======  ======================================================

The worst slacks, sign-off's figures from ``report.json``, were as follows
(ns)::

    func  SS  setup 0.0360   hold 0.0351
    func  TT  setup 0.1252   hold 0.0229
    func  FF  setup 0.1699   hold 0.0141
    shift SS  setup 6.6836   hold 0.0351
    shift TT  setup 6.7737   hold 0.0229
    shift FF  setup 6.8222   hold 0.0141

They equal those of record 012. The worst setup path at SS runs from
``u_eb.u_packer.read_slot[1]`` to ``u_egress_east.tx_tkeep[9]`` with
+36.0 ps, and the worst hold path at FF between two entries of the WB
filter's FIFO with +14.1 ps.

The frozen design is signed off at commit 8a01e58.

What was not run
----------------

- The leakage ECO's configuration was not judged by this run (record 012).
