003 Rule check on a damaged database
====================================

The product-rule check runs after every stage and stops the build when a figure is above zero. To see it fail,
it was run once on a copy of the placed database with one fault of each kind made by an odb script: the flop
g_lane[0].u_lane.clear_done moved against the end cap to its right, a 30 um M6 wire of rst_n laid along a
reserved track at y = 2.560 um, and a BUFx4 inserted at the root of clk with 25 um of M3 on its input net.

::

    non_leaf_clock_wire_off_M6_M7_um 25.000
    padding_violations 1
    shapes_on_reserved_tracks 1
    DFM CHECK FAILED            (exit 1)

==================================  ==============  ==============
Figure                              placed design   damaged copy
==================================  ==============  ==============
non-leaf clock wire off M6/M7 (um)  0.000           25.000
padding violations                  0               1
shapes on reserved tracks           0               1
exit status                         0               1
==================================  ==============  ==============

Before the clock tree no non-leaf clock net exists, so figure (a) measures nothing on a real stage yet; the
damaged copy shows that it traces a trunk net and measures its wire.
