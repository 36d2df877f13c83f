028 Whole sign-off with --record of the first 1.3 layout
========================================================

Why
---

Release 1.3 needs a whole run with ``--record`` of its configuration before the release run. This one ran
``make -k signoff SIGNOFF_FLAGS=--record`` on commit 00269fc, the first layout of the hold plan (run record
027), in a fresh clone beside the locked files with an empty ``build/``, at the Makefile's pinned 8 threads
and 8 sign-off jobs. It was started while the review of the hold plan was still open, so that the
configuration's first whole run would not wait for the review's fixes.

What ran
--------

The flow rebuilt the layout of run record 027 byte for byte (final DEF md5 7a95ee2c9f0d4c68d9d513d2191a97c5),
and ``make reference`` built the 1.2 reference from a worktree of aa20e62. The sign-off run took about
3 h 12 min, of which the rtl check alone took 11,476 s, and the own checks followed it. The summary lines
are in ``excerpts/028-signoff-record.txt``.

Result
------

``SIGNOFF FAIL bshe (not signed off): 28 passed; failed: goals``. Every other check passed. The lock check
passed with the testbench and the test cases among the locked files (3 of 3), and the frozen check kept
pins, pin order and outline of the 1.2 reference (0 changes each). The bench passed on the RTL and gatesim
on both netlists. Coverage reached 99.49% of lines and 98.44% of branches, and the mutant check 93.3% (18
of 20 in control logic) with the survivors of 1.2. The rtl check passed 7 of 7, with the same four compare
points on random cycles, and so did DRC, LVS, drop and the 36 slack items. The record check wrote its 14
figures to ``runs/signoff.csv``.

Five goals passed: 84,760 placed cells (at most 88,000), 12,733 um2 of cells (at most 13,100), hold
+10.953 ps (at least +10), the throughput and the die area. The power goal failed:

.. code-block:: text

   fail power_mw: 68.826 (at most 68.584)
   note: leakage_power_mw = 1.3106, with no bound

Against release 1.2
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3, this run (00269fc)
     - 1.2, run record 024
   * - Hold buffers (own check) and their area
     - 2,160, 154.1 um2
     - 15,265, 1,182.1 um2
   * - Placed cells, cell area
     - 84,760, 12,732.6 um2
     - 98,052, 13,760.3 um2
   * - Power at TT on the workload, leakage
     - 68.826 mW, 1.311 mW
     - 68.584 mW, 1.327 mW
   * - Clock power, combinational power
     - 8.343 mW, 0.890 mW
     - 7.906 mW, 1.003 mW
   * - Setup, func, at SS, TT, FF
     - +24.8, +268.9, +317.4 ps
     - +44.0, +230.1, +298.5 ps
   * - Hold, func and shift, at SS, TT, FF
     - +28.9, +17.9 (shift 18.5), +10.95 ps
     - +38.9, +25.7, +12.9 ps
   * - Static drop, VDD and VSS
     - 1.77%, 1.81%
     - 1.81%, 1.86%
   * - Wire length
     - 576,696 um
     - 571,075 um

The worst paths of each list are in the run's own reports, and ``make signoff`` wrote them to
``build/checks/worst_paths.rst``. The worst setup path runs in lane 4, from ``ext_addr_q3[2]`` into the
tree's counters, and the worst hold ends at ``u_forward.cost_q[0]``.

Power
-----

The hold plan saves about 0.09 mW in hold cells and 0.11 mW in combinational logic, but the clock tree
draws 0.44 mW more. The tree builder put 836 buffers into this layout (244 ``BUFx12``, 452 ``BUFx6f``, 127
``BUFx8`` and 13 ``BUFx4``), against 747 in 1.2 (147, 371, 224 and 5). Its settings are those of 1.2, and the
tree comes out of the clock tree stage this way before any repair, so the difference follows from the
placement that the tree starts from. Three more layouts, each with ``signoff run --only power`` on its
own, gave:

- the reviewed hold plan (run record 029): 68.856 mW;
- the same with the estimates from the extraction rules only from the clock tree on: 69.095 mW, with 403
  ``BUFx12`` in a tree of 805;
- the reviewed hold plan with no ``BUFx12`` below the root (``clock_buffers``): 68.721 mW, with 977
  buffers (651 ``BUFx6f``, 296 ``BUFx8``), setup +37.5 ps and hold +11.21 ps.

Power follows the tree's buffer count and size, and the last try still misses by 0.14 mW. The tree's
leaf clusters decide the count, so the next attempt will give the leaf level fewer, fuller clusters. None
of these changes is in the flow yet.

Own checks
----------

``make -k signoff`` runs the own checks after the sign-off command, one after another, and ended with exit
2 after about 4 h. Every own check passed but the models of the functional mode
(``excerpts/028-own-checks.txt``): the SLVT share (4.2%), the clock figures at every corner and mode, the
scan shift through 32 chains, the equivalence of the final netlist with the merged RTL (about 28 s), the
abstract LEF against the layout and against the 1.2 reference (319 pins, 0 differences), the hold buffer
count (2,160), the fill logic, the floorplan, the four-state reset check and the models in shift mode.
The three functional models failed:

.. code-block:: text

   m_axis_tready           setup          -    106.75    116.72    116.72    9.97  MISS   (SS)
   s_axil_awaddr[0]        hold           -    128.19    145.18    145.18   16.99  MISS   (SS)
   s_axil_awaddr[0]        hold           -    106.18    121.51    121.51   15.33  MISS   (TT)
   s_axil_awaddr[0]        hold           -     93.77    105.95    105.95   12.18  MISS   (FF)

The columns are the block's own arc, the model's, the model's derated, and their difference. The model's
hold arc at ``s_axil_awaddr[0]`` stands above the block's, so it asks more hold than the block needs. On the
layout of run record 029 only that arc misses at SS, by 19.75 ps, and it stays when every path from the
port is taken rather than the three worst, and when the model is written with the pessimism credit off. Its
cause is not found, and the three models stand open in ``signoff/pending``.
