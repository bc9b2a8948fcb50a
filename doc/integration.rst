==================================
Pearlite-ADM Integration Notes
==================================

These notes are for the chip that places the ``pearlite`` block. The ports,
registers and behaviour are given in the interface description, and the
clocks, budgets and floorplan in sections 12 to 16 of the specification.

-------------
1 Views
-------------

``make handoff`` writes the views of release 1.2 to ``build/handoff-1.2``.
Release 1.2 is a timing ECO on a copy of the release 1.1 database, release
1.1 the parser counting ECO on a copy of the release 1.0 database, and
release 1.0 the frozen routed database with the leakage-recovery swaps.
Release 1.1 is the released design until release 1.2 is signed off (section
1.6). ``make handoff HANDOFF_RELEASE=1.1`` writes the views of release 1.1
to ``build/handoff-1.1``, and ``HANDOFF_RELEASE=1.0`` those of release 1.0
to ``build/handoff``. The views are given in the
following table.

=========================  =====================================================
File                       Contents
=========================  =====================================================
``pearlite.gds``           Layout with the kit's cells merged, as sign-off reads
                           it
``pearlite.lef``           Abstract: outline, signal pins, supply pins and an
                           obstruction over the whole die on every layer
``pearlite.v``             Netlist without the physical-only cells (taps,
                           fillers and decaps), for timing and simulation
``pearlite_pg.v``          Netlist of every cell with its supply connections,
                           for LVS
``pearlite.spef``          Parasitics of every net, for all corners
``pearlite_func.sdc``      Constraints of the ``func`` mode, written flat
``pearlite_shift.sdc``     Constraints of the ``shift`` mode, written flat
``pearlite_func_ss.lib``   Liberty model of the block in the ``func`` mode at
                           SS; the six models, one for each mode (``func``,
                           ``shift``) and corner (``ss``, ``tt``, ``ff``), are
                           named ``pearlite_MODE_CORNER.lib``
=========================  =====================================================

Each part is written in a layout session of its own by ``flow/handoff.tcl``,
and a part is written again only when its inputs change. None of these files
is committed.

1.1 Liberty models
~~~~~~~~~~~~~~~~~~

Each model is written in a session that has only its own corner's libraries
loaded. With several corners loaded, a model can take the slow corner's
clock-to-output delays into the fast view, which hides hold misses at the
top.

The models are written without the ports' driver cells. The block's own
constraints put a ``BUFx4`` driver on every input, and a model written with it
would count that driver into every arc from an input, on the clock ports too.
The top times its own drivers.

The arcs count from the clock ports, so they carry the block's clock insertion
delay. For example, the clock-to-output delay of ``ring_w_tx_tvalid`` into
the smallest load, with a clock transition of 20 ps, is 485 ps at SS, 355 ps
at TT and 281 ps at FF (models of the leakage ECO's layout, release 1.0 at
commit f1ef1e6, run 014). The release 1.1 models give the same arcs of that
port within 0.02 ps (run 017).

The SRAMs have a typical-only timing view, which the block's constraints
derate by 10% at every corner. Every arc that passes through an SRAM is
therefore an estimate.

1.2 Parasitics
~~~~~~~~~~~~~~

The kit gives one set of extraction rules, so one SPEF serves all three
corners. Sign-off extracts the layout again with its own rules.

1.3 Constraints
~~~~~~~~~~~~~~~

The written constraints are the block's own context: clocks on the ports,
port delays, driver cells, loads, uncertainty and derates. The port delays
count from the mean clock arrival at the port registers (specification
section 13), so they name a register's clock pin as the reference pin. They
serve to time the block alone, not the top.

1.4 Checks of the views
~~~~~~~~~~~~~~~~~~~~~~~

``make check-views`` compares the views of a release with its final DEF
and with flat timing of the hand-off netlist and SPEF. It rebuilds
nothing, and ``HANDOFF_DIR``, ``LAYOUT_DEF`` and ``LAYOUT_SPEF`` can name
other files. The abstract must have the die size of the DEF and exactly the
DEF's pins, each with the same direction, use, layer, shapes and die edge.

For each model, sampled ports of every group are timed flat at the same
mode and corner, with the corner's libraries and the block's derates, and
with the driver cells and port delays removed as for the model. Both sides
are taken at 20 ps on every input, clocks included, and 2.88 fF on every
output. The following figures must lie within 2 ps or 2%, whichever is
larger:

- setup and hold of inputs, counted from the port to the register's clock
  pin as the model counts them, without uncertainty;
- the latest and earliest clock-to-output delay of outputs;
- the latest and earliest insertion delay of ``clk`` and ``ctl_clk``.

The ``shift`` mode is checked at SS and FF only, because each mode and
corner takes about two minutes, and its samples add the scan ports
``scan_in[0]``, ``scan_out[0]`` (``clk``), ``scan_in[15]`` and
``scan_out[15]`` (``ctl_clk``). The largest differences found are given in
the following table, as the model's figure less the flat one, over the arcs
that both sides have.

