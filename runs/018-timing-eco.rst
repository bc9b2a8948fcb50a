018 Timing ECO of release 1.2
=============================

Release 1.2 is a timing ECO on a copy of the release 1.1 database, meant to
give back the setup, hold and model margin that release 1.1 spent, with no
change of function. This record gives the paths of release 1.1 read before
any change, the trials of ``flow/timing_eco.tcl`` from commit a735fec
onwards, and the checks of the last trial, which commit eeeadf8 builds. No
release run of release 1.2 was made (section 5).

1 Paths of release 1.1
----------------------

Sign-off's slack check was run on its own on release 1.0 and release 1.1
(``signoff run ... --only slack``, 833 s each). It gave the following worst
slacks. Release 1.0's figures are those of run 014.

=========================  =================  =================
Figure                     Release 1.0        Release 1.1
=========================  =================  =================
Setup, func, SS, TT, FF    +36.2, +125.2,     +9.0, +126.6,
                           +169.9 ps          +170.2 ps
Hold, func, SS, TT, FF     +35.1, +22.9,      +35.2, +22.7,
                           +14.7 ps           +12.2 ps
Setup, shift, SS           +6,625.3 ps        +6,625.4 ps
=========================  =================  =================

Sign-off's reports list ten paths a mode and corner. Those of release 1.1
below release 1.0's worst at the same corner are these: at SS ``rst_n`` to
``u_counters.lost_pulses[1]`` (+9.0 ps), ``u_wb.u_ring_rx.link_up`` to
``u_wb.u_parser.beat_size[0][3]``, ``[0][0]`` and ``[0][2]`` (+14.8 to
+16.6 ps) and ``u_eb.u_parser.prb_length[3]`` to the ``window_gate`` enable
(+17.4 ps), and at TT and FF, in both modes, the hold of
``ins_eb_data[376]`` to ``u_eb.u_insert.pin_data[376]`` (+22.7 and
+12.2 ps).

Every endpoint below release 1.0's worst was listed from the router's own
extraction by ``scripts/endpoints_below.tcl``, in both modes at SS, TT and
FF, and grouped by cause in the following table. In that extraction release
1.0's worst are +29.3, +128.7 and +173.4 ps of setup and +34.6, +23.3 and
+15.0 ps of hold.

