008 Sign-off by check on the rebuilt grid
=========================================

Record 007 left the drop analysis without a verdict, and no sign-off
run had yet finished DRC, the routing check, the clock check or the
constraint audits. This run judged those checks on the layout of record
007 in three runs side by side (``signoff run --only`` with its own
output folder each), and the project's own checks on the same final
DEF. The layout was then rebuilt from commit c07f872, which freezes the
outline in the settings, and the routed DEF came out byte for byte the
same (SHA-256 718a1d45...).

Results
-------

The checks and figures of the three runs are given in the following
table.

================  =======  ==================================================
Check             Verdict  Figures
================  =======  ==================================================
power             PASS     147.4 mW at TT over the 1,562 ns workload, of which
                           79.5 mW in the macros, 12.1 mW in the clock tree and
                           2.1 mW leakage
ir                PASS     VDD 1.25% (8.73 mV), VSS 1.15% (8.07 mV), limit 2%
drc               PASS     0 markers beyond the stock classes, on 130 of the
                           648 windows of 10 µm. 118,038 markers in 13 stock
                           rules
routing           PASS     0 violations, opens or shorts in 139,333 signal
                           nets, 1.443 m of wire on M2 to M7
clocks            PASS     port registers 28.8 ps from the mean of clk at SS
                           (limit 37.1 ps), 6.8 ps on ctl_clk, clock slew
                           26.7 ps at TT (limit 60 ps), both modes
sdc               PASS     21 of 21 items
constrained       PASS     19 of 19 items, 140,750 timed endpoints
exceptions        PASS     3 of 3 items, 2 exceptions, 0 excepted endpoints
================  =======  ==================================================

The constraint audits run one port at a time at SS in each mode, on
one thread each, and finished 2 h 38 min after the run began. The
routing check's strips waited for them, so that run took 2 h 51 min.

The drop lines of the analysis were::

    Worstcase IR drop: 8.73e-03 V
    Percentage drop  : 1.25 %
    Worstcase IR drop: 8.07e-03 V
    Percentage drop  : 1.15 %

The stock DRC markers fall in the via-enclosure rules of the supply grid
and the signal vias (V2.M3.AUX.2 to V7.M8.AUX.2, 93,558 markers), the
cells' own rules (LIG.S.4-5, M1.S.2, GATE.S.1, V0.S.1, 19,353) and the
wire rules that the technology LEF does not give the router (M4.S.3 to
M4.S.5 and M5.S.5, 5,125). The deck took 2,196 s at six jobs.

Own checks
----------

The project's own checks on the final DEF gave the following figures.

==========================  ================================================
Item                        Figure
==========================  ================================================
clk insertion, SS           306.9 ps latest (derated), limit 380 ps
clk skew, SS                46.3 ps over 31,684 flip-flops, limit 60 ps
clk port registers, SS      28.8 ps from the mean, limit 30 ps
ctl_clk insertion, SS       285.6 ps latest, limit 450 ps
ctl_clk skew, SS            11.7 ps over 1,880 flip-flops
SRAM lead, SS               35.1 to 47.4 ps, limit 40 +- 10 ps
SRAM input buffers          786 on 1,804 SRAM input pins
Wrap stages                 1,160 registers, all in the centre column
                            (x 169.8 to 181.8 µm)
Longest wrap segment        205.2 µm (limit 250 µm), from the EB stage's
                            valid register to the WB merge
Scan shift, final netlist   16 chains, 33,564 flip-flops, 2,577 shifts: PASS
==========================  ================================================

The buffer count on the SRAM inputs includes every buffer and delay cell
between the last gate and the pin, so it is an upper bound on the hold
buffers there. It is below the 1,804 x 2 that the plan review estimated
for SRAMs clocked with the flip-flops.

Whole run, stopped
------------------

A whole run (``signoff run --record``) was started on the same layout
while the third run above was still in its constraint audits, and one
more run was started on the leakage layout of record 009. With three
sign-off runs at once the
machine ran out of memory after 52 minutes, and the kernel stopped the
whole run. Its checks that had finished all passed: lock, size, design,
structure, bench, coverage, placement, crossings, grid, rtl, equiv, lvs
and macros. Its timing, DRC, power, gate simulation, mutants and faults
were not reached. A whole run needs the machine to itself.
