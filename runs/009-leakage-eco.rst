009 Leakage ECO
===============

After closure the layout was 97.9% LVT and 2.1% SLVT, and the
specification asks for at least 30% RVT once the leakage ECO has run.
The ECO is now the ``leakage`` stage of the flow, between the ``eco``
stage and the GDS, on the routed database of commit 087ab08.

Method
------

The stage extracts the routed design once and times it at SS and FF.
A logic cell is a candidate if it is LVT, has an RVT twin of the same
width, sits on no clock net and has at least 40 ps more setup slack at
SS than the 10 ps floor. So the tree buffers, clock gates, flip-flops
and SRAM lead buffers keep their flavour. Candidates are swapped in
batches of 4% of the logic cells, largest slack first. After each batch
a cell whose own paths or the paths of its input drivers fall under
10 ps of setup at SS or 15 ps of hold at FF is swapped back, and a batch
that still misses after three rounds goes back whole. The flavours share
footprint and pins, so no wire moves. The fillers are placed again with
RVT fillers available, because a one-site LVT filler left between RVT
cells is an LVT strip 54 nm wide, under the implant width of 108 nm in
the kit's design rules. The sign-off deck has no width rule on the Vt
layers, so it cannot catch such a strip. The first trial left 1,767 of
them, and the refill left none.

Results
-------

The stage log of the nine batches was::

    batch  swapped reverted least slack      RVT      setup       hold
        1     5441        0       641.5     4.0%       29.2       15.1
        5     5441        0       276.8    20.0%       29.2       15.0
        9     4091        0        98.4    35.0%       29.3       15.0

The figures before and after, from the stage's reports at SS unless
stated, are given in the following table.

==================================  ===============  ===============
Figure                              Before           After
==================================  ===============  ===============
RVT / LVT / SLVT cells              0 / 133,186 /    47,618 / 85,568 /
                                    2,863            2,863
RVT share                           0%               35.0%
Setup worst slack, SS               +29.2 ps         +29.3 ps
Setup TNS                           0                0
Hold worst slack, FF                +15.1 ps         +15.0 ps
clk insertion, latest               307.0 ps         307.0 ps
ctl_clk insertion, latest           288.1 ps         288.1 ps
Combinational leakage, SS           0.777 mW         0.518 mW
Cell leakage, SS (no macros)        2.399 mW         2.140 mW
Slew, capacitance, fanout misses    0 / 0 / 0        0 / 0 / 0
==================================  ===============  ===============

The flip-flops hold about a third of the cell leakage and stay LVT, so
the cell leakage falls by 10.8% at SS although 35% of the cells are now
RVT. The stage takes about a minute at eight threads. The Vt mix check
now holds the final layout to 30% RVT and fails on the placed DEF
(0%).

The sign-off figures of this layout are in record 010.