=======  ======  ========  ========  ========  ========  ====================
Mode     Corner  Ring      Local     Control   Clocks    Result
=======  ======  ========  ========  ========  ========  ====================
func     SS      -0.89 ps  -0.94 ps  -1.33 ps  -0.68 ps  pass
func     TT      +0.53 ps  -0.66 ps  -0.79 ps  -0.62 ps  pass
func     FF      -0.42 ps  -0.45 ps  -0.52 ps  -0.04 ps  pass
shift    SS      -0.89 ps  -0.94 ps  -1.33 ps  -2.21 ps  pass
shift    FF      -0.42 ps  -0.45 ps  -0.52 ps  -1.27 ps  pass
=======  ======  ========  ========  ========  ========  ====================

These are the figures of run 017 (release 1.1, commit 934d92b), on the
views of the parser counting ECO's layout. Run 014 gave the same figures
within 0.01 ps on the views of release 1.0, at commit f1ef1e6.

In the ``shift`` mode the check holds scan enable at the scan flip-flops'
``SE`` pins alone and not at the port. The open timer drops the rising
clock edge through an integrated clock gate whose enable input is held
constant (``u_eb.u_ring_rx.beat_gate.u_icg/GCLK`` then has only the falling
arrival), although the gate then passes the clock, and the registers behind
the 132 gates would be left unclocked. Timed so, the ``shift`` figures at SS
agree with the models within 2.2 ps (``scan_out[0]``), the same as the
``func`` ones. The ``shift`` models equal the ``func`` models within 0.01 ps
apart from the minimum period, because the arcs from the ports to their
first registers and from the last registers to the ports are the same in
both modes.

Note that the models' setup and hold constraints carry the block's derates,
and their delays do not. The flat delays agree with the models only with the
derates removed. A top must therefore apply its own derate to the model's
delays, and must not derate its checks.

1.5 Release 1.1 against release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 changes the parser's input-overflow rule and the section
counters (specification, section 3, and interface, section 5.4). A packet
whose first beat a parser loses now counts once in ``DISCARD_SECTIONS``, and
a beat that meets a waiting end entry is written if a second entry is free.
Software that reads the counters sees the new counts only above 5 beats in
8 or in runs of short packets.

No port, pin or register changes. The view check of the release 1.1 abstract
against the release 1.0 DEF found every pin with the same name, direction,
use, layer, shapes and edge (2,985 pins, 0 mismatches, run 017), so the
chip's floorplan does not
change. The outline, the clock ports and the supply pins are those of
release 1.0.

The ECO rebuilt about 490 cells in the parsers and the counters, so some
arcs of the models change. ``make compare-models`` read every arc of both
releases' models at 20 ps on inputs and 2.88 fF on outputs, and the largest
changes are given in the following table.

=======================  ==============  =====================================
Model                    Largest change  Arc
=======================  ==============  =====================================
``func`` and ``shift``   +39.1 ps        setup of ``ctl_rst_n`` to ``clk``
at SS
``func`` and ``shift``   +28.0 ps        setup of ``ctl_rst_n`` to ``clk``
at TT
``func`` and ``shift``   +16.6 ps        setup of ``ctl_rst_n`` to ``clk``
at FF
=======================  ==============  =====================================

About 7,100 to 8,000 of each model's 17,172 arcs changed, and 65 at SS, 32
at TT and 29 at FF by more than 2 ps. The largest change is the setup of
``ctl_rst_n``, and the next that of ``rst_n`` (+25.1 ps at SS). Both resets
drive the counters' clear, and release 1.1 added the flip-flop
``lost_pulses[1]`` on that clear, placed by the WB parser far from the
counters' clear net, on a clock leaf about 21 ps later than the counters',
so its reset path became the worst.
A top must deliver the resets that much earlier than release 1.0 needed.
Release 1.2 gives this back (section 1.6). The block's own input budget for them still holds
(sign-off, run 017). The largest change of an output's delay is +7.0 ps at
SS (``drop_wb_data[38]``), and of another input's setup -11.2 ps
(``ins_eb_data[376]``), through rerouted neighbours.

1.6 Release 1.2 against releases 1.0 and 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 is a timing ECO on release 1.1 and changes no function, port,
pin or register. The two flip-flops that release 1.1 added move beside the
counters onto their clock leaf, cells of the parser and counter cones are
sized, and every net that the ECO did not change keeps release 1.0's or
release 1.1's wires. Release 1.2 is not signed off (README, Status), so
these views are for early integration only.

``make compare-models`` reads every point of every table of the models at
every corner. A delay must stay within 2 ps of release 1.0's either way, and
a setup or hold constraint at most 2 ps above it. The following table gives
the arcs beyond that rule.

