004 Floorplan check on a damaged database
=========================================

The floorplan check holds the placed design and the layout settings to the floorplan and scan targets. It ran
once on a copy of the placed database in which g_lane[2]'s memory was mirrored (MY) and the scan_en pin moved
to the north edge::

    MISS  g_lane\[2\].u_lane.u_mem.u_macro upright with its pins west (MY)
    MISS  g_lane\[2\].u_lane.u_mem.u_macro has a hold-buffer band on its pin side
    MISS  port scan_en on the north edge on M5, wanted south
    FLOORPLAN CHECK FAILED: 37 misses   (exit 1)

The mirrored macro also counts as unfixed and as overlapping 5,122 cells inside its halo. The other 32 misses
are the scan chains, which in this database hold 609 or 612 flops each (run 006).

=========================  =============  =============
Item                       placed design  damaged copy
=========================  =============  =============
macro orientation          pass           miss
pin sides                  pass           miss
keep-outs                  pass           miss
chains of 600 or fewer     miss           miss
=========================  =============  =============
