024 Release sign-off of 1.2 from a clean checkout: make signoff --release on commit aa20e62
===========================================================================================

``make -k signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit aa20e62 with an empty
``build/`` (a link to a new folder under ``/var/cache``), at the Makefile's pinned 8 threads for the flow
and 8 jobs for the sign-off, with nothing else on the machine but the sequencer's mutant proofs and their trials (at most four
threads of fifteen, for about half an hour) and small jobs. It built the 1.1 database from synthesis through the
detailed route, applied the ECO, wrote the ECO database's reports, hand-off views and GDS, ran the
project's own checks on it, the equivalence in two steps and the four-state reset check, then the whole
sign-off run of ``signoff/bshe_eco.toml`` with the release bars and the worst-paths list. The target took
13,532 s (3 h 46 min) of wall time and exited 0: 4 minutes from synthesis to the routed 1.1 DEF, under a
minute for the ECO, 54 minutes for the ECO's reports, views, GDS and own checks (the two equivalence
steps about 26 s and 108 s of that), and about 9,970 s for the sign-off run (10:36 to 14:22 in all), whose
last check, rtl, ended 9,967 s after the run began.

Both databases came out byte for byte as before: the 1.1 final DEF has md5
13006bd24abd85b1832d9ab44994f78c (run record 021) and the ECO final DEF
df4187aeb6e40124ea981f146c9308ac (run record 023, fourth decode). The ECO's list of used spares, its
chain report and its wire report equal those of the working build.

The summary lines are in ``excerpts/024-signoff-release.txt`` and the own checks' lines in
``excerpts/024-own-checks.txt``.

Result
------

The sign-off run ended ``SIGNOFF PASS bshe_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels,
faults``. Every check that ran on parts of the ECO before ran here on its final database, and the rtl
check ran on 1.2 for the first time (7 of 7 items; four compare points of ``u_header.bl_count_q`` rest on
random cycles, as in 1.1). The frozen check passed (5 of 5), the goals check 8 of 8 (cells added,
removed, resized and moved 0, nets rerouted 17 of at most 17, hold +12.853 ps against +10 ps), and the
record check 16 of 16 against ``runs/signoff.csv``.

The lock check had nothing to compare in this run: the clone stood in a folder without the locked files
beside it, and the check then reports not applicable rather than failing. ``signoff run
signoff/bshe_eco.toml --only lock`` in a second fresh clone of the same commit, placed beside the locked
files and with an output folder of its own, passed (``0 of 1 locked files are missing or changed``;
``excerpts/024-lock.txt``). The whole run was not repeated for this, since the lock check reads only the
limits file, which that clone shares byte for byte.

Every own check passed on the ECO database: the product rule figures 0.000 um, 0 and 0, the SLVT share
3.7%, insertion delay, skew and clock slew in both modes at SS, TT and FF (``clk`` 280.3 ps and
``cfg_clk`` 271.6 ps at SS), the scan shift through all 32 chains (chain 11 with 504 flip-flops), the
abstract LEF against the layout, the five timing models against the block's own paths (worst 4.42 ps, at
most 5), both equivalence steps (``EQUIVALENT``, exit 0, certificates accepted) and the four-state reset
check from an unknown and from a random start.

The equivalence check's time was recorded because it was not repeatable in 1.1 (run record 021, 3,976 s
without an answer inside the release run). With the synthesis stages as hints the first step took about
26 s and the second about 108 s, read from the job files' and logs' times.

The mutant check drew from the patched RTL and passed (28 of 30 in all, 18 of 20 in control logic). Its
survivors are the emitter's ``queue_count_q[3]`` and the header's ``info_seen_q`` and ``tree_kind_q``
mutants of 1.1, and one that the 1.1 draw did not take: ``rst_n_core`` stuck at 1 in the reset of the
sequencer's ``div_step_q``. That one was proved to change no output of the sequencer (``make
mutant-proofs``, task ``div_step_reset``, 2.7 minutes; its check ``div_steps_eleven`` fails at step 71 as
it must), in a commit after the release commit that changes only the proofs and documents.

Against 1.1
-----------

