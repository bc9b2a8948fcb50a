007 Power grid for the bump feed
================================

The whole sign-off run of record 005 measured a static drop of 9.9% on
VDD and 12.1% on VSS against the specification's 2% per rail, at
147 mW at the typical corner (0.7 V) on the 351.6 x 177.9 µm die. The
grid was redesigned and the bump points of the analysis were placed
again from the die outline. The SRAM clock chains were corrected in the
same rebuild.

Cause
-----

The old grid had one 1.6 µm M8 and M9 strap of each rail every 25 µm,
M7 straps every 25 µm and M5 and M6 straps every 10.8 µm. Sign-off
reads M8 and M9 at 0.4 ohm a square, so a 1.6 µm strap is 0.25 ohm
per µm. Each bump was given as one point on one M9 strap. The current
files of record 005 show the whole current of a bump running along that
strap to the nearest M8 crossing of its rail, for example at
(36.36, 16.5)::

    M9,36.3600,16.9510,M9,36.3600,17.7510,9.508e-03
    ...
    M9,36.3600,34.5510,M9,36.3600,35.3510,9.508e-03
    M9,36.3600,35.3510,M9,36.8730,35.6190,7.762e-03

That is 9.5 mA over 18.4 µm, about 44 mV of the worst 69.5 mV, before
the current spreads at all. The coarse mesh, the 25 µm M7 pitch and the
two cuts of each M5 to M6 via carried the rest, so even the pins next
to a bump were 27 mV down. The VSS list also had no bump column east of
x = 308 µm and no row south of y = 41.5 µm.

Fix
---

The grid now has the following straps for each rail, with the two
rails alternating at half the pitch on every layer.

=====  ==========  =========  ================================================
Layer  Width       Pitch      Role
=====  ==========  =========  ================================================
M9     2.0 µm      10.8 µm    Bump straps, the kit's maximum width
M8     2.0 µm      10.8 µm    Mesh, 306 cuts at each crossing with M9
M7     0.544 µm    10.8 µm    Over an M5 strap of the same rail
M6     0.288 µm    5.4 µm     Every second strap crosses M5 and M7 at one point
M5     0.12 µm     5.4 µm     Takes the current off the M1 and M2 rails
=====  ==========  =========  ================================================

The cut pitches stay at 0.078 µm for M6 to M7 and 0.114 µm for M8 to
M9. The offset of the lower straps keeps every M5 strap clear of the
SRAM edges, where a first trial left 109 crossings of M4 supply pins
without a via.

The power grid stage now writes the feed points. Each rail's bumps lie
on a 50 µm square pitch, and the two rails are offset by half a pitch
both ways. The array is centred on the die. Its columns keep whole pads
inside the east and west edges, and its outer rows lie 1.5 µm from the
north and south edges, where a pad still lands on every M9 strap. Each
bump feeds every strap of its rail under its 16 µm pad, at a point
every 4 µm. That gives 28 bumps and 153 points on VDD, 28 bumps and
170 points on VSS.

The SRAM clock chain rule changed length only when a chain was three
quarters of a 25 ps stage off its target. The WB tag chain was 18 ps
late, under that bar, and no other tap was closer, so it kept one buffer
too many. A chain now changes length when it is more than half a stage
off, unless that would undo its last change. A later rebuild also
showed that no clock buffer within 40 µm of one SRAM was early enough,
so the tap reach is now 60 µm.

Results
-------

The drop was judged with OpenROAD's own analysis on the final DEF, with
the kit's resistances, the cell power of the record 005 power run, the
specification's 2.0 and 1.0 mW on each SRAM and the new bump points
(147 mW in all). On the layout of record 005 with its old points this
analysis gives 9.93% (69.5 mV) on VDD, as sign-off did. The rebuild
(make flow at this state, all stages from the floorplan on) gave these
lines::

    pdn: VDD fed at 28 bumps, 153 points
    pdn: VSS fed at 28 bumps, 170 points
    Worstcase IR drop: 8.66e-03 V      Percentage drop  : 1.24 %    (VDD)
    Worstcase IR drop: 7.80e-03 V      Percentage drop  : 1.11 %    (VSS)
    PASS sram_lead: 14 SRAMs lead the clk flip-flops by 35.1 to 47.4 ps, limit 40 +- 10 ps

The figures before and after are given in the following table.

===========================  ===================  ===================  ===================
Figure                       Record 005           First trial          This rebuild
===========================  ===================  ===================  ===================
VDD worst drop               69.5 mV (9.93%)      11.5 mV at 115 mW    8.7 mV (1.24%)
VSS worst drop               84.4 mV (12.06%)     10.7 mV at 115 mW    7.8 mV (1.11%)
VDD / VSS average drop       51.5 / 58.7 mV       2.7 / 2.3 mV         2.9 / 2.3 mV
Router markers               0                    0                    0
Setup / hold, ECO stage      +24.1 / +15.1 ps     +42.8 / +13.3 ps     +29.2 / +15.1 ps
SRAM lead, SS / FF           23.3 to 44.3 /       not judged           35.1 to 47.4 /
                             18.2 to 30.9 ps                           20.9 to 35.0 ps
clk skew, SS / FF            36.8 / 32.5 ps       not judged           46.3 / 32.8 ps
Port registers, SS           21.2 ps              not judged           28.8 ps
===========================  ===================  ===================  ===================

The record 005 figures of drop and clocks are sign-off's and the
project's own check, and its ECO figures come from the separate build
with the 15 ps margin. The first trial had M5 at 10.8 µm and was
analysed without the SRAM adders and without the cells that the new
layout had renamed. Its worst pins lay beside the ends of the SRAM banks
and in the centre column, where the cells draw the most and a rail ran
up to 5.4 µm to an M5 strap of its rail, so the M5 pitch was halved.
The worst pins now are a clock leaf buffer in the EB pin channel
(85.9, 65.6) on VDD and a cell at (125.5, 101.0) on VSS.

Sign-off on the rebuild
-----------------------

Sign-off then judged the rebuilt layout with ``--only power,ir,slack,clocks``
(``-j 8``). Slack passed every item in both modes at SS, TT and FF, and the
two hold rows of the pending list were removed::

    FAIL  slack        36 of 38 items passed, 2192 s
        fail pending/hold/func/FF: nothing fails under the pending row
        pearlite:slack:hold/func/FF: remove the row

=================  ============  ============
Mode and corner    Setup         Hold
=================  ============  ============
func SS            +36.0 ps      +35.1 ps
func TT            +125.2 ps     +22.9 ps
func FF            +169.9 ps     +14.1 ps
shift FF           +6.84 ns      +14.1 ps
=================  ============  ============

Not checked
-----------

The same sign-off run went on to the drop. Its analysis of VDD finished
with the line below, but the run was stopped by its own time limit of
50 minutes before it analysed VSS and gave a verdict, so the IR rows stay
in the pending list::

    Worstcase IR drop: 8.73e-03 V
    Percentage drop  : 1.25 %

DRC was not run on the new grid. It has about seven times the V7
and V8 cuts of the old one, and the V7.M8.AUX.2 class that stock blocks
show will grow with them. The clock tree moved with the new placement.
Skew and the farthest port register (28.8 ps of 30) kept within their
limits but have less margin than in record 005. The SRAM figures rest
on the typical-only model and are estimates.
