015 Release run of the frozen design at the release commit
==========================================================

A fresh clone of commit f1ef1e6 with an empty ``build/`` ran ``make
signoff-frozen FROZEN_SIGNOFF_FLAGS=--release``: synthesis and the frozen
flow through the timing ECO and GDS, the placed netlist that the fault
``scan_enable_tied`` damages, the whole ``signoff run signoff/pearlite.toml
-j 4 --release`` and beside it the own checks on the frozen layout. It
started after the leakage ECO's release run of record 014 had ended, so no
other whole run went beside it. It gives the frozen design's release run at
the commit of record 014; record 013 gave it at commit 8a01e58.

Make built the flow from 19:21 to 19:25. The final DEF is byte for byte the
DEF of records 012 and 013 and of record 014's build, and the layout picture
is byte for byte the committed ``doc/pearlite_layout.png``.

Own checks
----------

Every own check passed, with the figures of record 013: the routed figures
against ``signoff/pending``, the clock tree at SS and FF (clk insertion
306.9 and 199.6 ps, skew 46.3 and 32.8 ps, port registers 28.8 ps from the
mean at SS, SRAM lead 35.1 to 47.4 ps at SS), the Vt mix (SLVT 2.1%, RVT
0.0%, 0 implant runs under 108 nm), the floorplan and scan checks (16
chains, 33,564 of 33,564 scan flip-flops, longest chain 2,113, +0.7%
against the ideal 2,097.8, shortest 1,880), equivalence of the routed
netlist with the RTL (35 s), the scan shift through all 16 chains and the
four-state reset check on the RTL and the final netlist.

Whole run
---------

The run ended at 21:11, 1 h 50 min after make started, with ``SIGNOFF PASS
pearlite: 30 passed; not applicable: frozen, antenna, rebuilt, levels``. As
a ``--release`` run it allowed nothing open; ``signoff/pending`` was empty,
``report.json`` lists no check as not run, and ``record`` compared its 14
figures with ``runs/signoff.csv`` (16 of 16 items). The verdicts are given
in the following table.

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
faults       PASS     8 of 8 items, each fault made its own check fail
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

They equal those of record 013. The worst setup path at SS runs from
``u_eb.u_packer.read_slot[1]`` to ``u_egress_east.tx_tkeep[9]`` with
+36.0 ps; the worst hold path at SS from the input ``ins_wb_data[36]`` to
``u_wb.u_insert.pin_data[36]`` with +35.1 ps; the worst hold path at FF
between two entries of the WB filter's FIFO (``g_entry[4].entry_data[30]``
to the scan input of ``g_entry[2].entry_data[30]``) with +14.1 ps.

With record 014, both configurations pass their release runs at commit
f1ef1e6, and release 1.0 is signed off at that commit.

What was not run
----------------

- The leakage ECO's configuration was not judged by this run; record 014
  gives its release run at the same commit.
- ``make signoff``, which runs both targets one after the other, was not
  run as one command; its two targets were run one after the other from
  two clean clones of the same commit.
