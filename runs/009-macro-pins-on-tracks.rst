009 SRAM pins off the M4 tracks
===============================

The first detailed route stopped before it began, on every pin of seven of the nine SRAMs::

    [ERROR DRT-0073] No access point for g_lane\[0\].u_lane.u_mem.u_macro/rd_out[0] (fakeram_256x128).
    1300 pins have none ... 1300 pins of blocks lie on no track of their layer

The macros were placed exactly at row heights, which are 0.27 um apart, while the M4 tracks that their pins lie
on are 0.048 um apart from an offset of 0.012 um. A pin's centre lands on a track only where the macro's origin
and the pin's offset add up to a track, which is every 2.16 um of height. The two south lanes at 2.16 um did,
and the rest did not.

The macro script now takes each macro's pin offset from its master and moves the macro down by whole rows (up
for the south row) to the first height that puts the pins on tracks. Every macro moved by at most 1.62 um.

====================  ==============  ==============
Macro                 y before (um)   y after (um)
====================  ==============  ==============
entry buffers         12.150          10.800
north lanes           104.760         103.680
south lanes           2.160           2.160
switch memory         53.460          51.840
distance memory       92.340          90.720
====================  ==============  ==============

The router then found access to every pin and ended with no violations, and the floorplan check still passes
on the moved macros (halos, pin bands, orientation and sides).
