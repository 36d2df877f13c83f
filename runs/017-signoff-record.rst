017 Whole sign-off with --record on the decoded aux tree reads
===============================================================

The aux tree builder's five array reads were decoded (commit b424e0f, design review item C5), which
changed the netlist, so the layout was rebuilt from synthesis and the whole sign-off ran with
``--record`` on a clean worktree of that commit, with 6 cores. The flow rebuilt the final DEF byte for
byte a second time after the rule check's counter was added (commit dd4842b). The summary lines are in
``excerpts/017-signoff-record.txt``.

The run ended ``SIGNOFF PASS``: 27 checks passed, and lock and record were not applicable (the worktree
had no copy of the locked files beside it, and ``--record`` writes the figures instead of comparing
them). The bench, gatesim and mutant checks ran the 11 runs of that commit, before the bench additions
of commit 2c52102.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 016
     - Run 017
   * - setup, func SS (ps)
     - +55.8
     - +54.0
   * - hold, func SS / FF (ps)
     - +18.1 / +4.4
     - +24.1 / +4.5
   * - hold, shift SS / FF (ps)
     - +14.1 / +1.2
     - +25.4 / +4.8
   * - drop VDD / VSS (%)
     - 1.78 / 1.82
     - 1.78 / 1.82
   * - synthesized cells (sign-off count)
     - 76,921
     - 78,167
   * - cell area (um2)
     - 12,689
     - 12,774
   * - wire length (um)
     - 586,126
     - 567,792
   * - power (mW)
     - 68.4
     - 68.8

The wire length moved by 3.1%, more than the record check's 2%, so ``runs/signoff.csv`` is rewritten
from this run.

The rtl check took 6,969 s, against 5,277 s in run 016 and 1,198 s in run 012. Its log shows why. The
check proves each compare point with a SAT call limited to 3,000 conflicts (``&sat -C 3000`` in
``rtl/abc.log.cmd``), and only points that stay undecided go on to 64 random runs of 20,000 cycles,
which take over an hour on this design. In run 012 no point was left (``points.txt`` was written a minute
after the SAT step). In run 016 one was, and in this run four: bit 1 of ``u_header.bl_count_q[1]`` to
``[4]``, each bit 1 of a count of 16 compares, which synthesis builds as an adder tree. The random runs
found no difference. No setting of the configuration moves that limit, and the design's count is plain
RTL, so the item is recorded here and in the verification page rather than fixed.

::

    PASS  rtl          7 of 7 items passed, 6969 s
            note: not a full proof: 4 of 49279 compare points rest on 20000 random cycles
            (u_header.bl_count_q[1][1], u_header.bl_count_q[2][1], u_header.bl_count_q[3][1] and 1 more)
