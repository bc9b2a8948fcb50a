011 Whole sign-off run
======================

One whole ``signoff run signoff/pearlite.toml -j 4 --record`` judged the
final layout of commit 087ab08 (the layout of records 009 and 010) in both
modes at the one level, with the machine to itself. The checkout stood at
commit e336b11 when the run started. Commits 5199271 and 3714c6e landed
during it and add the hand-off views, the integration notes and a tools
row. They change no RTL, bench, constraint or layout file.

Results
-------

The run ended with ``SIGNOFF PASS pearlite: 29 passed`` after 3 h 43 min,
and its largest process peaked at 16.0 GB. The verdicts are given in the
following table.

===========  =======  ======================================================
Check        Verdict  Figures
===========  =======  ======================================================
lock         PASS     2 of 2 items
design       PASS     14 of 14 items
size         PASS     2 of 2 items
structure    PASS     7 of 7 items
bench        PASS     16 of 16 items, 215.1 Gb/s, 18 cycles
coverage     PASS     3 of 3 items, lines 99.8%, branches 99.8%
placement    PASS     4 of 4 items
grid         PASS     7 of 7 items
crossings    PASS     2 of 2 items
rtl          PASS     6 of 6 items
equiv        PASS     6 of 6 items, with scan_en = 0
lvs          PASS     7 of 7 items
macros       PASS     11 of 11 items
electrical   PASS     13 of 13 items
parasitics   PASS     3 of 3 items
slack        PASS     36 of 36 items, worst slacks below
corners      PASS     11 of 11 items
power        PASS     4 of 4 items, 146.7 mW at TT
ir           PASS     VDD 1.25% (8.72 mV), VSS 1.15% (8.05 mV), limit 2%
gatesim      PASS     24 of 24 items
drc          PASS     3 of 3 items, 0 markers beyond the stock classes on
                      130 of 648 windows, 118,038 in 13 stock rules
mutants      PASS     2 of 2 items, 30 of 30 over all modules, 18 of 20 in
                      control logic, survivors 98 and 109 in the parser
exceptions   PASS     3 of 3 items, 2 exceptions, 0 excepted endpoints
clocks       PASS     16 of 16 items, clk port registers 28.8 ps from the
                      mean at SS (limit 37.1 ps), skew 46.3 ps
constrained  PASS     19 of 19 items, 140,746 timed endpoints
sdc          PASS     21 of 21 items
routing      PASS     6 of 6 items, 0 violations, opens or shorts
goals        PASS     4 of 4 items, die 62,559 µm² within 62,560
faults       PASS     7 of 7 items
===========  =======  ======================================================

The constraint audits (``sdc``, ``constrained`` and ``exceptions``) judge
each port at SS on one thread per mode and took about 2 h from 05:45, and
``clocks`` and ``routing`` waited for them. The ``--record`` run wrote 14
figures to ``runs/signoff.csv``, the 11 of record 010 with equal values and
the audits' ``timed_endpoints``, ``exceptions`` and ``excepted_endpoints``.

The worst slacks of the timing runs were as follows (ns)::

    func  SS  setup 0.0362   hold 0.0351
    func  TT  setup 0.1252   hold 0.0229
    func  FF  setup 0.1699   hold 0.0147
    shift SS  setup 6.6253   hold 0.0351
    shift TT  setup 6.7404   hold 0.0229
    shift FF  setup 6.8060   hold 0.0147

The worst setup path at SS runs from a read slot register of the EB packer
through 16 cells to a tkeep register of the east egress, with +36.2 ps of
slack.

Changes judged after the run
----------------------------

Two commits followed the run and touch inputs that it judged.

- 42c2869 adds the implant width to the Vt mix check and the fault
  ``lvt_filler_strips``. The final layout has no LVT or SLVT run under
  108 nm, and with its 13,446 one-site RVT fillers turned to LVT the check
  fails on 6,214 strips.
- 6f2c245 holds PRB-boundary beats to the latency budget in the bench's
  latency run, which now catches mutant 109. Only the latency case files
  are regenerated.

On a worktree at 6f2c245, ``signoff run --only
design,bench,coverage,mutants,faults`` passed every check: mutants 30 of 30
over all modules and 19 of 20 in control logic, with 98 the one survivor,
and faults 8 of 8. CI passed on a clean clone of that commit with an
empty HOME in 19 min 55 s. With the new bench, ``signoff run --only
bench,gatesim`` at 6f2c245 passed 16 of 16 and 24 of 24 items on the
synthesized and final netlists.

Own checks
----------

The clock tree check on the final DEF at SS and FF passed (clk insertion
306.9 ps and 199.6 ps, skew 46.3 ps and 32.8 ps, SRAM lead 35.1 to
47.4 ps at SS and 20.9 to 35.0 ps at FF). The Vt mix check with the
implant width passed on the final and placed DEFs. The floorplan check
keeps its one open item, the scan chain balance (``signoff/pending``).

What was not run
----------------

The whole run judged the tree before 42c2869 and 6f2c245, whose checks
were run again by check. No whole run has judged commit 6f2c245 itself.
