003 Clock trees, SRAM taps and hold repair
==========================================

The first clock tree stage was built in five trials (A to E) on one
placed database, and then run four times through make after the RTL
changed. The
trials used the netlist with 36,678 flip-flops on ``clk``; the make runs
used the current one with 31,684. Figures come from the stage's log and
``build/flow/reports/cts_clocks.rpt`` of each run.

Cause and fix
-------------

Trial A stopped in hold repair with a hold slack of -2050 ps on the
scan enable pins of ``ctl_clk`` flip-flops::

    0 | ... | -2049.997 | -4600752.177 | u_regs.g_rule\[31\].beam\[11\]$_SDFFE_PP0P_/SE

The flow's multicycle on ``scan_en`` counted hold in launch cycles of
``clk``, which put the hold edge at a ``ctl_clk`` flip-flop 2.2 ns after
the launch. Both counts are now given in capture cycles (``-end``).

The ``ctl_clk`` tree came out at 139 to 153 ps against 259 to 300 ps on
``clk``, so every control-to-core path would have needed about 140 ps of
hold padding. Buffers between the ``ctl_clk`` port and its tree root now
bring its mean arrival to that of ``clk`` (eight or nine buffers of
16 ps).

Trial B inserted 28,304 hold buffers for 16,115 endpoints, nearly all on
scan inputs. The chains had been stitched before the tree, so most links
joined flip-flops on different leaf buffers. Each chain is now walked
again leaf by leaf after the tree, keeping its flip-flops, and the
repair buffers that served only the old links are removed. Trial C then
needed 13,088 for 3,585 endpoints, most of them on input port registers,
whose minimum delay of 0 counts from the mean arrival with no common
path credit, and on SRAM inputs. Trial E freed the kit's delay cells
(HB) for hold repair alone, which gave 5,314.

The SRAM clock taps first hung each macro pin on a tree buffer up to
60 um away (trial B). The new wire loaded that tap, and the leads spread
from 10 to 44 ps. Chains of the macro's own buffers were then tried
beside the pin (trial C, -33 to +2 ps) and with the first buffer beside
the tap (trial D, 6 to 92 ps). Each macro now gets a chain beside its
pin, fed from a tap within 40 um, and up to eight rounds set the chain's
length, or the tap when the error is under a stage, from the measured
arrival (make 2 on).

Make 3's layout failed the equivalence check against the RTL, which
the placed database had passed::

    equiv: differs        ring_w_tx_tdata[25] after 24 frames
    diagnosis: suspect: u_axil.aw_held$_SDFF_PP0_ (SDFHx1_ASAP7_75t_L) net _033145_

The sign-off equivalence check agreed (65 of 33,564 registers differ).
Where a chain's last flip-flop reached its scan_out buffer through a
buffer that also drove logic, the relinking had moved that shared
buffer to the new last flip-flop. The tail is now cut at the first pin
from which every cell leads to the port alone. The clock tree database
of make 4 was then proved equal to the RTL (41 s).

Results
-------

The runs compare as follows. Leads and skews are at SS on estimated
wires; hold buffers count both repair calls.

==========  ============  ===============  =============  ============  ===========
Run         clk skew      ctl_clk arrival  Hold buffers   SRAM lead     SRAM input
                          against clk                                   buffers
==========  ============  ===============  =============  ============  ===========
Trial A     41 ps         -134 ps          not reached    not reached   not reached
Trial B     43 ps         -4 ps            28,519         10 to 44 ps   196
Trial C     41 ps         +4 ps            13,502         -33 to +2 ps  1,207
Trial D     not kept      +5 ps            9,177          6 to 92 ps    175
Trial E     38 ps         +5 ps            5,481          23 to 54 ps   572
make 1      35 ps         -2 ps            4,430          18 to 63 ps   560
make 2      36 ps         -2 ps            4,523          31 to 61 ps   621
make 3      33 ps         -1 ps            4,390          22 to 45 ps   647
make 4      34 ps         -1 ps            4,374          22 to 45 ps   651
==========  ============  ===============  =============  ============  ===========

In make 4 the ``clk`` flip-flops lie between 276.5 and 310.1 ps at SS
(mean 289.7 ps) and between 150.0 and 177.1 ps at FF, and the
``ctl_clk`` ones between 283.4 and 294.6 ps at SS. Setup slack after
repair is +1.6 ps on estimated wires and hold slack +6.7 ps.

Open points
-----------

The WB tag macro's lead of 22 ps is the one outside 40 +- 10 ps. A
chain that is 18 ps late stays below the threshold for another stage,
which is three quarters of a stage; half a stage would take it. At FF
the leads shrink to 12 to 24 ps, so 647 hold buffers remain on the
1,804 SRAM inputs, against the 3,400 or so that the specification
estimates without the lead. The hold buffers on input port registers follow
from the constraints and were not reduced.
