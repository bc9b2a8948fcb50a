====
Runs
====

Each row is a run that decided something, with the record that describes
it. Slacks are the stage's own figures unless the row is a sign-off run,
whose figures come from fresh extraction at each corner. TNS is for setup,
hold is the worst hold slack at the corners loaded, and area is the cell
area with the utilization of the core.

=====  ========  ===============  ===========  =====  ===========  ========  ==========  ====================
Run    Commit    Stage reached    WNS          TNS    Hold         Overflow  DRC         Area
=====  ========  ===============  ===========  =====  ===========  ========  ==========  ====================
001    dbe98ba   synthesis        -32 ps       n/a    n/a          n/a       n/a         19,623 µm²,
                                  (estimate)                                             120,850 cells
001    d79d302   placement        +47.5 ps     0      not judged   n/a       n/a         66.5%
002    55782a7   synthesis        -128.5 ps    n/a    n/a          n/a       n/a         111,031 cells
                                  (ideal)
003    bf258ee   clock tree       +1.6 ps      0      +6.7 ps      n/a       n/a         4,374 hold buffers
004    bf258ee   detailed route   +24.1 ps     0      +5.3 ps      0         0 router    40,785 µm², 68%
005    bf258ee   sign-off, whole  +40.7 ps     0      -5.5 ps FF   0         not         68%
                                  (SS)                                       finished
006    741012d   gate simulation  n/a          n/a    n/a          n/a       n/a         24 of 24 items pass
007    d8c55ff   ECO stage        +29.2 ps     0      +15.1 ps     0         0 router    41,164 µm², 68%
007    d8c55ff   sign-off, slack  +36.0 ps     0      +14.1 ps FF  0         not run     41,164 µm², 68%
                                  (SS)
008    c07f872   sign-off, by     +36.0 ps     0      +14.1 ps FF  0         0 beyond    41,164 µm², 68%
                 check            (007)               (007)                  stock
009    087ab08   leakage ECO      +29.3 ps     0      +15.0 ps     0         0 router    41,164 µm², 68%,
                                                                                         35.0% RVT
010    087ab08   sign-off, all    +36.2 ps     0      +14.7 ps FF  0         0 beyond    41,164 µm², 68%
                 but the audits   (SS)                                       stock
011    087ab08   sign-off, whole  +36.2 ps     0      +14.7 ps FF  0         0 beyond    41,164 µm², 68%
                 (SIGNOFF PASS)   (SS)                                       stock
012    442e986   clean checkout;  +36.0 ps     0      +14.1 ps FF  0         0 beyond    41,164 µm², 68%
                 frozen whole     (SS)                                       stock
                 run, faults
                 error
012    442e986   clean checkout;  +36.2 ps     0      +14.7 ps FF  0         not run     41,164 µm², 68%,
                 ECO, record      (SS)                                                   35.0% RVT
                 checks only
013    8a01e58   frozen release   +36.0 ps     0      +14.1 ps FF  0         0 beyond    41,164 µm², 68%
                 (SIGNOFF PASS)   (SS)                                       stock
014    f1ef1e6   ECO release      +36.2 ps     0      +14.7 ps FF  0         0 beyond    41,164 µm², 68%,
                 (SIGNOFF PASS)   (SS)                                       stock       35.0% RVT
015    f1ef1e6   frozen release   +36.0 ps     0      +14.1 ps FF  0         0 beyond    41,164 µm², 68%
                 (SIGNOFF PASS)   (SS)                                       stock
016    01eeb7b   parser ECO,      +12.5 ps     0      +14.7 ps FF  0         0 beyond    22,644 µm² cells,
                 record run       (SS)                                       stock       493 added, 410
                 (FAIL: names)                                                           removed
016    934d92b   parser ECO       +7.3 ps      0      +13.5 ps     0         0 router    493 added, 410
                 stage, trial 6                                                          removed
017    7379c8b   release 1.1      +9.0 ps      0      +12.2 ps FF  0         0 beyond    493 added, 410
                 (SIGNOFF PASS)   (SS)                                       stock       removed, 34.8% RVT
018    eeeadf8   timing ECO,      +36.3 ps     0      +14.7 ps FF  0         not run     21 moved, 127
                 record run of    (SS), FF                                               added, 252 Vt;
                 its figures      +169.5 ps                                              112 model arcs
                                                                                         waived
019    ec7d8bb   new layout run,  +19.7 ps     0      +14.1 ps FF  0         not run     41,205 µm², 68%,
                 sign-off slack   (SS)                                                   35.0% RVT
019    ab60541   sign-off, whole  +22.6 ps     0      +12.6 ps FF  0         0 beyond    22,674 µm² cells,
                 (FAIL: faults,   (SS)                                       stock       SRAM leads 34.3 to
                 view check)                                                             39.8 ps
019    860ce45   release 1.3      +22.6 ps     0      +12.6 ps FF  0         0 beyond    22,674 µm² cells,
                 (SIGNOFF PASS)   (SS)                                       stock       35.0% RVT
020    958ec47   view sweep,      n/a          n/a    n/a          n/a       n/a         14,901 of 14,910
                 every port                                                              items, 9 listed
020    46abb78   bench patches,   +22.6 ps     0      +12.6 ps FF  0         0 beyond    same final DEF as
                 release run      (SS)                                       stock       release 1.3
                 (SIGNOFF PASS)
=====  ========  ===============  ===========  =====  ===========  ========  ==========  ====================

Figures of synthesis are its own estimate of the layout (001) or with ideal
clocks and no wires (002), before any repair. The clock tree trials (A to E)
and the make runs of the clock tree and route stages are compared in
records 003 and 004.
