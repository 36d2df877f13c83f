035 Release run of 1.4
======================

Why
---

Run record 034 mended the AXI4-Lite handshake, laid the new netlist out and chose the port clock buffers
from three layouts judged by the sign-off's power, clocks and slack checks. This is the whole sign-off with
the release bars of the commit that becomes release 1.4.

What ran
--------

``make -k signoff SIGNOFF_FLAGS=--release`` on commit 772c430, in a fresh clone beside the locked files
with an empty ``build/``, at the Makefile's pinned 8 threads and 8 sign-off jobs. ``make reference`` built
the 1.2 reference from a worktree of aa20e62. The flow built the same final DEF, byte for byte, as the
chosen layout of run record 034 (md5 ec46cee57631db8a113b511d4a3f8b5e). The project's own checks and the
mutant proofs also ran on that layout in a worktree, one after another, while this run went, so the run
did not have the machine alone. A first start of this run on commit 4ea2723 was stopped while it built the
reference, and is not counted. The summary lines are in ``excerpts/035-release-signoff.txt`` and
``excerpts/035-own-checks.txt``.

Result
------

``SIGNOFF PASS bshe: 30 passed; not applicable: antenna, rebuilt, levels, faults``, with the release
bars. The lock check compared the locked limits and the pending list inside the run, nothing stood in
``signoff/pending``, and the record check passed 16 of 16 items against ``runs/signoff.csv`` of run record
032, which this run did not write again. The goals held: 83,987 placed cells (at most 88,000), 12,604 um2
of cells (at most 13,100), 68.083 mW (at most 68.584, leakage 1.307 mW recorded), hold +11.15 ps (at least
+10), the throughput and the die area. The rtl check proved every output, register, clock, reset and
macro input equal to the RTL, the mutant check caught 28 of 30 and 20 of 20 in control logic, and
coverage was 99.49% of lines and 98.54% of branches.

The whole target took 6,536 s and ended with exit 0: every own check passed. The port skew check gave
14.6, 8.2 and 7.7 ps at SS, TT and FF (at most 30), the insertion delay 325.7 ps for ``clk`` and 279.7 ps
for ``cfg_clk`` at SS (at most 380 and 450), the SLVT share 4.5%, the scan shift 32 chains of at most 503
flops, the equivalence of the final netlist with the RTL EQUIVALENT, the abstract LEF against the layout
and against the 1.2 reference 0 differences, the five timing models a worst difference of 0.44 ps (at most
5), the fill logic 0 of 100 buffer input drivers outside the channel, the hold buffers 2,486 (at most
4,500), and the rule figures, the floorplan check and the four-state reset check passed. The worst setup
path runs from the sequencer's phase register to the header's ``local_q[5]`` (+42.6 ps, 28 cells), and the
worst hold is a scan link from the reverse unit into the sequencer (+11.2 ps at FF).

``make mutant-proofs`` on the same RTL gave what it gives on 1.3: nineteen tasks ended as they must, and
``tree_kind_ntrees`` reached its 900 s without an answer, so the target failed.

Against release 1.3
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4, this run (772c430)
     - 1.3, run record 033
   * - Hold buffers (own check) and their area
     - 2,486, 155.3 um2
     - 2,200, 136.2 um2
   * - Placed cells, cell area
     - 83,987, 12,604.3 um2
     - 83,632, 12,596.1 um2
   * - Power at TT on the workload, leakage
     - 68.083 mW, 1.307 mW
     - 68.431 mW, 1.306 mW
   * - Setup, func, at SS, TT, FF
     - +42.6, +245.8, +314.6 ps
     - +54.6, +234.1, +285.9 ps
   * - Hold, func and shift, at SS, TT, FF
     - +25.7, +16.6, +11.2 ps
     - +24.3, +18.4, +11.5 ps
   * - Insertion delay at SS, ``clk`` and ``cfg_clk``
     - 325.7 and 279.7 ps
     - 297.5 and 264.0 ps
   * - Port registers from the mean arrival, SS (own check)
     - 14.6 ps
     - 23.2 ps
   * - Static drop, VDD and VSS
     - 1.77%, 1.82%
     - 1.75%, 1.80%
   * - Wire length
     - 564,231 um
     - 574,138 um
   * - Write dropped at the first edge of a bus reset
     - not carried out
     - carried out with the lines' address and data

The insertion delay rose by 28 ps at SS. The tree of this placement has five levels of branches on
``clk`` where 1.3's had four, and still stays 54 ps under its limit.

Not checked here
----------------

CI ran after this run on the landed commit (README).
