021 Release sign-off of 1.1 from a clean checkout: make signoff --release on commit 3d95791
===========================================================================================

``make -k signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit 3d95791 with an empty
``build/`` (a link to a new folder under ``/var/cache``), at the Makefile's pinned 8 threads for the flow
and 8 jobs for the sign-off. It built the flow from synthesis through the detailed route, merged the GDS
and ran the whole sign-off with the release bars, then the project's own checks, the hand-off views, the
floorplan and scan target check, the four-state reset check and the worst-paths list. The final DEF equals
byte for byte the layout that run record 020 recorded (built there at 4 and at 8 threads). The whole
target took 16,049 s (4 h 27 min) of wall time: 3.5 minutes from synthesis to the routed DEF, 1.7
minutes for the GDS, 9,282 s for the sign-off run (its rtl check alone took 9,279 s, against 6,312 s in
run record 019), and the rest for the own checks, of which the equivalence check took 3,976 s.
It ran on a new machine of the same kind: the runs of this layout before it did not survive the old
one (a first release run on bde4f5c was stopped, run record 020, and one on 97845c1, which differs from
3d95791 only in the scan shift check and the DRC draw summary, was cut off with its machine while its
rtl check ran, every other sign-off check having passed).
The summary lines are in ``excerpts/021-signoff-release.txt`` and the own checks' lines in
``excerpts/021-own-checks.txt``.

The sign-off run ended ``SIGNOFF PASS`` with the release bars: 29 checks passed, frozen, antenna,
rebuilt, levels and faults had nothing to judge, the record check found the figures of
``runs/signoff.csv``, the lock check the locked limits, and the goal on ``hold_slack_ns`` was met at
+12.8 ps (at least +10 ps). Nothing stood open in ``signoff/pending`` or ``tb/pending``.

Every own check passed on the same database but one, which passed when run again: the SLVT share
(3.7%), insertion delay, skew and clock slew in both modes at SS, TT and FF (``clk`` 280.3 ps and
``cfg_clk`` 271.6 ps at SS), the scan shift through all 32 chains (36 spare flip-flops apart), the
abstract LEF against the layout, the five timing models against the block's own paths (worst 4.50 ps),
the fill logic check (registers 100%, gates 98.4% within 12.96 um, 0 of 77 buffer input drivers outside
the channel), the floorplan and scan target check, the four-state reset check, and the three product rule
figures at zero. The equivalence of the final netlist with the RTL ended without an answer in this run
(exit 2, ``INCONCLUSIVE``: its search for a relation between the registers used up its share of the
budget at 3,976 s), which fails the target, so ``make -k signoff`` ended with exit 2. The same target,
run again in the same build on the same netlist, was stopped after 1,263 s without an answer, and a
third time passed (``EQUIVALENT``, exit 0, in 102 s, the certificate accepted by the checker). A CI
run of 3d95791 on the same machine had passed its equivalence step in 75 s on a byte-identical netlist
and reference. Copies of the job in other folders, with ``HOME`` and ``TMPDIR`` set as CI sets them and
as the release run had them, passed once in 104 s, and four were stopped after 3 to 7 minutes without
an answer, so neither the folder nor the environment decides it. The netlist is proved equal to the RTL; the check's run time is not
repeatable on the same inputs, which the Verification page lists as a weakness (Weaknesses).

The layout differs from 1.0 in three ways (run record 020): the fill logic stands in a region between the
entry buffers' hold-buffer bands, the flow repairs hold to 20 ps so that every endpoint keeps +10 ps (the
goal on ``hold_slack_ns`` in ``signoff/bshe.toml``), and 36 sets of spare cells (468 cells) stand in every
unit.

Figures against run 019 (release 1.0). Slack is the worst item of each mode and corner in the run's
``report.json``.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, 019 (ps)
     - Setup, 021 (ps)
     - Hold, 019 (ps)
     - Hold, 021 (ps)
   * - func
     - SS
     - +54.0
     - +44.0
     - +24.1
     - +38.8
   * - func
     - TT
     - +252.1
     - +228.2
     - +14.2
     - +24.4
   * - func
     - FF
     - +317.4
     - +299.6
     - +4.5
     - +12.9
   * - shift
     - SS
     - +5,557
     - +5,526
     - +25.4
     - +38.5
   * - shift
     - TT
     - +5,679
     - +5,658
     - +13.6
     - +25.7
   * - shift
     - FF
     - +5,746
     - +5,726
     - +4.8
     - +12.8

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 019
     - Run 021
   * - hold buffers (flow)
     - 3,424
     - 15,265
   * - synthesized cells (sign-off count)
     - 78,167
     - 78,167
   * - cells in the final database (sign-off count), spares apart
     - 85,040
     - 97,584 and 468 spares (98,052)
   * - cell area (um2)
     - 12,773.6
     - 13,760.3
   * - wire length (um)
     - 567,792
     - 570,976
   * - power (mW)
     - 68.8
     - 68.6
   * - drop VDD / VSS (%)
     - 1.78 / 1.82
     - 1.81 / 1.86

