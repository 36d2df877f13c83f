001 Power grid links through M6 and M7
======================================

The grid reaches the M8 and M9 supply pins through M6 and M7, where every fourth track must stay free. Straps of
the usual widths there would cover reserved tracks, so M6 and M7 carry only minimum-width links on free tracks:
one M7 link above each M5 strap, and three M6 links under each M8 strap, so the vias stack where M5 meets M8.

The first floorplan of the RTL netlist asked the grid generator for the M5 to M6 vias as well. It built none of
them, and the grid check found the rails cut off from the supply pins::

    [WARNING PDN-0110] No via inserted between M5 and M6 at (4.1760, 3.9680) - (4.2960, 4.0000) on VDD
    violation type: Build - core - M5 -> M6        (5793 of them)
    [ERROR PSM-0069] Check connectivity failed on VDD.

The kit's V5 rule generates a via only between an M5 wire of 0.024 um and an M6 wire of 0.032 um, and a fixed
VIA56 was refused as well. The generator also takes a strap's offset to its centre, which first put the links
half a track off their tracks. The fix centres every strap on a track of its own layer, leaves the M5 to M6
connection out of the generator, and places the kit's single-cut VIA56 at each crossing of an M5 strap and an
M6 link by script.

===========================  =================  ==================
Figure                       generator's vias   vias by script
===========================  =================  ==================
failed M5 to M6 vias         5793               0 (not asked)
VDD and VSS connected        no (PSM-0069)      yes (PSM-0040)
shapes on reserved tracks    not measured       0
===========================  =================  ==================

Not checked here: the router's DRC on the grid, and the cut spacing of the M6 to M7 and M7 to M8 arrays, whose
pitches follow the kit notes but wait for the first routed database.
