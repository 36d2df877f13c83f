006 Scan chains over 600 flops
==============================

The RTL at LANES = 8 synthesizes to 100,498 cells with 19,579 registers, all of which become scan flops. The
ports give 32 chains, and the stitching refuses to make chains longer than 600::

    Error: global_place.tcl, 7 stitch: 19579 flops do not fit 32 chains of 600

32 chains of 600 hold 19,200 flops. With the limit raised to 610 in a scratch copy of the settings, placement
and the floorplan check ran through (runs 002 and 004), and the check showed every chain at 609 to 612 flops.

======================  ===============
Figure                  value
======================  ===============
registers               19,579
chains (scan_in ports)  32
flops per chain         612 (limit 600)
chains needed           33 or more
======================  ===============

A later state of the RTL has 20,627 registers, 645 to a chain, so 35 chains are needed there and 36 would
hold 573 each. The build stops at global placement until the chain count or the register count changes. Nothing after global placement was checked on the committed settings.

The lane count was then set to 5 (run 007), which leaves 16,060 registers, 501 or 502 to a chain.
