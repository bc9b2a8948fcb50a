010 Sign-off of the leakage layout
==================================

The layout of record 009 (commit 087ab08, RVT 35.0%) was judged by one
``signoff run --only`` with every check but the three constraint audits
(``sdc``, ``constrained`` and ``exceptions``), which record 008 passed on
the layout before the leakage ECO. The ECO changes only cell
flavours and fillers, so the ports, clocks and constraints that the
audits judge are the same. The run shared the machine only with CI and
a separate run of the faults check.

Results
-------

The verdicts are given in the following table.

===========  =======  ======================================================
Check        Verdict  Figures
===========  =======  ======================================================
lock         PASS     2 of 2 items
design       PASS     14 of 14 items
size         PASS     2 of 2 items
structure    PASS     7 of 7 items
bench        PASS     16 of 16 items
coverage     PASS     3 of 3 items
grid         PASS     7 of 7 items
crossings    PASS     2 of 2 items
equiv        PASS     6 of 6 items
placement    PASS     4 of 4 items
rtl          PASS     6 of 6 items
lvs          PASS     7 of 7 items
macros       PASS     11 of 11 items
parasitics   PASS     3 of 3 items
electrical   PASS     13 of 13 items
slack        PASS     36 of 36 items, worst slacks below
corners      PASS     11 of 11 items
power        PASS     4 of 4 items
gatesim      PASS     24 of 24 items, on the synthesized and final netlists
ir           PASS     VDD 1.25% (8.72 mV), VSS 1.15% (8.05 mV), limit 2%
drc          PASS     3 of 3 items, 0 markers beyond the stock classes
mutants      PASS     2 of 2 items, survivors 98 and 109 in the parser
clocks       PASS     16 of 16 items, after 2 h 48 min
routing      PASS     6 of 6 items, 0 violations, opens or shorts
faults       PASS     7 of 7 items, here and in a separate run
goals        PASS     4 of 4 items, die area within the frozen 62,560 µm²
record       N/A      11 figures written to runs/signoff.csv (--record)
===========  =======  ======================================================

The worst slacks of the timing runs were as follows (ns)::

    func  SS  setup 0.0362   hold 0.0351
    func  TT  setup 0.1252   hold 0.0229
    func  FF  setup 0.1699   hold 0.0147
    shift SS  setup 6.7315   hold 0.0351
    shift FF  setup 6.8384   hold 0.0147

The project's own checks on the final DEF of this layout gave the same
clock figures as record 008 (clk insertion 306.9 ps, skew 46.3 ps, port
registers 28.8 ps, SRAM lead 35.1 to 47.4 ps at SS), 35.0% RVT and 2.1%
SLVT, and the floorplan check passed with the scan chain balance open.
