010 Clock trunk wire below M6
=============================

The first full route failed product rule (a) with 145.5 um of non-leaf clock wire off M6 and M7, spread over
5,257 shapes on M2 to M5. Two causes were mixed in that figure.

Most shapes (5,101, 75.8 um together) were jogs of a few tens of nanometres in the via stacks that join the
trunk to the buffer and gate pins. M3, M5 and M7 tracks have pitches of 36, 48 and 64 nm from offsets of 9, 12
and 16 nm, so no point lies on all three and a stack from an M1 pin to M6 or M7 must step aside on the layers
between. Such a stack can't be avoided, and the rule's figure now leaves out wire that lies wholly within 1 um
of one of the net's own pins. That wire is reported on its own line.

The rest were trunk nets that the router had kept on M2 to M5, although the floorplan stores M6 to M7 as the
clock layer range. For this router the range is only a preference, and short nets did without it. For example,
the net from a leaf of the root branch to a lane's clock gate and the next buffer ran 12.2 um on M5::

    NEW M5 ( 99756 151932 ) ( * 164172 )
    NEW M4 ( 99549 164172 ) ( 99756 * )

The global route stage now gives every net above the leaf level (104 nets) the layer range M6 to M7 through the
router's own per-net command, which stands in the tool hooks, and pin access alone may leave it.

The check was seen to fail on the database routed without that range::

    non_leaf_clock_wire_off_M6_M7_um 31.545
    non_leaf_clock_pin_stack_wire_um 113.937
    clock wire examples: clknet_leaf_5_clk 14.508 clknet_leaf_4_clk 6.551 clknet_leaf_3_clk 5.559 ...
    DFM CHECK FAILED

=======================================  =================  =================  ==================
Figure                                   first route        first route        trunk nets on
                                         (check as was)     (check now)        M6 to M7
=======================================  =================  =================  ==================
non-leaf clock wire off M6/M7 (um)       145.482            31.545             0.000
via stack wire at pins (um)              not counted        113.937            78.631
router violations                        0                  0                  0
=======================================  =================  =================  ==================

The stack wire farthest from its pin on the final database ends 0.45 um from it, well inside the 1 um reach.
Padding and reserved tracks were zero in every run.
