002 Latency and the thirteen-stage pipeline
===========================================

The bench's latency run printed ``FIGURE latency_cycles 20`` against the
19-cycle goal, on RTL commit dbe98ba. A trace of the worst beat (west rx
packet 66, W = 16, beat 3 of 7) showed no bubble: it spent exactly one
cycle in each of the 14 stages after waiting 6 cycles for the ingress beat
that completed the PRB whose exponent byte it carries.

===============================  =====
Event                            Cycle
===============================  =====
Ingress beat 3 on the rx pins    1029
Ingress beat 5 completes PRB 2   1035
Egress beat 3 on the tx pins     1049
===============================  =====

Two changes followed. The egress decision now loads the ring output register
directly, so egress and output register are one stage and the pipeline has
13 stages (commit 55782a7). The bench's driver also let its own 5-in-8 limit
push a beat after a packet's tlast and then still added the pattern's 3 idle
cycles, so beats inside a packet arrived later than the periodic pattern
allows. That delay is the upstream hop's pacing, which the budget leaves out,
and the latency run was changed to drive the strict periodic pattern across
packet boundaries (commit ccef9f0). It then printed ``FIGURE latency_cycles
18``, with the worst beat at W = 16 and 17 at W = 8.

The same commit cut the parser input buffer and the egress beat FIFO from 8
to 4 beats and dropped the counter read snapshot.

==============================  ===============  ===============
Figure                          Before           After
==============================  ===============  ===============
Register stages pin to pin      14               13
Cells after synthesis           120,850          111,031
Registers                       38,942           33,564
Worst slack, synthesis, ideal   -225.1 ps        -128.5 ps
==============================  ===============  ===============

The slack is synthesis's own figure before any layout repair. The worst path
moved from the rule matcher's start plus count adder, which the parser now
computes a cycle earlier, to the parser's occupancy update.
