005 First sign-off of the routed block
======================================

The constraints were first held to the locked limits by an early run on
the placed DEF of the earlier netlist, and then the whole sign-off ran
on the layout of make 4 (records 003 and 004). A whole run before it
was stopped when its equivalence check failed on the scan chain tail
fault that record 003 describes.

Early run
---------

The first early run failed the sdc check, because no port entry gave
the reset and scan port budgets, the shift mode's budgets, or the
drivers and loads of the constraints::

    fail input_delay/func: ctl_rst_n, rst_n: no [[timing.port]] gives input_ns
    fail driver/func: axil_araddr[10], ... : driven by BUFx4_ASAP7_75t_L, and no [[timing.port]] gives its driver

The configuration now gives them, and the early run passed every item
it judges (SIGNOFF PARTIAL, 21 of 21 sdc items, 20.5 minutes).

Whole run
---------

The run used four jobs and about 25 GB at its peak. After 75 minutes
it had judged all but the DRC windows (66 of 130 done), the routing
check and the constraint audits, which this record does not cover.
The structure check first failed on 46 constant outputs and 76 unread
inputs. These are the drop tag bits that are 0 at the port, the insert
tag bits that the port ignores, the two low AXI4-Lite address bits, the
protection inputs and six write data bits with no register field, and
the configuration now lists them. The failing items were these:

======================  =============================================
Item                    Figure
======================  =============================================
slack hold/func/FF      -5.5 ps, 6 endpoints, -17.2 ps in all
slack hold/shift/FF     -5.5 ps on the same endpoints
ir drop/VDD             9.93% (69.5 mV), limit 2%
ir drop/VSS             12.06% (84.4 mV), limit 2%
gatesim, 24 items       every run, at cycle 0, on both netlists
======================  =============================================

The gate simulations fail on the synthesized netlist as on the final
one, at cycle 0, where the bench judges a tx tkeep that reset has not
yet set. That is for the bench, not the layout. Every other check that
finished passed, among them equiv, rtl, lvs, structure, crossings,
electrical, corners, power, grid and macros.

Hold at FF misses by 5.5 ps on six ring input registers::

    Startpoint: ring_e_rx_tdata[225] (input port clocked by clk)
    Endpoint: u_wb.u_ring_rx.rx_data[225]$_DFF_P_
      0.1569 v input external delay
      0.1916 v input12609/Y (HB2xp67_ASAP7_75t_L)
     -0.0055   slack (VIOLATED)

The router read +5.3 ps on the same layout. Sign-off extracts afresh
and takes as reference for the port delays the register nearest the
mean at every corner, which here sits on a branch 40 ps earlier than
the capturing register behind its clock gate. The ECO stage now pads
hold to 15 ps instead of 5.

Static IR drop is 9.9% on VDD and 12.1% on VSS against 2%, at 147 mW
(2.4 W/mm2) fed at the bump points alone. Even the best cell pin is
27 mV below the supply, so most of the drop lies in the via stacks and
straps between M9 and the rails rather than along the mesh. The power
grid needs more cuts and wider straps below M8.

The ECO stage with the 15 ps margin was built in a separate folder
from the same sources. It padded 1,082 endpoints with 4,437 hold cells,
routed 8,885 nets again with no marker, and the router then read
+24.1 ps setup and +15.1 ps hold. A sign-off run of the slack check
alone on that layout gave +40.4 ps setup and +15.5 ps hold at SS and
+10.3 ps hold at TT. Its FF corner, where the miss lay, had not
finished when this record was written, so the rows in the pending list
stay until a whole run confirms it.

Results
-------

The main figures of the routed block are given in the following table.

====================================  ==========================
Figure                                Run 003 (layout of make 4)
====================================  ==========================
Setup slack, func, SS / TT / FF       +40.7 / +126.3 / +168.4 ps
Hold slack, func, SS / TT / FF        +0.1 / +0.6 / -5.5 ps
clk insertion, SS late / FF late      302.0 / 200.4 ps
clk skew over flip-flops, SS / FF     36.8 / 32.5 ps
Port registers from the mean, SS      21.2 ps
SRAM lead, SS / FF                    23.3 to 44.3 / 18.2 to 30.9 ps
Router markers                        0
Logic cells, SLVT share               131,516, 3.4%
IR drop VDD / VSS                     9.9% / 12.1%
====================================  ==========================

The clock figures come from the project's own check on the final DEF,
extracted in OpenROAD at each corner alone.

Not checked
-----------

The DRC verdict was not reached. In the 66 windows that had finished,
the deck marked mostly via enclosures and cell spacing, as the
following table shows. Whether these classes lie beyond a stock
block's is the check's own judgement.

==============  =======
Rule            Markers
==============  =======
V5.M6.AUX.2     12,456
LIG.S.4-5       6,504
V4.M5.AUX.2     5,596
V7.M8.AUX.2     4,578
M4.S.5          3,318
V2.M3.AUX.2     2,798
V6.M7.AUX.2     1,732
==============  =======

The Vt mix after the leakage ECO (RVT at least 30%) is not reached,
since no leakage ECO has run. The SRAM figures rest on the typical-only
model and are estimates.
