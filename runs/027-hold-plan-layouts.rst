027 First layouts of the hold plan
===================================

Why
---

Release 1.3 lays out the 1.2 design again with the hold plan of the specification: hold repair by endpoint
class at the margins of run record 026, the library's hold cells, the SRAM clocks one buffer earlier, the
scan chains ordered by clock leaf, and the routed repair in the lineage of the final database. These runs
built the merged RTL through the flow in a worktree at 8 threads, with the release 1.2 flow first for a
baseline.

Runs
----

Baseline, the flow of release 1.2 on the merged RTL: 97,721 cells and 13,771.9 um2 at the detailed route,
as in 1.2, so the merge of the ``ERROR_COUNT`` clear costs no layout.

First try. The clock tree stage stopped twice on the chain reorder before it worked. It first found a chain
input behind a repair inverter, and then a chain head that an earlier chain's reorder had already moved.
It also failed to reach ``scan_out[1]``, whose path shares a functional inverter with the old last flop. The
script now finds every chain's head before it changes any chain, and it moves the output pin on the last
net that the scan-out path shares. Once routed, the product rule check stopped the flow on rule (a):

.. code-block:: text

   clock wire examples: clknet_4_3__f_clk 36.374 clknet_3_4__f__016951_ 23.090 clknet_4_17__f_clk 20.354 clknet_3_6__f__016950_ 16.040 clknet_3_6__f__016949_ 12.779
   DFM CHECK FAILED

Those are branch nets that drive an SRAM's clock pin since the move. The check counted them above the leaf
level, since they also feed leaf buffers, but the flow's list of trunk nets did not. It decided each net
when the net was first reached, and a branch net is first reached as a leaf. The list is now made once the
whole tree is traced. This was the changed rule check seen to fail on a bad layout. The same try's routed
repair added 520 buffers where the class repair had found only 2 misses. The router pads endpoints that
meet the margin narrowly (RSZ-9495, 490 endpoints), so the repair of the endpoints of no class now asks
for missed endpoints only (``repair_hold_missed``).

Second try, the flow of commit 00269fc. It routed with no violation and every rule figure at 0. Run record
028 builds the same layout from a clean clone.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Cells
     - Cell area (um2)
     - Hold cells added
   * - clock tree, before repair
     - -163.2
     - -57.6
     - 82,276
     - 12,532.7
     -
   * - clock tree
     - +20.7
     - +13.1
     - 84,529
     - 12,721.8
     - 1,799 by class (3 passes), 160 ``BUFx2`` or ``BUFx4`` for no class
   * - global route
     - +19.3
     - +12.8
     - 84,696
     - 12,729.7
     - 181 by class, 4 for no class
   * - detailed route
     - +21.7
     - +11.0
     - 84,696
     - 12,729.7
     -
   * - routed repair
     - +21.7
     - +11.6
     - 84,699
     - 12,729.9
     - 3 by class

The stage figures come from the router's own timing, which reads hold about 5 ps high on the routed
database (run record 026). The class repair placed 1,983 hold cells: 1,250 ``HB1xp67``, 242 ``HB2xp67``,
171 ``HB3xp67`` and 341 ``HB4xp67``. By class there are 775 on scan inputs, 812 on SRAM inputs, 197 at
input port registers and 199 at other registers, and 177 buffers serve endpoints of no class. The reorder
left 1,838 leaf groups in the 32 chains, of 502 or 503 flops each.

Checks on this layout
---------------------

``signoff run --only slack,electrical`` passed: 36 of 36 slack items, setup +24.8 ps at SS (a lane 4
register path, ``ext_addr_q3[2]`` into the tree's counters), hold +10.95 ps at FF in both modes
(``u_forward.cost_q[0]``), +17.9 ps at TT and +28.9 ps at SS. The SRAM write paths keep +63.4 ps of setup
at SS (1.2: +108.4 ps), and the worst read path's hold at FF is +197.9 ps. The own checks that ran all
passed:

.. code-block:: text

   SCAN SHIFT PASS: 32 chains, longest 503, 1009 edges at 10 ns
   clock clk sinks 16119 insertion_max_ps 291.3 insertion_mean_ps 250.0 insertion_min_ps 219.3 skew_ps 71.9 (SS func)
   clock clk macros 9 offset_from_register_mean_ps -26.6 to 1.6 (SS func)
   clock clk macros 9 offset_from_register_mean_ps -19.3 to 5.7 (TT func)
   clock cfg_clk sinks 133 insertion_max_ps 260.5 ... (SS func)
   HOLD BUFFERS PASS: 2160 hold buffers (154.08 um2), at most 4500; other standard cells 82600 (12578.47 um2)

The hold-buffer count's own timing releases ``test_mode`` in both modes, and there it reads a scan input
from ``scan_in[1]`` at +6.8 ps at FF in functional mode, which the sign-off times at +12.0 ps. Its worst
slacks are therefore not the sign-off's, and its count and classes are what it is used for.

Against release 1.2 (run record 024): hold buffers 2,160 against 15,265 (154.1 um2 against 1,182.1 um2),
standard cells 84,760 against 98,052, cell area 12,732.6 um2 against 13,760.3 um2, setup at SS +24.8 ps
against +44.0 ps, and hold at FF +10.95 ps against +12.9 ps. Not run on this layout: the rest of the
sign-off, among it power and drop, DRC, the frozen pins and the goals. Run record 028 runs them.
