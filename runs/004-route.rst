004 Global and detailed routing, fill and ECO
=============================================

The route stage was first tried on the clock tree of trial D (record
001) and then run through make four times. The figures below are from
make 4, on the current netlist, unless a run is named.

Cause and fix
-------------

Global routing with the kit's even 25% adjustment is not needed here.
The first try reserved 40% of M2 for pin access and 15 to 25% above it,
and the congestion report showed the die far from full (33% of all
tracks) with M4 and M6 the busiest, at 42 and 44%. Only 38 gcell edges
went over the adjusted capacity, all with physical tracks to spare. M5
to M7 now keep back 10 to 15%, and in make 4 the final congestion
report has no edge over its capacity on any layer:

.. code-block:: text

    M4    1175687   473876   40.31%   0 / 0 / 0
    M6    1401281   545170   38.91%   0 / 0 / 0
    [INFO GRT-9011] Tightest area (120.8, 63.8) (123.1, 66.1) um: 118% of what detailed routing can fill; 1.5% of the die is above 100%.

The first detailed route left four markers that it could not mend, each
a metal spacing fault on M4 between the backs of two abutted data
macros, whose obstructions stood 20 nm apart::

    violation type: Metal Spacing
        srcs: inst:u_eb.u_merge.u_buffer.g_data\[1\].u_sram.u_macro inst:u_eb.u_merge.u_buffer.g_data\[2\].u_sram.u_macro
        bbox = (73.0420, 49.6800) - (73.0620, 133.6800) on Layer M4

The floorplan now leaves four sites (0.216 um) between the backs of the
pairs, and the route closes with no marker. Fill then stopped on the
SLVT rows (DPL-0050), because each flavour's implant needs fillers of
its own. The list now names the L and SL fillers.

At global route, before repair, the worst setup slack was -11.7 ps and
hold -3.8 ps. One round of repair on the global routes gave +18.4 and
+9.1 ps, and the extracted detailed route +24.1 and +5.3 ps. The ECO
stage found nothing to fix in make 3 and make 4. In make 2 it found a hold slack
of -1.2 ps after routing, padded 336 endpoints within the 5 ps margin,
rerouted 696 nets and ended at +24.8 ps setup and +10.5 ps hold, with no
marker.

Results
-------

The route stage compares over the runs as follows. Slacks are the
stage's own, on extracted wires at SS (setup) and at SS and FF (hold).

===========  ==========  ==========  ============  ==========  ===========
Run          Setup       Hold        GR overflow   DR markers  Stage time
===========  ==========  ==========  ============  ==========  ===========
Trial D      +26.6 ps    +6.8 ps     38 edges      4           1 min 50 s
make 1       +16.6 ps    +1.0 ps     0             0           2 min
make 2       +24.8 ps    -1.2 ps     0             0           2 min
make 3       +17.4 ps    +4.4 ps     0             0           2 min
make 4       +24.1 ps    +5.3 ps     0             0           1 min 40 s
===========  ==========  ==========  ============  ==========  ===========

In make 4 global routing took 5 s, repair on the global routes 15 s
and detailed routing 26 s on eight threads. The core is 68% full after fill.

Not checked
-----------

The router's own checker counts no marker, but it set aside 1,752
markers among cells, supplies and blockages in trial D (DRT-9916),
which only the sign-off routing check and DRC judge. The kit has no
antenna rules, so the antenna check finds nothing by construction.
