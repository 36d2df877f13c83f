030 Fuller leaf clusters for the clock power, tried and taken back
==================================================================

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

Try
---

The clock tree stage asked the tree builder for leaf clusters of up to 40 sinks (commit 7100c03). The
layout of the flow with this one change, built from the flow of run record
029 at 8 threads, routed with no violation and every rule figure at 0. ``signoff run --only
power,slack`` gave 68.376 mW (clock power 7.79 mW against 7.91 mW in 1.2, leakage 1.309 mW), setup
+41.1 ps at SS and hold +12.49 ps at FF. It holds 2,223 hold cells (1,852 ``HB1xp67``, 214 ``HB2xp67``, 49
``HB3xp67``, 83 ``HB4xp67``, 13 ``BUFx2`` and 12 ``BUFx4``) among 84,327 cells of 12,674.5 um2 (the flow's
count). The own checks that ran on it passed: the scan shift through 32 chains, and the clock figures at SS
and FF in functional mode. ``clk`` has 315.7 ps of insertion delay at SS (limit 380 ps), and the SRAM clocks
arrive 21.9 ps before to 6.1 ps after the registers' mean arrival there. The skew over all sinks grew from
71.8 to 92.0 ps at SS.

``signoff run --only clocks,placement,electrical`` then failed on the port budget's skew:

.. code-block:: text

   FAIL  clocks       12 of 13 items passed, 1108 s
           fail port_skew/func/SS/clk: 0.060393 ns (at most 0.0476), in_data_q[38]$_DFF_P_/CLK at 0.3107, mean 0.2503; 4 of 192 port registers over

The fuller clusters left four input stream registers 60.4 ps after the mean register arrival at SS, where
the port budget allows 47.6 ps. The change was taken back in the next commit, so the flow builds the
layout of run record 029 again, and the power goal stays open. Two tries have now missed it, this one and
the tree without ``BUFx12`` below the root (68.721 mW). A third must keep the port registers' clusters
near the mean, for instance with larger clusters away from the port registers alone.
