030 Fuller leaf clusters for the clock power
============================================

Why
---

Run record 028 failed the power goal by 0.24 mW (68.826 mW against at most 68.584 mW). The clock tree drew
0.44 mW more than release 1.2's, with 836 buffers against 747, while the hold plan saved about 0.2 mW.
The tree builder fills each leaf cluster up to a limit that it finds itself. On 1.2's placement its
leaves held 25 sinks at the median and up to 46; on 1.3's placements they held 19 or 20, up to 26 or
34, so the tree needed more leaf buffers and more levels above them.

.. list-table::
   :header-rows: 1

   * - Tree
     - Leaf buffers, sinks at the median
     - Clock buffers (``BUFx12``)
     - Power (mW)
   * - 1.2 (run record 024)
     - 663, 25
     - 747 (147)
     - 68.584
   * - 1.3, run record 028
     - 751, 20
     - 836 (244)
     - 68.826
   * - 1.3, no ``BUFx12`` below the root
     - 862, 19
     - 977 (5)
     - 68.721
   * - 1.3, leaf clusters up to 40 sinks (this run)
     - 584, 25
     - 676 (283)
     - 68.376

Fix
---

The clock tree stage now asks the tree builder for leaf clusters of up to 40 sinks
(``clock_leaf_sinks``). The layout of the flow with this one change, built from the flow of run record
029 at 8 threads, routed with no violation and every rule figure at 0. ``signoff run --only
power,slack`` gave 68.376 mW (clock power 7.79 mW against 7.91 mW in 1.2, leakage 1.309 mW), setup
+41.1 ps at SS and hold +12.49 ps at FF. It holds 2,223 hold cells (1,852 ``HB1xp67``, 214 ``HB2xp67``, 49
``HB3xp67``, 83 ``HB4xp67``, 13 ``BUFx2`` and 12 ``BUFx4``) among 84,327 cells of 12,674.5 um2 (the flow's
count). The own checks that ran on it passed: the scan shift through 32 chains, and the clock figures at SS
and FF in functional mode. ``clk`` has 315.7 ps of insertion delay at SS (limit 380 ps), and the SRAM clocks
arrive 21.9 ps before to 6.1 ps after the registers' mean arrival there. The skew over all sinks grew from
71.8 to 92.0 ps at SS.

Not run on this layout: the whole sign-off, and of the own checks all but those above. Its power and
setup differ from run record 028's recorded figures by -0.45 mW and +16 ps, which the next whole run's
record check will compare.