==============================  ==========  ==========  ======================
Comparison                      Arcs        Pin arcs    Largest change
==============================  ==========  ==========  ======================
Release 1.1 against 1.0         190         20          +39.9 ps, setup of
                                                        ``ctl_rst_n`` at SS
Release 1.2 against 1.0         112         14          +8.1 ps, hold of
                                                        ``ring_e_rx_tdata[184]``
                                                        at SS
Release 1.2 against 1.1         54          n/a         reported only
==============================  ==========  ==========  ======================

The reset arcs of release 1.1 come back: the setup of ``rst_n`` is within
2 ps of release 1.0's at every corner, and that of ``ctl_rst_n`` within
2 ps at SS and TT and 4.8 ps above it at FF. The 14 pin arcs that stay
beyond the rule, each with its bound and cause, are listed in
``signoff/model_waivers.txt``. Most follow nets that release 1.1 removed or
reconnected beside long port-path nets. For example the hold constraint of
``ring_e_rx_tdata[184]`` is 8.1 ps above release 1.0's and that of
``ring_w_rx_tvalid`` 7.9 ps, and the delays of ``ring_e_tx_tdata[4]`` and
``[72]`` are about 3 ps shorter.

A top that closed against release 1.0 must keep 2 ps of margin against
release 1.0's models on every arc, and more on the waived arcs, up to their
bounds. The abstract's pins are those of release 1.0.

---------------
2 Physical
---------------

2.1 Outline and pins
~~~~~~~~~~~~~~~~~~~~

The die is 351.594 x 177.930 µm (62,559 µm²), with the core 2.16 µm inside
it on every side. The origin is the lower-left corner. The block's 2,983
signal pins are on M4 on the west and east edges and on M5 on the north and
south edges, as section 14.3 of the specification gives.

2.2 Layers
~~~~~~~~~~

Signals route on M2 to M7 and the power mesh takes M8 and M9, so the abstract
blocks every layer over the whole die, and the top routes nothing over the
block. Wires reach the pins from outside the outline.

2.3 Supplies
~~~~~~~~~~~~

The supply pins ``VDD`` and ``VSS`` are the block's M9 straps, 2.0 µm wide,
each rail every 10.8 µm and the two rails alternating at half that pitch.
The static IR drop figures of the README assume that each rail is fed at bump
points on M9 on a 50 µm square grid, the two rails offset by half a pitch,
each bump with a 16 µm pad (specification section 15). A top that feeds the
straps more sparsely adds drop of its own.

-------------------
3 Clocks and resets
-------------------

``clk`` (741 ps) and ``ctl_clk`` (1482 ps) come from one divider at the
chip's clock controller, with their rising edges aligned. Every path between
them is timed as a synchronous path, so the top must keep them aligned at the
block's ports. Both run at 10 ns in the ``shift`` mode.

The block's clock trees have the insertion delays that the following table
gives: the latest arrival at a flip-flop (late, derated) and the mean, from
the clock tree check on the leakage ECO's layout of release 1.0, commit
f1ef1e6 (run 014).
The frozen layout gives the same figures, because the ECO swaps no cell on a
clock net. The
neighbours' trees are expected to have the same capped insertion delay, so
that the port budgets hold.

===========  ======  ==================  ==================
Clock        Cap     SS, latest (mean)   FF, latest (mean)
===========  ======  ==================  ==================
``clk``      380 ps  306.9 ps (259.0)    199.6 ps (166.1)
``ctl_clk``  450 ps  285.6 ps (259.0)    178.6 ps (161.6)
===========  ======  ==================  ==================

The SRAMs' clock pins lead the mean of the ``clk`` flip-flops by 35.1 to
47.4 ps at SS and 20.9 to 35.0 ps at FF, on purpose (specification
section 12).

Both resets, ``rst_n`` and ``ctl_rst_n``, are synchronous and active low, and
each must come from a register of the chip's reset controller in its own clock
domain. The block has no synchronizer.

--------
4 Test
--------

The block has 16 scan chains on the ports ``scan_in[15:0]`` and
``scan_out[15:0]`` with ``scan_en``, all on the south edge. Chain 15 holds
the ``ctl_clk`` flip-flops and the other 15 chains the ``clk`` flip-flops,
so no chain crosses between the two trees. Shift runs at 100 MHz on both
clocks with ``scan_en`` high, and ``scan_en`` is held low in functional
operation. The chains and their lengths are listed by the scan check in
``build/checks/scan_chains.txt``.

-----------------------
5 What was not checked
-----------------------

Sign-off judges the layout, not the views. The following was not run:

- No top-level design has read the Liberty models or the abstract. The
  models are compared with flat timing of the block on sampled ports only,
  and the ``shift`` mode at SS and FF only.
- The abstract has not been checked against the GDS.
- The netlist with supplies has not been run through LVS against the GDS
  outside sign-off, which runs its own LVS on the layout.