The hold margin cost 11,841 hold buffers, 986.7 um2 of cell area (7.7%) and 10.0 ps of setup slack at SS.
The power read 0.2 mW lower, since the fill logic's shorter entry wires and the placement's other changes
outweigh what the hold buffers switch.

Worst paths
-----------

From the sign-off's reports of this run (``timing/func/SS/setup.rpt`` and ``timing/func/FF/hold.rpt``),
listed by ``scripts/worst_paths.py`` as ``build/checks/worst_paths.rst``. The setup margin lies in the
lanes' tree units (``u_tree``: Shannon lengths into the Kraft sum, and into the length counts), 20 to 22
cells deep. The hold
margin's floor is the scan chains' serial inputs, timed in the functional mode too, the ``scan_in``
ports, and the lane memories' data and write enables: each is +12.9 ps or more, above the goal of
+10 ps.

Setup, functional mode, SS:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Unit (start, end)
     - Slack (ps)
     - Cells
   * - ``g_lane[4].u_lane.u_tree.shannon_q[16]$_DFFE_PP_``
     - ``g_lane[4].u_lane.u_tree.kraft[46]$_DFFE_PP_``
     - g_lane[4], g_lane[4]
     - +44.0
     - 22
   * - ``g_lane[4].u_lane.u_tree.shannon_q[16]$_DFFE_PP_``
     - ``g_lane[4].u_lane.u_tree.kraft[45]$_DFFE_PP_``
     - g_lane[4], g_lane[4]
     - +49.0
     - 21
   * - ``g_lane[0].u_lane.u_tree.write_length[1]$_DFFE_PP_``
     - ``g_lane[0].u_lane.u_tree.g_set[0].u_set.g_length[11].count[11]$_DFFE_PP_``
     - g_lane[0], g_lane[0]
     - +50.0
     - 22
   * - ``g_lane[1].u_lane.u_tree.state[1]$_SDFFE_PP0P_``
     - ``g_lane[1].u_lane.u_tree.g_set[1].u_set.g_length[9].count[7]$_DFFE_PP_``
     - g_lane[1], g_lane[1]
     - +51.2
     - 20
   * - ``g_lane[1].u_lane.u_tree.state[1]$_SDFFE_PP0P_``
     - ``g_lane[1].u_lane.u_tree.g_set[1].u_set.g_length[7].count[7]$_DFFE_PP_``
     - g_lane[1], g_lane[1]
     - +51.4
     - 20

Hold, functional mode, FF:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Unit (start, end)
     - Slack (ps)
     - Cells
   * - ``u_sequencer.snap_cmode[0]$_SDFFE_PP0P_``
     - ``g_lane[2].u_lane.u_tree.kraft[10]$_DFFE_PP_``
     - u_sequencer, g_lane[2]
     - +12.9
     - 0
   * - ``scan_in[0]``
     - ``g_lane[3].u_lane.u_tree.kraft[1]$_DFFE_PP_``
     - port, g_lane[3]
     - +14.2
     - 3
   * - ``g_lane[2].u_lane.u_tree.write_code[69]$_DFFE_PP_``
     - ``g_lane[2].u_lane.u_mem.u_macro``
     - g_lane[2], g_lane[2]
     - +14.3
     - 4
   * - ``g_lane[0].u_lane.clearing$_SDFFE_PP0P_``
     - ``g_lane[0].u_lane.u_mem.u_macro``
     - g_lane[0], g_lane[0]
     - +16.1
     - 2
   * - ``u_emit.s7_extras[22]$_DFF_P_``
     - ``u_emit.s7_extras[15]$_DFF_P_``
     - u_emit, u_emit
     - +16.3
     - 0

Cells are those between start and end, buffers included.

Other DRC draws
---------------

