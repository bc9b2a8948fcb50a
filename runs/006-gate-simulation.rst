006 Gate simulation from random starts
==========================  ====================  ====================
Netlist                     Before                After
==========================  ====================  ====================
Synthesized, 12 runs        0 of 12, all starts   12 of 12, all starts
Routed, 12 runs             0 of 12, all starts   12 of 12, all starts
==========================  ====================  ====================

Each item covers three random starts and all ones. No design fault showed
at gate level. The 12 RTL runs still pass in Verilator (7.0 s) and in the
four-state simulator.
