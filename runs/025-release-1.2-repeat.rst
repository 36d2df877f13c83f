025 Release sign-off of 1.2 repeated beside the locked limits; the equivalence check's time in five runs
=========================================================================================================

Why
---

In the release run of 1.2 (run record 024) the lock check had nothing to compare, because the clone stood
in a folder without the locked files beside it. Its comparison ran in a separate ``--only lock`` run. This
run repeats the whole release target on the same commit from a clone that stands beside the locked files,
so that the lock check compares them inside the release run. Nothing in the repository changed for it.

What ran
--------

``make -k signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit aa20e62 (tag ``v1.2``) with an
empty ``build/`` (a link to a new folder under ``/var/cache``), at the Makefile's pinned 8 threads for the
flow and 8 jobs for the sign-off. Beside it ran only the equivalence series below (one job at a time, for
the first 25 minutes) and small jobs. The target took 15,330 s (4 h 16 min) of wall time and exited 0. The sign-off
run began at 16:55 and its last check, rtl, ended 11,472 s into it (9,967 s in run 024), which is
most of the difference in wall time.

Both databases came out byte for byte as in runs 021 and 024: the 1.1 final DEF has md5
13006bd24abd85b1832d9ab44994f78c and the ECO final DEF df4187aeb6e40124ea981f146c9308ac. The ECO's list
of used spares and its chain report equal those of run 024.

The summary lines are in ``excerpts/025-signoff-release.txt``.

Result
------

The sign-off run ended ``SIGNOFF PASS bshe_eco: 30 passed; not applicable: antenna, rebuilt, levels,
faults``. The lock check passed inside the release run (``0 of 1 locked files are missing or changed``),
which is the one difference from run 024's 29 passes. The frozen check passed (5 of 5), the goals check 8
of 8 (cells added, removed, resized and moved 0, nets rerouted 17 of at most 17, hold +12.853 ps against
+10 ps), the mutant check 28 of 30 in all and 18 of 20 in control logic with the same four survivors,
and the rtl check 7 of 7 with the same four compare points on random cycles.

Every figure that the record check compares matched ``runs/signoff.csv`` (16 of 16). The figures of
``report.json`` equal those of run 024 (every one of the 94 figures but ``rtl_simulation_s``, the bench's run time, 87.9 s
against 88.1 s; every item's text is the same but for the build folder's name), so the table of run record 024 against 1.1 stands for
this run as well.

The project's own checks passed on the ECO database as in run 024: the product rule figures 0.000 um, 0
and 0; SLVT, insertion delay, skew and clock slew, scan shift, abstract and the five models; both
equivalence steps (``EQUIVALENT``, exit 0), the first in 30 s and the second in 130 s by the times of
their job files and logs; and the four-state reset check.

The equivalence check's time
----------------------------

The 1.1 check was not repeatable in run time (run record 021). While this run was building, both steps
of the ECO's equivalence were run five times one after another on the build of run 024 (same commit, same
netlists), each from an empty job folder, with the load of this run on the machine (load average 3.9 to
7.3 on 15 cores):

.. list-table::
   :header-rows: 1

   * - Run
     - Step 1, patched RTL against its synthesis (s)
     - Step 2, that netlist against the ECO netlist (s)
   * - 1
     - 34
     - 138
   * - 2
     - 32
     - 114
   * - 3
     - 35
     - 138
   * - 4
     - 33
     - 104
   * - 5
     - 28
     - 102

Every run ended ``EQUIVALENT`` (exit 0) with the certificate accepted. With run 024 (about 26 s and 108
s) and this run (30 s and 130 s), seven runs of each step took 26 to 35 s and 102 to 138 s. The times
include the make recipe's library copy and, for step 1, the reference elaboration. The series was run on
the ECO's two steps only; the 1.1 check with hints has its five runs of 38 to 42 s in run record 021.

The ``scan_in[0]`` hold path
----------------------------

Run record 024 left open why the FF hold slack of ``scan_in[0]`` to
``g_lane[3].u_lane.u_tree.kraft[1]`` went from +14.2 ps (1.1) to +13.1 ps (1.2). Its reports of both runs
were read. The data path (three buffers, 49.5 ps) and the capture clock (176.3 ps at the register) are the
same in both. What moved is the launch: the port's input delay is set against the register whose clock
arrival, taken midway between early and late, is nearest the mean (the sign-off's port budget helper, as
the constraints use it), and the hold path starts at that register's early arrival. In 1.2 the helper
picks another register at every mode and corner (``effective.sdc`` of each timing run; at FF, func:
``u_emit.queue_q[7][102]`` in 1.1, ``g_lane[4].u_lane.u_tree.shannon_q[14]`` in 1.2), whose early
arrival is 154.2 ps against 155.3 ps, which is the 1.1 ps. The ECO adds one register on a ``cfg_clk`` leaf
and changes 17 nets; which of these moved the mean, and by how much, was not printed. Every input port
timed against ``clk`` shares that reference register, so all move together; the hold goal of +10 ps
holds.

What this run does not show
---------------------------

- The DRC deck ran on 92 of the die's 460 windows (the release draw), the SRAMs are black boxes, and the
  kit has no LVS deck, as in runs 021 and 024.
- The rtl check leaves four compare points to random cycles, as in runs 021 and 024.
- Seven runs of each equivalence step do not bound its time in general; CI keeps its wall-clock limit.
