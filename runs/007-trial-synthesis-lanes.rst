Trial synthesis and the lane count
==================================

The whole RTL was synthesized at the slow corner (LVT with SLVT allowed, registers kept) at several lane
counts, and placed at 5 and 6 lanes with the floorplan and placement scripts of the flow. Commit 9d76238
(RTL) with the flow scripts as they stood then.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Synthesized cells
     - Registers
     - Placed cells
     - Setup WNS at placement (ps)
   * - 4
     - 68,078
     - 14,025
     -
     -
   * - 5
     - 76,268
     - about 15,600
     - 79,690
     - +71
   * - 6
     - 84,639
     - 16,705
     - 87,818
     - +59
   * - 7
     - 93,654
     - 18,099
     -
     -
   * - 8
     - 101,120
     - 19,489
     -
     -
   * - 12
     - 133,184
     - 25,126
     -
     -

Each lane costs about 8,200 cells, so the plan's 80,000 placed cells at 8 lanes was low by about a quarter.
At 8 lanes the registers (19,489) would also not fit 32 scan chains of at most 600 flops. The count that
comes nearest 80,000 placed cells is 5 lanes (79,690), so ``LANES`` is set to 5. Placement slack is taken
with ideal clocks, before the clock tree.

With the real cell area the core at 5 lanes is 224.4 x 186.3 um, so the plan's two rows of lane memories
(84 um each) still fit with a 17 um channel between them, and the extra lane goes in the north row. The
floorplan was therefore kept and not redrawn. The bench passes at 5 lanes (28,707 cycles a meta-block).

Not run here: clock tree, routing and sign-off at 5 lanes, and any placement at 8 lanes.
