019 Release sign-off from a clean checkout: make signoff --release on commit 1fb14ac
====================================================================================

``make -k signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit 1fb14ac with an empty
``build/`` (a link to a new folder under ``/var/cache``), at the Makefile's pinned 8 threads for the flow
and 8 jobs for the sign-off. It built the flow from synthesis through the detailed route, merged the
GDS and ran the whole sign-off with the release bars (nothing may stand open in ``signoff/pending`` or
``tb/pending``), then the project's own checks, the hand-off views, the floorplan and scan target check
and the four-state reset check. The final DEF equals byte for byte the one of runs 017 and 018. The
whole target took 128 min of wall time, and the sign-off 6,312 s, set by its rtl check. The summary
lines are in ``excerpts/019-signoff-release.txt`` and the own checks' lines in
``excerpts/019-own-checks.txt``.

The run ended ``SIGNOFF PASS``: 29 checks passed, and frozen, antenna, rebuilt, levels and faults had
nothing to judge (the configuration freezes nothing and lists no committed view or fault, the kit has
no antenna rules, and no macro is a hardened block). The lock check compared the project's limits with
the locked ones, and the record check found every figure within its tolerance of ``runs/signoff.csv``,
the back-pressure figure included. Every own check passed on the same database.

As in runs 017 and 018, the rtl check left four compare points (bit 1 of ``u_header.bl_count_q[1]`` to
``[4]``) to 20,000 random cycles after its SAT step, and the mutant check caught 28 of 30 and 19 of 20
in control logic, with the three survivors that the Verification page lists.

Figures against run 016, the last whole run before the closure items; runs 017 to 019 built the same
final DEF. Slack is the worst item of each mode and corner in the run's ``report.json``.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, 016 (ps)
     - Setup, 019 (ps)
     - Hold, 016 (ps)
     - Hold, 019 (ps)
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
     - Run 019
   * - drop VDD / VSS (%)
     - 1.78 / 1.82
     - 1.78 / 1.82
   * - synthesized cells (sign-off count)
     - 76,921
     - 78,167
   * - cells in the final database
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
   * - meta-block cycles, workload / back-pressure
     - 28,707 / none
     - 28,707 / 28,706

What the run left out or estimated, from its notes (``excerpts/019-signoff-release.txt``): the DRC deck
ran on 92 of the die's 460 windows, and 41,764 markers there lie in 12 rules that the kit's stock blocks
also break, which the check does not judge (V4.M5.AUX.2 12,080, V7.M8.AUX.2 6,432, V5.M6.AUX.2 6,239,
V2.M3.AUX.2 5,546, M1.S.2 5,060, LIG.S.4-5 5,026, M4.S.5 1,147, M5.S.5 138, M4.S.3 38, LIG.LISD.S.7 36,
V0.S.1 12, M4.S.4 10). The kit has no LVS deck, so lvs traced metal and vias to the cells' pins and
extracted no device. Paths through the SRAMs, the power and the drop rest on typical-only views. The
rtl and equiv checks compared the functional mode only (``scan_en`` and ``test_mode`` at 0).

The whole ``make -k signoff`` target took 128 min of wall time (flow, sign-off, own checks, hand-off
views, floorplan check and four-state check).
