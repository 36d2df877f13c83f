033 Release run of 1.3
======================

Why
---

Run record 032 judged the header-mended layout with ``--record`` and left one own check failing, the fill
logic check, on the tree's driver of the entry buffers' clock pins. Commit 3f4d1da mended that check and
the documents followed. This is the release run of the commit that becomes release 1.3.

What ran
--------

``make -k signoff SIGNOFF_FLAGS=--release`` on commit c473a37, in a fresh clone beside the locked files
with an empty ``build/``, at the Makefile's pinned 8 threads and 8 sign-off jobs, with nothing else
running on the machine. The flow built the same final DEF as run records 031 and 032, byte for byte (md5
5fc20d7f3d530267cdea878501683906), and ``make reference`` built the 1.2 reference from a worktree of
aa20e62. The summary lines are in ``excerpts/033-release-signoff.txt`` and
``excerpts/033-own-checks.txt``.

Result
------

``SIGNOFF PASS bshe: 30 passed; not applicable: antenna, rebuilt, levels, faults``, with the release
bars. The lock check compared the locked limits and the pending list inside the run, nothing stood in
``signoff/pending``, and the record check passed 16 of 16 items against ``runs/signoff.csv`` of run record
032. The goals held: 83,632 placed cells (at most 88,000), 12,596 um2 of cells (at most 13,100),
68.431 mW (at most 68.584), hold +11.48 ps (at least +10), the throughput and the die area. Every
figure equals run record 032's.

The whole target took 5,612 s and ended with exit 0: every own check passed on the database. The port
skew check gave 23.2, 13.1 and 7.5 ps at SS, TT and FF (at most 30), the insertion delay 297.5 ps for
``clk`` and 264.0 ps for ``cfg_clk`` at SS (at most 380 and 450), the SLVT share 4.4%, the scan shift 32
chains of at most 503 flops, the equivalence of the final netlist with the RTL EQUIVALENT, the abstract LEF
against the layout and against the 1.2 reference 0 differences, the five timing models a worst difference
of 0.43 ps (at most 5), the fill logic 0 of 103 buffer input drivers outside the channel, the hold buffers
2,200 (at most 4,500), and the floorplan check and the four-state reset check passed. The worst paths are
those of run record 032: setup +54.6 ps into lane 1's tree unit, hold +11.5 ps at a scan input in lane 1's
tree.

Against release 1.2
-------------------

The figures are those of run record 032, which this run repeated, against run record 024:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3, this run (c473a37)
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
   * - Setup, func, at SS, TT, FF
     - +54.6, +234.1, +285.9 ps
     - +44.0, +230.1, +298.5 ps
   * - Hold, func and shift, at SS, TT, FF
     - +24.3, +18.4, +11.5 ps
     - +38.9, +25.7, +12.9 ps
   * - Insertion delay at SS, ``clk`` and ``cfg_clk``
     - 297.5 and 264.0 ps
     - 280.3 and 271.6 ps
   * - Port registers from the mean arrival, SS (own check)
     - 23.2 ps
     - 7.2 ps (run record 031)
   * - Static drop, VDD and VSS
     - 1.75%, 1.80%
     - 1.81%, 1.86%
   * - Wire length
     - 574,138 um
     - 571,075 um
   * - Encoding of a uniform context map
     - ``NTREESL = NBLTYPESL``, RFC 7932, section 7.3 kept
     - ``NTREESL = 2 * NBLTYPESL``, against section 7.3

Not checked here
----------------

CI ran on commit 78d5882 (run record 032's flow) before this run, and again on the landed commit after it
(README).
