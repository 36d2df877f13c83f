015 Port buffers, the small macro's grid and the V7 arrays
==========================================================

The first whole sign-off (run 012) ran on a copy of the database of run 011. Timing, routing, placement and the clocks
passed, with setup at +67.9 ps and hold at +1.2 ps (fast corner). Three checks failed::

    electrical  port_buffers  38 ports meet logic with no buffer or pad between: m_axis_tready, m_axis_tvalid, rst_n, ...
    ir          drop/VDD  2.6739 % (at most 2), 18.7 mV at u_distance_mem.u_macro (219.913, 93.84)
    drc         rule/V7.M7.EN.1  24 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'

Ports. The placement stage now puts a buffer on every port that switches before its repair (133 inputs and
155 outputs). The test inputs are free in the flow, so they got buffers too, and the clock port none.

V7. The M7 links end at the outer edge of the first and last M8 straps, and a full V7 array of 21 rows left
4 nm of M7 beyond its end cut where the rule asks 11. The array now has 20 rows, which leaves 43 nm, and the
links themselves are unchanged.

Drop. Every cell node stayed under 1.6%, and only the 64x28's own node was over. Its supply enters through
eight M4 pin stripes 0.096 um wide, which the core straps crossed three times a net, and the drop analysis
attaches the macro's current near its middle, 2 um from the nearest VSS strap. The layout tool's own analysis,
with the sign-off's feed points, read 2.59% and 2.70% on the routed database, so variants were judged there:

===============================================================  ==========  ==========
Grid over the 64x28 (layout tool's drop analysis)                VDD         VSS
===============================================================  ==========  ==========
core grid only                                                   2.59%       2.70%
M6 links on its free tracks, V6 to the M7 links above            1.79%       1.99%
a macro grid of the generator with M5 straps at 1.28 um          2.65%       1.57%
M5 straps at 0.96 um and the M6 links, both added by the script  1.62%       1.64%
===============================================================  ==========  ==========

The generator's macro grid takes the core straps off the macro, so VDD then reached it only through the
minimum-width M7 links. The script keeps the core grid and adds six M5 straps with a V4 on every pin stripe of
their net, and 21 M6 links on free tracks with V5 and V6 to the grid around them. Product rule (c) stays at
zero.

A larger hold margin before routing was tried as well, since the fast corner had lost 7 ps from the global
route estimate to extraction. At 17 ps instead of 10 the global route stage added 5,293 hold buffers, and the
routed hold gained only 2.4 ps (+8.4 against +6.0), so the margin stayed at 10.

=================================  =================  ==================
Figure                             sign-off, run 012  after
=================================  =================  ==================
ports meeting logic unbuffered     38                 0
drop VDD / VSS at sign-off         2.67% / 2.72%      1.78% / 1.82%
V7 enclosure markers               24                 0
setup WNS at SS (flow, ps)         +59.9              +46.8
hold WNS at FF (flow, ps)          +2.7               +8.2
cells                              84,344             84,410
=================================  =================  ==================

The "after" column of the sign-off comes from a partial run (drc, electrical, power and drop) on the new final
database and its GDS. Its deck, like the first run's, covered 92 of the die's 460 windows, so the V7 figure is
a sample, though every V7 array of the grid is drawn alike. Timing was not run again there.

The outline is now fixed at 229.392 x 191.16 um in the settings, and the floorplan check holds the die to it.
That line was seen to fail on the trial placement at 6 lanes::

    MISS  die 239.274 x 199.530 um is the frozen outline 229.392 x 191.16 um