1.1 is run record 021 (commit 3d95791), 1.2 this run (commit aa20e62). Slack is the worst item of each
mode and corner in the runs' ``report.json``.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup 1.1 (ps)
     - Setup 1.2 (ps)
     - Hold 1.1 (ps)
     - Hold 1.2 (ps)
   * - func
     - SS
     - +44.0
     - +44.0
     - +38.8
     - +38.9
   * - func
     - TT
     - +228.2
     - +230.1
     - +24.4
     - +25.7
   * - func
     - FF
     - +299.6
     - +298.5
     - +12.9
     - +12.9
   * - shift
     - SS
     - +5,526.0
     - +5,528.6
     - +38.5
     - +38.9
   * - shift
     - TT
     - +5,658.1
     - +5,658.0
     - +25.7
     - +25.7
   * - shift
     - FF
     - +5,726.3
     - +5,727.4
     - +12.8
     - +12.9

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1, run 021
     - 1.2, run 024
   * - cells in the final database (sign-off count)
     - 98,052
     - 98,052 (cells added, removed, resized and moved: 0)
   * - spares used by the ECO
     - none
     - 7 in ``u_cfg``: ``spare_u_cfg_0_gate3`` (AND3x1, 135.162, 174.960), ``_buffer`` (BUFx2, 134.892,
       174.690), ``_and2`` (AND2x2, 135.216, 174.420), ``_or2`` (OR2x2, 135.162, 174.690), ``_nand2``
       (NAND2x1, 134.568, 176.040), ``_inverter`` (INVx1, 134.730, 174.690), ``_flop`` (SDFHx1, 135.540,
       174.690); places in um
   * - nets rerouted (frozen check)
     - none
     - 17 (goal: at most 17)
   * - wire of the changed nets (ECO report)
     - 292.7 um
     - 392.9 um (+100.2 um)
   * - wire length (sign-off)
     - 570,975.6 um
     - 571,075.0 um (+99.4 um)
   * - vias
     - 931,825
     - 932,085
   * - frozen: base layers, placement, pins, pin order, outline
     - not frozen
     - 5 of 5 kept
   * - synthesized cells (sign-off count of the design's own synthesis)
     - 78,167
     - 78,380 (the patched RTL)
   * - timed endpoints
     - 66,524
     - 66,528
   * - power at TT on the workload (``VDD``)
     - 68.584 mW
     - 68.584 mW (internal 45.783, switching 6.274, leakage 1.327; macros 41.839, clock 7.906)
   * - static drop, ``VDD``
     - 1.81% (12.7 mV at ``u_distance_mem``)
     - 1.81% (12.7 mV at ``u_distance_mem``)
   * - static drop, ``VSS``
     - 1.86% (13.0 mV at ``u_distance_mem``)
     - 1.86% (13.0 mV at ``u_distance_mem``)
   * - bench cycles per meta-block, and with back-pressure
     - 28,707 and 28,706
     - 28,707 and 28,706
   * - lines and branches covered
     - 99.49% and 98.44%
     - 99.49% and 98.44%
   * - mutants caught, all and control
     - 93.3% and 95%
     - 93.3% and 90%

The block's supply is one rail pair, so power is given for ``VDD`` as a whole. Power and drop rest on the
SRAMs' typical views, so they are estimates. The synthesized cell count differs because the sign-off's
design synthesis reads the patched RTL; the ECO database itself adds no cell. The changed nets' own
wire grew by 100.2 um by the ECO's report and the whole wire by 99.4 um by the sign-off's count, which
measures from the GDS.

Worst paths
-----------

From the sign-off's reports of this run, listed by ``scripts/worst_paths.py``. The five worst paths of
each list are those of run record 021: setup at SS in the lanes' tree units (``g_lane[4]``, Shannon
length into the Kraft sum, 22 cells, +44.0 ps, as in 1.1), and hold at FF from
``u_sequencer.snap_cmode[0]`` to the serial input of ``g_lane[2].u_lane.u_tree.kraft[10]`` (+12.9 ps, as
in 1.1), then ``scan_in[0]`` to ``g_lane[3].u_lane.u_tree.kraft[1]`` (+13.1 ps, against +14.2 ps in 1.1)
and the lane memories' pins (+14.3 ps, as in 1.1). Why the ``scan_in[0]`` path lost 1.1 ps was not
looked into in this run; it keeps the +10 ps goal (run record 025 gives the reason).

What this run does not show
---------------------------

- The lock check's comparison ran in a separate ``--only lock`` run, not inside the release run.
- The DRC deck ran on 92 of the die's 460 windows (the release draw), the SRAMs are black boxes, and the
  kit has no LVS deck, as in 1.1.
- The rtl check leaves four compare points to random cycles, as in 1.1.
