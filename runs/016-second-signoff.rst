016 Second whole sign-off run
=============================

The whole sign-off ran with ``--record`` on a copy of the routed database of commit e6ae7c4 (run 015: port
buffers, the grid over the 64x28, V7 arrays of 20 rows, the frozen outline), its synthesized netlist and
the GDS merged from it, in both modes, with 7 cores. CI's fresh clone rebuilt the same final DEF byte for
byte. The summary lines are in ``excerpts/016-signoff-run2.txt``.

The run ended ``SIGNOFF FAIL`` on one item, and every other check passed: lock, size, structure, design, bench, coverage, crossings, equiv, grid,
placement, lvs, parasitics, electrical, slack, corners, power, ir, routing, macros, gatesim, exceptions,
constrained, clocks, sdc, drc, mutants, rtl and goals. The three items that failed in run 012 now pass::

    PASS  electrical   13 of 13 items passed
    PASS  ir           2 of 2 items passed     (drop 1.78% on VDD, 1.82% on VSS)
    PASS  drc          3 of 3 items passed     (92 of 460 windows)

Slack, worst item of each mode and corner, read from the run's timing reports:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ps)
     - Hold (ps)
   * - func
     - SS
     - +55.8
     - +18.1
   * - func
     - TT
     - +251.2
     - +11.1
   * - func
     - FF
     - +303.5
     - +4.4
   * - shift
     - SS
     - +5,604
     - +14.1
   * - shift
     - TT
     - +5,709
     - +6.6
   * - shift
     - FF
     - +5,766
     - +1.2

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 012
     - Run 016
   * - setup, func SS (ps)
     - +67.9
     - +55.8
   * - hold, worst (ps)
     - +1.2
     - +1.2 (shift FF), +4.4 in func
   * - drop VDD / VSS (%)
     - 2.67 / 2.72
     - 1.78 / 1.82
   * - DRC markers judged
     - 24
     - 0
   * - ports without a buffer
     - 38
     - 0

The item that failed is the pending row of the record check::

    FAIL  record       fail pending/*: nothing fails under the pending row bshe:record: remove the row
                       note: 13 figures were written to runs/signoff.csv, not compared

The run wrote the figures to ``runs/signoff.csv``, which is now committed, and the row is removed from
``signoff/pending``. No whole run has been made since, so the design is not signed off until the next one
ends in ``SIGNOFF PASS``.

The rtl check ended 5,277 s into the run, against 1,198 s in run 012, and spent most of that after its
proof, in the sign-off command's own process; the cause was not found. It passed, with one compare point resting on
20,000 random cycles (``u_header.bl_count_q[1][1]``) and the rest proved.

The drop, the power and every path through an SRAM rest on the macros' typical-only views, so they are
estimates, and the DRC deck covered 92 of the die's 460 windows.
