032 Whole sign-off with --record of the header-mended layout
=============================================================

Why
---

The header mend for a uniform context map changes the RTL, so the block was laid out again, and the flow
of run record 031 (leaf clusters of 40, port registers near the mean arrival, model views with the inputs
timed one by one) had been judged only by partial runs. This run is the whole sign-off of that layout.

What ran
--------

``make -k signoff SIGNOFF_FLAGS=--record`` on commit 812df63 (the flow of 78d5882), in a fresh clone
beside the locked files with an empty ``build/``, at the Makefile's pinned 8 threads and 8 sign-off jobs.
The flow built the same final DEF as the layout of run record 031, byte for byte (md5
5fc20d7f3d530267cdea878501683906), and ``make reference`` built the 1.2 reference from a worktree of
aa20e62. The whole target took 5,606 s: the sign-off run about 33 minutes, of which the rtl check took
1,904 s, and the own checks one after another the rest. The summary lines are in
``excerpts/032-signoff-record.txt`` and ``excerpts/032-own-checks.txt``.

Result
------

``SIGNOFF PASS bshe: 29 passed; not applicable: antenna, rebuilt, levels, faults, record``. The goals
held: 83,632 placed cells (at most 88,000), 12,596 um2 of cells (at most 13,100), 68.431 mW (at most
68.584, leakage 1.306 mW recorded), hold +11.48 ps (at least +10), the throughput and the die area. The
rtl check proved every output, register, clock, reset and macro input equal to the RTL, with no compare
point left to random cycles. The mutant check caught 28 of 30 and 20 of 20 in control logic, coverage was
99.49% of lines and 98.54% of branches, and the frozen check kept the pins, pin order and outline of the
1.2 reference. The record check wrote its 14 figures to ``runs/signoff.csv``, which is committed from
this run.

Every own check passed but one. The port skew check gave 23.2 ps at SS, the models' worst differences
were 0.35, 0.33 and 0.40 ps (functional, SS, TT, FF) and 0.43 and 0.27 ps (shift), the hold buffers
numbered 2,200, and the scan shift, the equivalence, both abstract checks, the floorplan check and the
four-state check passed. The fill logic check failed on one driver:

.. code-block:: text

   macro_input_drivers 104 outside_channel 1
   far driver clkbuf_4_2__f_clk
   UNIT PLACE FAIL

That driver is the clock tree's branch buffer that drives both entry buffers' clock pins, which the hold
plan moved onto branch nets. The SRAMs' LEF declares the clock pin a signal, so the check counted it as a
fill logic driver, and with leaf clusters of 40 that branch buffer stands east of the channel. Commit
3f4d1da leaves clock nets out of that count. On this DEF the mended check gives 103 drivers and 0 outside,
and on a copy with the write enable's driver ``_104664_`` moved east it fails with 1 outside. This run's
target therefore ended with exit 2, and the release run repeats the check.

Against release 1.2
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - This run (812df63)
     - 1.2, run record 024
   * - Hold buffers (own check) and their area
     - 2,200, 136.2 um2
     - 15,265, 1,182.1 um2
   * - Placed cells, cell area
     - 83,632, 12,596.1 um2
     - 98,052, 13,760.3 um2
   * - Power at TT on the workload, leakage
     - 68.431 mW, 1.306 mW
     - 68.584 mW, 1.327 mW
   * - Clock power, combinational power
     - 7.837 mW, 0.899 mW
     - 7.906 mW, 1.003 mW
   * - Clock buffers
     - 661 (281 ``BUFx12``, 320 ``BUFx6f``, 44 ``BUFx8``, 16 ``BUFx4``)
     - 747 (147, 371, 224 and 5)
   * - Setup, func, at SS, TT, FF
     - +54.6, +234.1, +285.9 ps
     - +44.0, +230.1, +298.5 ps
   * - Hold, func and shift, at SS, TT, FF
     - +24.3, +18.4, +11.5 ps
     - +38.9, +25.7, +12.9 ps
   * - Insertion delay at SS, ``clk`` and ``cfg_clk``; skew over all sinks
     - 297.5 and 264.0 ps; 81.6 ps
     - 280.3 and 271.6 ps
   * - Port registers from the mean arrival, SS (own check)
     - 23.2 ps
     - 7.2 ps (run record 031)
   * - Static drop, VDD and VSS
     - 1.75%, 1.80%
     - 1.81%, 1.86%
   * - Wire length, vias
     - 574,138 um, 893,091
     - 571,075 um, 932,085
   * - Synthesized cells
     - 77,857
     - 78,380

The hold buffers by class: 876 on scan links across leaves, 953 at SRAM inputs, 311 at input port
registers, 45 at other registers and 15 on scan links within a leaf. The worst setup path runs in lane 1's
tree unit, from ``count_q[3]`` to ``shannon_q[3]`` (19 cells), and the worst hold ends at a scan input in
lane 1's tree (``g_set[3].u_set.g_length[11].count[0]``), launched from lane 0.

Not judged
----------

The own clock script reports the slew at every clock tree pin with no limit of its own: the worst is
136.5 ps at SS at the input of ``clkbuf_leaf_35_clk``, on the branch net that also drives the entry
buffers' clock pins and the four port register leaf buffers. The sign-off's clock slew at the register
pins is 31.9 ps at TT (at most 60).
