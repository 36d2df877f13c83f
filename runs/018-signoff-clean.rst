018 Whole sign-off from a clean checkout: make signoff on commit 06db845
=========================================================================

``make -k signoff`` ran in a fresh clone of commit 06db845 with an empty ``build/`` (a link to a new
folder under ``/var/cache``), at the Makefile's pinned 8 threads for the flow and 8 jobs for the
sign-off. It built the flow from synthesis through the detailed route, merged the GDS and ran the whole
sign-off, then the project's own checks, the hand-off views, the floorplan and scan target check and the
four-state reset check. The final DEF equals byte for byte the one of run 017. The sign-off took 6,366 s (1 h 46 min), set by its rtl check.
The summary lines are in ``excerpts/018-signoff-clean.txt`` and the own checks' lines in
``excerpts/018-own-checks.txt``.

The run ended ``SIGNOFF FAIL`` on one item of the record check, and the 28 other checks passed, lock
included::

    FAIL  record       14 of 15 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them):
            bench_metablock_cycles_backpressure

Every figure that ``runs/signoff.csv`` held matched it exactly. The new ``backpressure`` bench run
(commit 2c52102) prints its own FIGURE line, which the sign-off takes as a new figure, and the file had
been written in run 017, before that run was in the bench. ``signoff run --only bench --record`` then
wrote the figure (28,706) into the file, in commit 714d860. Nothing else was changed, so the design is
not signed off until the next whole run, which is expected to pass unchanged.

This run is the first whole one with the bench of commit 2c52102: 12 runs, which passed on the RTL and,
from three random starts and from all ones, on both netlists. Coverage reached 99.5% of lines and 98.4%
of branches, and the mutant check caught 28 of 30 and 19 of 20 in control logic, with the same three
survivors as before (verification page). The rtl check again left the four count bits of record 017 to
random runs and took 6,366 s.

Slack, worst item of each mode and corner, from the run's ``report.json``, against run 016:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, 016 (ps)
     - Setup, 018 (ps)
     - Hold, 016 (ps)
     - Hold, 018 (ps)
   * - func
     - SS
     - +55.8
     - +54.0
     - +18.1
     - +24.1
   * - func
     - TT
     - +251.2
     - +252.1
     - +11.1
     - +14.2
   * - func
     - FF
     - +303.5
     - +317.4
     - +4.4
     - +4.5
   * - shift
     - SS
     - +5,604
     - +5,557
     - +14.1
     - +25.4
   * - shift
     - TT
     - +5,709
     - +5,679
     - +6.6
     - +13.6
   * - shift
     - FF
     - +5,766
     - +5,746
     - +1.2
     - +4.8

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 016
     - Run 018
   * - drop VDD / VSS (%)
     - 1.78 / 1.82
     - 1.78 / 1.82
   * - synthesized cells (sign-off count)
     - 76,921
     - 78,167
   * - cells in the final database (sign-off count)
     - 84,410 (flow count)
     - 85,040
   * - cell area (um2)
     - 12,689
     - 12,774
   * - die area (um2)
     - 43,850.6
     - 43,850.6
   * - wire length (um)
     - 586,126
     - 567,792
   * - power (mW)
     - 68.4
     - 68.8
