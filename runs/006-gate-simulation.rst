006 Gate simulation from random starts
======================================

The whole sign-off run of record 005 failed all 24 gate simulation items,
on the synthesized and on the routed netlist, from every start, with the
same first message::

    MISMATCH cycle 0 (0): port east tx: tkeep 0x36df0854 is not contiguous
    from byte 0

A netlist starts from random state, and the bench's tx monitor judged the
port at cycle 0, before the core reset had acted. The RTL runs had passed
because the RTL's registers start at zero in Verilator.

Every monitor now starts at the first clock edge that samples its domain's
reset asserted, plus one cycle for the output register that the reset
clears at that edge. The fixed start at the eighth falling edge that it
replaces was later, so the checks of tvalid, drop valid and insert ready
during reset now judge more cycles than before.

The gate simulation alone was then run again
(``signoff run ... --only gatesim -j 4``, 783 s).

==========================  ==================  ==================
Netlist                     Before              After
==========================  ==================  ==================
Synthesized, 12 runs        0 of 12, all starts 12 of 12, all starts
Routed, 12 runs             0 of 12, all starts 12 of 12, all starts
==========================  ==================  ==================

Each item covers three random starts and all ones. No design fault showed
at gate level. The 12 RTL runs still pass in Verilator (7.0 s) and in the
four-state simulator.
