017 Release run of the parser counting ECO
==========================================

A fresh clone of commit 7379c8b on a newly started machine, with an empty
``build/``, ran ``make signoff PARSER_ECO_SIGNOFF_FLAGS=--release
SIGNOFF_JOBS=5`` from 09:51 to 11:17 (1 h 26 min): the patched sources and
their synthesis, the frozen flow, release 1.0's leakage ECO, the cone
comparison, the parser counting ECO on a copy of the release 1.0 database
and its GDS, the views of release 1.1, the whole ``signoff run
signoff/pearlite_parser_eco.toml -j 5 --release``, and beside it the own
checks on the ECO's layout. No other whole run went beside it.

Build
-----

An earlier release run of commit 934d92b stopped when its machine was shut
down, before its whole run had ended; the checks that had ended by then had
passed. Commit 7379c8b adds only a fault to the configuration, so this run
is the record of the release.

Make built all three layouts and the views from 09:51 to 10:12. The ECO's log
gave the edits of trial 6 in record 016: 144 endpoints reconnected, 489 cells
copied with the 4 added flip-flops, 410 cells removed, 4 repair buffers, the
largest legalisation move 5.9 µm and 891 nets routed again, and the same
worst slacks before and after it (``parser_eco_slack_*.rpt``). The final DEF
has the sha256 sum ``8fb540d4…779301f``. The frozen and release 1.0 DEFs matched the sums of
the DEFs that runs 015 and 014 signed off (``build/flow/final.def: OK``,
``build/leakage/final.def: OK``).

Own checks
----------

The own checks of the make target ran beside the whole run on the ECO's
layout, and each passed. Their figures are given in the following table.

======================  ==========================================================
Check                   Figures
======================  ==========================================================
Release DEFs            ``build/flow/final.def: OK``, ``build/leakage/final.def:
                        OK`` against ``runs/release-defs.sha256``
Clock tree, SS          clk: latest arrival 307.2 ps, mean 259.1 ps, skew
                        46.4 ps, port registers within 28.9 ps of the mean
                        (``u_eb.u_parser.read_pointer[0]``); ctl_clk: 285.6 ps,
                        skew 11.7 ps, port registers within 6.8 ps; SRAM lead
                        35.2 to 47.5 ps
Clock tree, FF          clk: latest 199.9 ps, skew 33.0 ps, port registers
                        within 21.6 ps; ctl_clk: latest 178.6 ps, skew 10.2 ps
Vt mix and implant      SLVT 2.1%, RVT 34.8% of cells; 0 implant runs under
                        108 nm
Floorplan and scan      outline, macros, wrap column (longest segment
                        205.2 µm), pins and layers pass; 33,568 scan
                        flip-flops, all on the 16 chains, longest 2,114
                        (+0.8% against the ideal)
Views                   0 pin mismatches between the release 1.1 abstract and
                        the ECO's DEF, and 0 against the release 1.0 DEF;
                        model arcs within 1.33 ps of flat timing
Model comparison        against release 1.0: largest change +39.08 ps at SS
                        (setup of ``ctl_rst_n``), largest output delay change
                        +7.03 ps (``drop_wb_data[38]``); 65, 32 and 29 arcs
                        changed by over 2 ps at SS, TT and FF
Equivalence             ECO netlist against the patched RTL: equivalent
                        (exit 0, 166 s)
Scan shift              16 chains, 33,568 flip-flops, 2,578 shifts
Reset check             control outputs known in all 125 core cycles, on the
                        patched RTL and on the ECO netlist
======================  ==========================================================

Whole run
---------

The whole run ended with ``SIGNOFF PASS pearlite_parser_eco: 31 passed; not
applicable: antenna, rebuilt, levels``, with nothing pending and nothing
left out (``not_run`` empty in its report). Its main figures are given in
the following table.

=============  =============================================================
Check          Figures
=============  =============================================================
slack          func SS setup +9.0 ps (``rst_n`` to ``lost_pulses[1]``), TT
               +126.6 ps, FF +170.2 ps; hold SS +35.2 ps, TT +22.7 ps, FF
               +12.2 ps (``ins_eb_data[376]`` to ``pin_data[376]``); shift
               setup at SS +6.625 ns
goals          21 of 21: mean clk arrival 259.1 ps at SS, skew 46.4 ps
frozen         7 of 7, 0 changes; 493 cells added, 410 removed, 0 resized,
               0 moved, 1,386 nets rerouted
equiv, rtl     33,568 of 33,568 registers proved equal to the patched
               netlist and to the patched RTL
bench          16 of 16 items, 215.1 Gb/s, 18 cycles
mutants        30 of 30 caught, control 20 of 20
coverage       lines 99.8%, branches 99.8%; the parser's branch for a
               one-beat packet shorter than its header is not reached
ir, power      VDD 1.25%, VSS 1.15%; 146.7 mW at TT
drc, lvs,      0 violations, 0 opens, 0 shorts
routing
faults         10 of 10, the new fault ``release_def_changed`` among them
record         16 of 16 figures within their bands of ``runs/signoff.csv``
=============  =============================================================

The verdict lines of its log (``build/signoff-logs/pearlite_parser_eco.log``),
with the note on the DRC deck's sample, are::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 37 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 76 s
    PASS  bench        16 of 16 items passed, 92 s
    PASS  crossings    2 of 2 items passed, 202 s
    PASS  design       14 of 14 items passed, 232 s
    PASS  coverage     3 of 3 items passed, 313 s
    PASS  frozen       7 of 7 items passed, 377 s
    PASS  rtl          6 of 6 items passed, 417 s
    PASS  placement    4 of 4 items passed, 612 s
    PASS  lvs          7 of 7 items passed, 741 s
    PASS  grid         7 of 7 items passed, 866 s
    PASS  equiv        6 of 6 items passed, 984 s
    PASS  gatesim      24 of 24 items passed, 1166 s
    PASS  parasitics   3 of 3 items passed, 1204 s
    PASS  electrical   13 of 13 items passed, 1204 s
    PASS  slack        36 of 36 items passed, 1209 s
    PASS  corners      11 of 11 items passed, 1209 s
    PASS  power        4 of 4 items passed, 1392 s
    PASS  macros       11 of 11 items passed, 1469 s
    PASS  ir           2 of 2 items passed, 1588 s
    PASS  drc          3 of 3 items passed, 2216 s
            note: the deck ran on 130 of the die's 648 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 2235 s
    PASS  exceptions   3 of 3 items passed, 3856 s
    PASS  constrained  19 of 19 items passed, 3858 s
    PASS  clocks       16 of 16 items passed, 3858 s
    PASS  sdc          21 of 21 items passed, 3860 s
    PASS  routing      6 of 6 items passed, 4377 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        21 of 21 items passed, 0 s
    PASS  faults       10 of 10 items passed, 424 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS pearlite_parser_eco: 31 passed; not applicable: antenna, rebuilt, levels

What was not run
----------------

- Sign-off's DRC deck ran on 130 of the die's 648 windows, as its note
  says; the other windows were not checked by the deck in this run. Its
  routing check found 0 opens, shorts and rule violations over the whole
  die.

- The frozen design's and release 1.0's configurations were not run again;
  their DEFs are byte for byte those of runs 015 and 014.
- The hand-off views were checked by the project's own checks only; no
  top-level design has read them.
