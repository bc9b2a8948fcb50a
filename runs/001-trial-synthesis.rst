001 Trial synthesis and first placement
=======================================

The first whole RTL (commit dbe98ba) was synthesized at the SS corner with
LVT cells, 741 ps on clk and 1482 ps on ctl_clk, to count the design and set
LANES.

========================  ============  ===============================
Figure                    Value         Source
========================  ============  ===============================
Cells                     120,850       ``build/flow/logs/synth.log``
Registers                 38,942        same
Cell area                 19,623 µm²    same
Macro area                18,258 µm²    same
Estimated miss at 741 ps  32 ps         synthesis's own layout estimate
========================  ============  ===============================

Synthesis reported::

    [FLOW-040] 120850 cells, 38942 of them registers, area 37881.0; the clock
    of 741 ps is missed by 32 ps, by an estimate of the layout

LANES stays at 12. The specification's throughput goal of 200 Gb/s needs
twelve lanes, because six carry 135 Gb/s and four 90 Gb/s at 8-bit mantissas,
so neither smaller size can pass the goal whatever its cell count. The count
is 51% above the 80,000-cell estimate and above the size that the sign-off
command is known to fit on this machine in one level (about 110,000), but
within the specification's ceiling of 160,000.

The registers dominate. Each direction carries 416-bit records through the
decompressor, the filter, the 8-record drop FIFO, the merge output and three
recompressor stages, and the first RTL also had an 8-beat parser input buffer
and an 8-beat egress FIFO. Those two were cut to the 4 beats that the
specification derives, and the counter read snapshot was dropped (record 002).

The first placement of this netlist (commit d79d302) used the planned
floorplan sized for 60% from the synthesized area: die 361.80 x 183.06 um,
core 357.48 x 178.74 um. With scan flops, clock gates, 5% OCV, the 25 ps
uncertainty and ideal clocks at SS it reached WNS +47.5 ps and TNS 0, with
utilization 66.5% as placed and SLVT at 4.1% of 133,758 cells
(``build/flow/logs/place.log``). The worst path was the parser's occupancy
update, about 20 levels from its read pointer. Hold, the FF corner and the
clock tree were not judged at this stage.
