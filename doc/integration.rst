==================================
Pearlite-ADM Integration Notes
==================================

These notes are for the chip that places the ``pearlite`` block. The ports,
registers and behaviour are given in the interface description, and the
clocks, budgets and floorplan in sections 12 to 16 of the specification.

-------------
1 Views
-------------

``make handoff`` writes the views of release 1.3 to ``build/handoff``.
Release 1.3 is laid out in one run from the frozen RTL with the patches of
``eco/``, and ends with the leakage-recovery swaps on a copy of the routed
database. Its ports, outline and pins are those of release 1.1 and its
models are new (section 1.5). The views are given in the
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
the smallest load, with a clock transition of 20 ps, is 489 ps at SS, 369 ps
at TT and 301 ps at FF (run 019).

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
func     SS      -0.94 ps  -7.09 ps  -1.22 ps  +0.05 ps  open on
                                                         ``drop_eb_ready``
func     TT      -0.60 ps  -2.08 ps  -0.86 ps  +0.10 ps  open on
                                                         ``drop_eb_ready``
func     FF      -0.45 ps  +0.49 ps  -0.65 ps  -0.70 ps  pass
shift    SS      -0.94 ps  -7.09 ps  -1.22 ps  -2.56 ps  open on
                                                         ``drop_eb_ready``
shift    FF      -0.45 ps  +0.49 ps  -0.65 ps  -1.44 ps  pass
=======  ======  ========  ========  ========  ========  ====================

These are the figures of run 019 on the views of release 1.3. Every other
sampled port lies within 1.22 ps, and the scan and clock ports within
2.56 ps. The setup constraint of ``drop_eb_ready`` for a falling input is
51.14 ps in the SS models against 58.23 ps in flat timing, and 13.50 ps
against 15.58 ps at TT. Its worst path runs through the ``CON`` output of a
full adder (``FAx1``) into its ``SN`` output, an arc from one output of the
cell to the other, and on into the EB drop FIFO's free count. The model
writer leaves that arc out and gives the next path, 51.11 ps in flat
timing. A top must time ``drop_eb_ready`` with 7.1 ps more setup than the
SS model gives, and 2.1 ps more at TT. The three misses stand in
``signoff/pending``.

``make check-views-all`` makes the same comparison over every port but
``scan_en``, in eight sessions for each mode and corner above. A port with
no arc in the model and none in flat timing passes there (122 ports at
each mode and corner, such as the ignored insert tag bits and the constant
drop tag bits). On the views of release 1.3 it passed 14,901 of 14,910
items (run 020). Apart from ``drop_eb_ready``, only the two resets miss,
and their models are the more pessimistic, as the following table gives.

===============  ======  ======  ===========  ===========  ==========
Port             Mode    Corner  Check        Model        Flat
===============  ======  ======  ===========  ===========  ==========
``ctl_rst_n``    both    SS      hold rise    143.96 ps    129.12 ps
``ctl_rst_n``    func    TT      hold rise    116.14 ps    108.63 ps
``ctl_rst_n``    both    FF      hold fall    106.91 ps    102.29 ps
``rst_n``        func    TT      setup rise   72.05 ps     69.17 ps
===============  ======  ======  ===========  ===========  ==========

``ctl_rst_n`` reaches 1,806 ``ctl_clk`` flip-flops. At SS the model's hold
lies between the worst of those endpoints (129.12 ps) and the latest
capture latency less the earliest arrival over all of them (148.97 ps), so
the model writer appears to take the two from different endpoints. A top
that times the resets with the models therefore holds them longer than
the block needs, and no real miss is hidden. The six rows stand in
``signoff/pending``, and only the sweep meets them.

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

1.5 Release 1.3 against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 mends three rules (specification, sections 3, 4.4 and 9.2). A
parser frees a stored tlast in any of its four entries at the last PRB
record, each egress keeps its 5-in-8 window through a core reset, and a
short packet counts in ``SHORT_SECTIONS`` also when its dropped section
meets a full drop FIFO. Software sees the new counts only in runs of short
packets at 5 beats in 8 and at a full drop FIFO, and after a core reset of
fewer than six cycles the closing beat can wait for the window.

No port, pin or register changes. The view check of the release 1.3
abstract against the release 1.1 DEF found every pin with the same name,
direction, use, layer, shapes and edge (2,985 pins, 0 mismatches, run 019),
so the chip's floorplan does not change.

The block was laid out again, so every model is new. Port buffers are sized
afresh (``ring_e_tx_tdata[150]`` is driven by a ``BUFx2`` in place of a
``BUFx6f``, for example), and over every table point of every corner
63,455 of the 103,032 arcs differ from release 1.1's by more than 2 ps
(``scripts/compare_models.py``, run 019). A top must close against release
1.3's models.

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
the clock tree check on the final layout of release 1.3 (run 019). The
neighbours' trees are expected to have the same capped insertion delay, so
that the port budgets hold.

===========  ======  ==================  ==================
Clock        Cap     SS, latest (mean)   FF, latest (mean)
===========  ======  ==================  ==================
``clk``      380 ps  313.0 ps (268.9)    206.3 ps (173.3)
``ctl_clk``  450 ps  292.9 ps (267.5)    182.7 ps (166.2)
===========  ======  ==================  ==================

The SRAMs' clock pins lead the mean of the ``clk`` flip-flops by 34.3 to
39.8 ps at SS and 17.0 to 24.8 ps at FF, on purpose (specification
section 12).

Both resets, ``rst_n`` and ``ctl_rst_n``, are synchronous and active low, and
each must come from a register of the chip's reset controller in its own clock
domain. The block has no synchronizer. The interface description, section 7,
gives the shortest ``rst_n`` pulse after power-on.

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
  models are compared with flat timing of the block on every port only by
  the sweep outside sign-off and CI, and the ``shift`` mode at SS and FF
  only.
- The abstract has not been checked against the GDS.
- The netlist with supplies has not been run through LVS against the GDS
  outside sign-off, which runs its own LVS on the layout.