The drc check ran on the same database four more times, each with its own seed and output folder
(``signoff run signoff/bshe.toml -D flow=build/flow -D handoff=build/handoff --only drc --seed N -j 2
--out build/drc_seedN``, N = 1 to 4, side by side while the release run's rtl check ran, 43 to 45 minutes
each). Every draw passed: 92 windows each, and every marker lay in a rule that the kit's stock blocks
also break, which the check does not judge. Two rules appeared that the release draw of 1.0 had not met,
``GATE.S.1`` (11 to 22 markers) and ``GATE.ACTIVE.S.4`` (2), both of that set; the release run's own draw
(seed 0) has them too. No rule outside the set was found, so nothing was fixed. The release draw and the
four others together covered 246 of the die's 460 windows. ``excerpts/021-drc-draws.txt`` lists each draw's windows and its markers by rule::

    seed 0: pass, 92 windows, 41404 markers in 14 rules, drc_violations 0
      markers: V4.M5.AUX.2 12159, V7.M8.AUX.2 6443, V2.M3.AUX.2 5642, M1.S.2 5346, LIG.S.4-5 5291, V5.M6.AUX.2 5144, M4.S.5 1154, M5.S.5 104, LIG.LISD.S.7 48, M4.S.3 29, GATE.S.1 22, V0.S.1 15, M4.S.4 5, GATE.ACTIVE.S.4 2
    seed 1: pass, 92 windows, 40909 markers in 14 rules, drc_violations 0
      markers: V4.M5.AUX.2 12030, V7.M8.AUX.2 6368, V2.M3.AUX.2 5601, M1.S.2 5286, LIG.S.4-5 5243, V5.M6.AUX.2 5038, M4.S.5 1056, M5.S.5 114, LIG.LISD.S.7 84, M4.S.3 35, V0.S.1 23, GATE.S.1 22, M4.S.4 7, GATE.ACTIVE.S.4 2
    seed 2: pass, 92 windows, 40429 markers in 14 rules, drc_violations 0
      markers: V4.M5.AUX.2 11941, V7.M8.AUX.2 6318, V2.M3.AUX.2 5555, M1.S.2 5193, LIG.S.4-5 5167, V5.M6.AUX.2 4993, M4.S.5 989, M5.S.5 110, LIG.LISD.S.7 88, M4.S.3 28, V0.S.1 26, GATE.S.1 11, M4.S.4 8, GATE.ACTIVE.S.4 2
    seed 3: pass, 92 windows, 41974 markers in 12 rules, drc_violations 0
      markers: V4.M5.AUX.2 12109, V7.M8.AUX.2 6387, V2.M3.AUX.2 5772, V5.M6.AUX.2 5593, M1.S.2 5351, LIG.S.4-5 5326, M4.S.5 1171, M5.S.5 128, LIG.LISD.S.7 74, M4.S.3 32, V0.S.1 21, M4.S.4 10
    seed 4: pass, 92 windows, 40526 markers in 14 rules, drc_violations 0
      markers: V4.M5.AUX.2 11948, V7.M8.AUX.2 6260, V2.M3.AUX.2 5569, M1.S.2 5434, LIG.S.4-5 5387, V5.M6.AUX.2 4811, M4.S.5 893, M5.S.5 90, LIG.LISD.S.7 70, M4.S.3 25, V0.S.1 19, GATE.S.1 11, M4.S.4 7, GATE.ACTIVE.S.4 2
    windows checked over all draws: 246

Mutant draw with seed 11
------------------------

The mutant check with seed 11 (``--only mutants --seed 11``, own output folder) caught 24 of 30 mutants
and 20 of 20 in control logic, below the bar of 85% over all modules. A new meta-block of the review
case kills one survivor, and a proof shows another equivalent. The four others have proofs that gave no
answer in 600 s, so the draw stays at 25 of 30 (Verification page). The emitter's survivor of the release
draw is exposed by no port sequence that we found; the packer's part of it is proved.

Equivalence with the synthesis stages as hints
----------------------------------------------

The equivalence job had always searched for the relation between the registers unaided: it reads the
synthesis stages as hints only where their folder exists, and synthesis wrote none. With
``synthesize -stages`` the synthesis writes them and a netlist byte for byte equal to that of this run.
The job of this run, with those stages added as hints and nothing else changed, ran five times on the
final netlist of this run, two and then three side by side: each ended ``EQUIVALENT`` (exit 0), in 38,
39, 41, 41 and 42 s, where the same job without hints had passed in 75 to 104 s three times and given no
answer in up to 3,976 s in six other tries. The synthesis now writes the stages and the job always reads
them, failing where they are missing (commit c012df1). A build of that change from an empty ``build/``
gave the same synthesized netlist and final DEF byte for byte, and its equivalence target passed in
31 s. Release 1.1 stays at 3d95791: the change alters no netlist or layout.

Not run or estimated
--------------------

What the run left out or estimated, from its notes (``excerpts/021-signoff-release.txt``): the DRC deck
ran on 92 of the die's 460 windows, and 41,404 markers there lie in 14 rules that the kit's stock
blocks also break, which the check does not judge (the four other draws above). The kit has no LVS
deck, so lvs traced metal and vias to the cells' pins and extracted no device. Paths through the SRAMs,
the power and the drop rest on typical-only views. The rtl and equiv checks compared the functional mode
only (``scan_en`` and ``test_mode`` at 0), and the rtl check left four compare points of
``u_header.bl_count_q`` to 20,000 random cycles. The ECO stage is not in the lineage of this database.