============================  =========  ==========================================================
Cause                         Endpoints  Worst, release 1.1 (router's extraction)
============================  =========  ==========================================================
Added flip-flops' place and   4          ``ctl_rst_n`` and ``rst_n`` to ``lost_pulses[1]`` +12.5
leaf (T1)                                and +13.0 ps, ``lost_pulses[1]`` to ``counts[351]``
                                         +20.2 ps, ``ctl_rst_n`` to ``pulses[11]`` +27.3 ps, whose
                                         clear net took the copied clear gate of
                                         ``lost_pulses[0]``
Parser clock-gate enable      4          ``prb_length[3]`` to ``window_gate`` +7.3 ps, ``link_up``
cones                                    to ``g_entry[1]``, ``[3]`` and ``[0]`` data gates +12.2 to
                                         +28.5 ps
Parser registers behind       16         ``u_wb.u_ring_rx.link_up`` to ``beat_size``,
the copied cones                         ``beat_last`` and ``occupancy`` +9.4 to +26.4 ps,
                                         ``prb_length[3]`` to ``occupancy[2]`` +24.3 ps
Port path, neighbours         1          hold of ``ins_eb_data[376]`` at FF +13.5 ps in both modes
rerouted (T2)
============================  =========  ==========================================================

No other endpoint was below release 1.0's worst at TT or FF, and none in
the shift mode's setup. The worst ``rst_n`` and ``ctl_rst_n`` endpoints at
SS are given in the following table, from ``scripts/report_slack_classes.tcl``.

==============  ===========================  ===========================  ===========================
Reset           Release 1.0                  Release 1.1                  Release 1.2
==============  ===========================  ===========================  ===========================
``rst_n``       ``tx_tkeep[1]`` of the east  ``lost_pulses[1]``           ``tx_tkeep[1]`` of the east
                egress, +38.2 ps             +13.0 ps                     egress, +38.4 ps
``ctl_rst_n``   ``counts[23]`` +42.5 ps      ``lost_pulses[1]``           ``counts[23]`` +42.3 ps
                                             +12.5 ps
==============  ===========================  ===========================  ===========================

``make compare-models-1.1`` read every table point of release 1.1's models
against release 1.0's: 190 of 103,032 arcs lie beyond the rule of 2 ps, in
20 pin arcs. The largest are the setup of ``ctl_rst_n`` (+39.9 ps at SS),
of ``rst_n`` (+26.0 ps), ``clk``'s minimum period (+23.1 ps), the hold of
``ins_eb_data[376]`` (+10.6 ps), the delay of ``drop_wb_data[38]``
(+7.1 ps), the holds of ``ring_e_rx_tdata[184]`` (+8.0 ps),
``ring_w_rx_tvalid`` (+7.7 ps) and ``ring_e_rx_tdata[80]`` (+5.9 ps), and
eleven more of 2.2 to 4.1 ps.

No port net's wires differ between release 1.0 and release 1.1
(``scripts/check_port_wires.py``, 2,983 port nets). Release 1.1 rerouted 78
other nets whose pins it left as they were, and it removed 419 nets and
changed the pins of 382. The port arcs that moved did so through the
coupling of those nets to the long nets of the port paths. For example the
input buffer's net of ``ring_e_rx_tdata[184]`` lost 3.0 fF of coupling to
``_033489_``, whose loads release 1.1 changed, and that of
``ring_w_rx_tvalid`` lost 3.6 fF to ``_061101_``, which it removed.

2 Trials
--------

Each trial is one run of the script on a copy of the release 1.1 database.
The table gives the change, the router's worst setup at SS and hold at FF,
and what the trial showed.

=====  ===========================================  ===========  ===========  ==========================================
Trial  Change                                       Setup, SS    Hold, FF     Result
=====  ===========================================  ===========  ===========  ==========================================
0      release 1.1, before the ECO                  +7.3 ps      +13.5 ps
1      lost_pulses moved beside the pulse           +28.0 ps     +15.6 ps     10,854 cells added, 22,039 nets routed;
       registers onto their leaf, Vt and sizing                               a hold buffer on the ``ctl_rst_n`` clear
       of every cell off port paths and clocks,                               trunk cost 43 ps
       hold aimed at 17 ps
2      reset cones held but for release 1.1's       +25.6 ps     +14.0 ps     1,090 cells added; hold buffers on a
       cells, nets of port and reset cones held,                              parser path speeded by rebuffering
       hold aimed at 15 ps
3      sizing and buffering only on release 1.1's   +24.3 ps     +15.0 ps     the ``prb_length[3]`` path needs its
       cells and nets                                                         release 1.0 cells
4      sizing and buffering in the parser and       +29.5 ps     +15.0 ps     sign-off +36.4, +124.9 and +170.7 ps of
       counter cones                                                          setup; 162 model arcs beyond 2 ps,
                                                                              ``ring_w_link_up`` +15.7 ps
5      a change of Vt no longer routes its nets     +29.5 ps     +15.0 ps     453 nets routed, 5 port path nets moved
       again
6      wires given back after routing, release      +29.5 ps     +15.0 ps     138 arcs beyond; sign-off +36.3, +125.3
       1.0's where the pins are release 1.0's                                 and +169.0 ps
7      buffering only on nets that release 1.1      +23.8 ps     +14.7 ps     parser enable path back to +23.8 ps
       changed
8      and on parser and counter nets under         +29.5 ps     +15.0 ps     15 pin arcs beyond; sign-off +36.4,
       40 µm                                                                  +127.1 and +169.4 ps
9      a buffer at both drop FIFO gate enables      +29.5 ps     +15.0 ps     EB path 10 ps slower, dropped
10     the buffer at the WB gate only, the EB       +29.5 ps     +15.0 ps     the committed script, section 3
       enable's inverter SLVT
=====  ===========================================  ===========  ===========  ==========================================

Between trials 4 and 5 the wires were also given back at the DEF level: the
nets were spliced from release 1.0's DEF and the changed nets routed in a
scratch session with every other net held as a special net. The database
read back from such a DEF extracts with other resistances on every net, so
each model arc moved by up to 7 ps against the router's own database, and
that way was dropped. Inside the ECO session each wire is read and written
shape by shape, and a net written so extracts exactly as before (every net
of release 1.1 compared).

An eleventh run turned the WB drop ready input buffer SLVT in place of the
buffer of trial 10. It raised the FF setup but moved the hold of
``drop_wb_ready`` by +16.9 ps in the models, and it was not kept.

3 The committed ECO
-------------------

The script moves ``lost_pulses[0]`` and ``lost_pulses[1]`` beside
``u_counters.pulses[11]`` and ``pulses[25]``, onto their free-running leaves
(arrivals 298.8 and 296.1 ps in the router's extraction, outside the port
guard), gives ``lost_pulses[1]``'s clear gate the clear net of its
neighbour, and stitches both ahead of their neighbours in the scan chains
(2,115 and 2,113 flip-flops). It turns cells off the port paths, resets
and clocks to another Vt where setup is under 40 ps, sizes the cells of the
parser and counter cones, buffers nets that release 1.1 changed and short
nets of those cones, and repairs hold to 15 ps at FF. After routing, every
net whose pins are release 1.0's takes release 1.0's wires back and every
other unchanged net release 1.1's, and the nets that cross them are routed
again, in four rounds. The following table gives the changes
(``timing_eco_changes.rpt``).

================================  ==========
Change                            Count
================================  ==========
Cells moved                       21
Cells with a new Vt               about 250
Cells resized                     22
Cells added (buffers)             about 125
Cells removed                     0
Nets routed again (pins changed)  about 320
Wires given back, first round     about 300
Given-back nets left as routed    about 37
================================  ==========

The worst slacks by class in the router's extraction, before and after, are
given in the following table (``timing_eco_slack_*.rpt``).

==============================  ===========  ===========  ===========
Class, setup at SS              Release 1.0  Release 1.1  Release 1.2
==============================  ===========  ===========  ===========
All endpoints                   +29.3 ps     +7.3 ps      +29.5 ps
Parser registers                +46.4 ps     +9.4 ps      +48.2 ps
Parser clock-gate enables       +41.7 ps     +7.3 ps      +40.7 ps
DISCARD_SECTIONS counters       +32.8 ps     +20.2 ps     +63.1 ps
All counters                    +32.4 ps     +20.2 ps     +35.3 ps
From ``rst_n``                  +38.2 ps     +13.0 ps     +38.4 ps
From ``ctl_rst_n``              +42.5 ps     +12.5 ps     +42.3 ps
Hold at FF, all endpoints       +15.0 ps     +13.5 ps     +15.0 ps
==============================  ===========  ===========  ===========

4 Checks of the committed ECO
-----------------------------

A ``--record`` run of the checks that give figures (bench, size, placement,
routing, power, slack, exceptions, constrained and frozen) on trial 10, at
commit eeeadf8, wrote the configuration's rows of ``runs/signoff.csv``. All
nine checks passed: bench 16 of 16, routing 6 of 6, slack 36 of 36 items,
constrained 19 of 19, and power 146.77 mW at TT, against 146.69 mW for
release 1.0 (run 014) and 146.73 mW for release 1.1 (run 017). Its slack check gave the
following worst slacks against the goals, which are release 1.0's figures.

=========================  ===========  ===========  ======
Figure                     Goal         Release 1.2  Met
=========================  ===========  ===========  ======
Setup, func, SS            +36.191 ps   +36.3 ps     yes
Setup, func, TT            +125.170 ps  +127.6 ps    yes
Setup, func, FF            +169.936 ps  +169.5 ps    no
Hold, func, SS             +35.067 ps   +35.2 ps     yes
Hold, func, TT             +22.888 ps   +22.9 ps     yes
Hold, func, FF             +14.668 ps   +14.7 ps     yes
Setup, shift, SS, TT, FF   release 1.0  +6,731.5,    yes
                                        +6,800.9,
                                        +6,838.5 ps
=========================  ===========  ===========  ======

The FF setup misses by about 0.4 ps. The worst path at TT and FF is the
input ``drop_wb_ready`` to the WB drop FIFO's output gate, the same path as
release 1.0's, and sign-off counts its input budget from a register near
the mean clock arrival, which moved 0.5 ps later than release 1.0's. The
same path met the goal in trial 4 and missed TT by 0.3 ps there. Trials 9
and 10 and the eleventh run aimed at it, and the path stays listed.

The frozen check passed (7 of 7, 21 moved cells and 2 clock leaves
excepted). ``make compare-models`` found 112 of 103,032 arcs beyond 2 ps
against release 1.0, in 14 pin arcs, each within the bound of its waiver
in ``signoff/model_waivers.txt`` with its cause. Against release 1.1,
reported only, 54 arcs differ by more than 2 ps. The port wire check found
the wires of all 2,983 port nets equal to release 1.0's. The own checks of the make target
were run on trial 10's layout one after another, outside a sign-off run,
and their results are given in the following table.

======================  ==========================================================
Check                   Result
======================  ==========================================================
Release DEFs            frozen, release 1.0 and release 1.1 DEFs ``OK`` against
                        ``runs/release-defs.sha256``
Clock tree, SS          clk: latest arrival 307.4 ps, mean 259.1 ps, skew
                        46.7 ps, port registers within 29.0 ps of the mean;
                        ctl_clk: 285.6 ps, skew 11.7 ps, within 6.8 ps; SRAM
                        lead 35.2 to 47.5 ps
Clock tree, FF          clk: latest 199.9 ps, skew 33.0 ps, port registers
                        within 21.6 ps; ctl_clk: latest 178.6 ps, skew 10.2 ps
Vt mix and implant      SLVT 2.3%, RVT 34.9% of cells
Floorplan and scan      33,568 scan flip-flops, all on the 16 chains, longest
                        2,114 (+0.8% against the ideal)
Equivalence             the ECO's database against release 1.1's patched RTL:
                        equivalent (222 s)
Scan shift              16 chains, 33,568 flip-flops, 2,578 shifts, PASS
Reset check             control outputs known in all 125 core cycles, on the
                        patched RTL and on the ECO's netlist
Views                   0 pin mismatches between the release 1.2 abstract and
                        the ECO's DEF, and 0 against the release 1.0 DEF
                        (2,985 pins); every sampled model arc within the
                        check's bound of flat timing
Port wires              2,983 port nets, wires equal to release 1.0's
Picture                 ``make picture-timing-eco``, committed as
                        ``doc/pearlite_layout_1_2.png``
======================  ==========================================================

A whole run of ``signoff run signoff/pearlite_timing_eco.toml`` was started
beside the ``--record`` run and the own checks, and the machine's 48 GB ran
out 20 minutes in, so it was stopped by the system and gave no verdict.

5 Not done
----------

No whole ``signoff run signoff/pearlite_timing_eco.toml`` ran to its end
and no release run from a clean checkout was made, so release 1.2 is not
signed off and not tagged. The faults of the configuration, among them
those of the port wire check and the model comparison, have only been
seen to fail outside sign-off (``port_wire_moved`` on release 1.1's DEF,
``model_arc_bad`` on a copy of the release 1.2 models). The FF setup goal and the model rule (T3) are not met. Leakage
at SS of the three releases from one timer was not measured, and the figures
of the other three configurations in ``runs/signoff.csv`` were not renewed
from their signed-off layouts.
