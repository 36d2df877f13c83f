Release
=======

Release 1.4
-----------

Release 1.4 mends the AXI4-Lite handshake. Release 1.3 and the releases before it take a write as
complete whenever ``awready`` is high, and a read whenever ``arready`` is high. A master that drops
``awvalid`` and ``wvalid`` as its reset begins, as the AMBA AXI protocol specification requires in section
A3.1.2, therefore still has its write carried out at the first edge that samples ``s_axil_aresetn`` low,
from whatever the address and data lines show there. A write to ``ERROR_COUNT`` there clears the count,
and one to ``CONTEXT_MODE`` changes the mode of a meta-block whose first entry is accepted at that edge.
Release 1.4 completes a write only at an edge where ``awvalid``, ``wvalid``, ``awready`` and ``wready``
are all high, and a read where ``arvalid`` and ``arready`` are (interface page, Access rules), and the
bench run ``reset_abandon`` shows both cases. Nothing else in the RTL changed.

The new netlist was laid out with the flow of 1.3 on the outline and pins of 1.2, with two changes that its
placement called for (run record 034). The clock tree stage takes an SRAM leaf that the tree builder hangs
at the head of a gated tree onto the nearest branch net below it, and the port registers that no nearby
leaf serves get ``BUFx12f`` leaf buffers, with up to eight moves onto each leaf, so that they stay within
30 ps of the mean clock arrival (specification, Hold plan). Release 1.4 is commit 772c430: ``make -k
signoff SIGNOFF_FLAGS=--release`` from a clean checkout of it ended ``SIGNOFF PASS`` with 30 checks, the
lock and record checks among them, and exit 0 with every own check passing (run record 035). Its database
holds 83,987 cells with 12,604 um2 and 2,486 hold buffers, draws 68.083 mW, and keeps setup +42.6 ps at
SS and hold +11.15 ps at FF. To rebuild it, check out 772c430 and run ``make signoff``; the database is
``build/flow/final.def`` (md5 ec46cee57631db8a113b511d4a3f8b5e).

Release 1.3 and the releases before it carry the handshake fault. It shows only where the bus reset
begins in the cycle in which ``awready`` is high, so that the first edge that samples it low meets a
write that the master has dropped.

Release 1.3
-----------

Release 1.3 is the design of release 1.2 laid out again on the same outline and pins, with most of the
hold buffers of 1.1 and 1.2 taken back (specification, Layout flow, Hold plan). In it the ``ERROR_COUNT``
clear of 1.2 is part of the RTL and the testbench: the merge commit c60f6e9 made ``rtl/`` the 1.1 RTL
with the 1.2 RTL patch applied and ``tb/bshe_tb.sv`` the 1.1 testbench with the 1.2 bench patch applied,
byte for byte the patched copies that 1.2 synthesized and simulated, and the header mend followed. The
ECO's patches, its script and its sign-off
configuration left main with the commit that merged them. ``make signoff`` signs off the database that the flow builds
from the merged RTL with ``signoff/bshe.toml``, and builds only one earlier release, the 1.2 reference
for the outline and pins (specification, Layout flow).

The plan's margins were measured on the 1.2 database (run record 026) and again on the first 1.3 layout
(run record 029), after a review of the plan (design review, Hold plan). Release 1.3 also mends the
header for a uniform context map, which release 1.2 writes against RFC 7932, section 7.3 (specification,
Meta-block header), and asks the tree builder for leaf clusters of up to 40 sinks, with the port registers
moved to leaves near the mean arrival (specification, Hold plan), so that its clock tree draws less than
1.2's. The whole sign-off with ``--record`` of commit 812df63 (run record 032) ended ``SIGNOFF PASS`` with 29
checks, and its one failing own check, the fill logic check, counted the tree's driver of the entry
buffers' clock pins and was mended in commit 3f4d1da. Release 1.3 is commit c473a37: ``make -k signoff
SIGNOFF_FLAGS=--release`` from a clean checkout of it ended ``SIGNOFF PASS`` with 30 checks, the lock and
record checks among them, and exit 0 with every own check passing (run record 033). Its database holds
83,632 cells with 12,596 um2 and 2,200 hold buffers, draws 68.431 mW, and keeps setup +54.6 ps at SS and
hold +11.48 ps at FF. To rebuild it, check out c473a37 and run ``make signoff`` (about an hour and a half
at 8 threads); the database is ``build/flow/final.def`` (md5 5fc20d7f3d530267cdea878501683906).

Release 1.2 and the releases before it carry the header's fault: with ``CONTEXT_MAP_LO`` and
``CONTEXT_MAP_HI`` at their reset value 0, or all 1, a decoder that checks RFC 7932, section 7.3 rejects
their meta-blocks. Software that writes a map that holds both values gets correct streams from them.

The repository keeps no tags, so each release is named by its commit.

Release 1.2
-----------

Release 1.2 lets software clear ``ERROR_COUNT`` with a write to 0x18 (interface page, Registers). It is a
metal-only ECO on the routed 1.1 database: seven spare cells of the set in ``u_cfg`` and 17 nets change,
and every cell of 1.1 keeps its kind, size and place (ECO page of commit aa20e62). At that commit ``make signoff`` builds the 1.1 database,
applies the ECO and signs off the ECO database with ``signoff/bshe_eco.toml``.

Commit aa20e62 is release 1.2. The whole run of record 024, ``make -k signoff
SIGNOFF_FLAGS=--release`` from a clean checkout of that commit with an empty ``build/``, rebuilt the 1.1
database (final DEF byte for byte that of run record 021) and the ECO database (byte for byte that of run
record 023's fourth decode), ended ``SIGNOFF PASS`` for ``signoff/bshe_eco.toml`` and exited 0 with every
own check passing on the ECO database. Run record 025 repeated that whole run on the same commit from a
clone beside the locked limits, so that the lock check compared them inside the run: ``SIGNOFF PASS``,
30 checks passed, both databases and every sign-off figure as in run 024. Later commits change the
mutant proofs and the documents only.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Commit
     - aa20e62dfed9426d79cea2095b56fb0561828c5e
   * - Layout and views
     - the 1.1 database of commit 3d95791 with the ECO of ``eco/error_clear.tcl``: seven spares of
       ``u_cfg`` and 17 nets, every other cell and wire of 1.1 kept (ECO page of commit aa20e62); built from a clean
       checkout of aa20e62 in run record 024, final DEF md5 df4187aeb6e40124ea981f146c9308ac
   * - RTL
     - the 1.1 RTL with ``eco/rtl.patch`` (``ERROR_COUNT`` cleared by a write, interface page); the bench
       with ``eco/bench.patch``
   * - Sign-off
     - run record 024, ``signoff run signoff/bshe_eco.toml --release``: ``SIGNOFF PASS``, 29 checks
       passed, lock, antenna, rebuilt, levels and faults not applicable; frozen 5 of 5, goals 8 of 8
       (cells added, removed, resized and moved 0, nets rerouted 17, hold +12.853 ps), record 16 of 16
       (summary lines in ``runs/excerpts/024-signoff-release.txt``). The lock check compared nothing in
       that clone, which had no locked files beside it, and passed in an ``--only lock`` run from a
       second clone of the same commit (``runs/excerpts/024-lock.txt``). Run record 025, the same
       whole run from a clone beside the locked limits: ``SIGNOFF PASS``, 30 checks passed (lock
       included), antenna, rebuilt, levels and faults not applicable, every figure as in run 024
       (``runs/excerpts/025-signoff-release.txt``)
   * - Own checks
     - all passed in both runs (``runs/excerpts/024-own-checks.txt`` and ``025-own-checks.txt``); the
       equivalence steps took about 26 s and 108 s in run 024 and 30 s and 130 s in run 025

Against 1.1 the ECO moved no worst slack by more than 2.6 ps (setup in shift mode at SS, to
+5,528.6 ps), kept hold at +12.9 ps at FF, added
100.2 um to its 17 nets' wire and left power (68.58 mW) and static drop (1.81% on ``VDD``, 1.86% on
``VSS``) as they were (run record 024 gives the table).

Known limitations of 1.2 are those of 1.1 below, with these changes:

- The rtl check now ends 9,967 s and 11,472 s into the run (run records 024 and 025).
- The mutant check draws from the patched RTL: 28 of 30 and 18 of 20 in control logic, with one new
  survivor in the sequencer's divider reset, which the mutant proofs show changes no sequencer output
  (Verification page).

Rebuilding 1.2
~~~~~~~~~~~~~~

Check out commit aa20e62 into a clean folder with an empty ``build/`` and run ``make -k signoff
SIGNOFF_FLAGS=--release``: it builds the 1.1 database, applies the ECO and signs off the ECO database with
``signoff/bshe_eco.toml``, in about four hours (3 h 46 min and 4 h 16 min in run records 024 and 025).
``make eco-layout`` alone builds the 1.2 database in about five minutes. For the lock check to compare the
locked limits, the checkout must stand where the sign-off command finds them, as in run record 025.

Rebuilding 1.1
~~~~~~~~~~~~~~

Commit 3d95791 is release 1.1. A clean checkout of it with an empty ``build/`` rebuilds the 1.1 database
with ``make signoff SIGNOFF_FLAGS=--release``; commit aa20e62 builds the same database (byte for byte, run
record 024) and signs it off with ``make signoff-1.1``.

Release 1.1
-----------

Release 1.1 is the same RTL, outline, pins and constraints as 1.0, laid out again. The fill logic stands
in the channel between the entry buffers, every endpoint keeps at least +10 ps of hold in both modes and
at every corner, and 36 sets of spare cells stand in every unit for metal-only changes. Commit 3d95791
builds it. The whole run of record 021, ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout
of that commit, ended ``SIGNOFF PASS`` with the release bars, and the project's own checks passed on the
same database, the equivalence check on a later run of its target. Later commits change the documents,
the run records, and the synthesis and equivalence job so that the job reads the synthesis stages as
hints; that change leaves the netlist and the final DEF byte for byte as they are.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Commit
     - 3d95791
   * - Layout and views
     - built from a clean checkout of 3d95791 (run record 021); the final DEF is byte for byte the one of
       the layout that run record 020 recorded
   * - RTL
     - as in 1.0: frozen at ebf6fb4, with the aux tree builder's decoded reads of b424e0f
   * - Sign-off
     - run record 021, ``signoff run signoff/bshe.toml --release``: ``SIGNOFF PASS``, 29 checks passed,
       frozen, antenna, rebuilt, levels and faults not applicable, the goal of +10 ps hold met at
       +12.8 ps (summary lines in ``runs/excerpts/021-signoff-release.txt``)
   * - Own checks
     - all passed on the database of run record 021 (``runs/excerpts/021-own-checks.txt``), the fill
       logic check among them; the equivalence check gave no answer inside that run (3,976 s) and passed
       when run again in the same build on the same netlist (102 s)

Against 1.0 the margin cost about 11,800 hold buffers, 986 um2 of cell area (7.7%) and 10 ps of setup
slack at SS. Wire length rose by 0.6%, and the power read 0.2 mW lower (run record 021).

Known limitations of 1.1:

- The SRAMs have typical views only. Every path through an SRAM, the power and the static drop are
  estimates at every corner.
- The GDS holds the SRAMs as empty cells, which the chip's merge must fill. LVS took them as black boxes
  with their LEF pins.
- The DRC deck runs on a sample of the die's windows, and ASAP7 has no antenna rules. On
  this database the release draw and four draws with other seeds checked 246 of the 460 windows, and all
  passed (run record 021).
- ASAP7 has no LVS deck. The sign-off's lvs traced the GDS's metal and vias to the cells' pins and
  extracted no device.
- The sign-off's rtl check leaves four compare points to random cycles. The project's equivalence check
  proves the final netlist equal to the RTL, but at 3d95791 its run time is not repeatable: a run
  without an answer fails it, as in run record 021. Later commits give it the synthesis stages as hints
  (Verification page, Weaknesses).
- One mutant of the sign-off's draw survives (the emitter's ``queue_count_q[3]``, which changes when
  words leave, Verification page), and the mutant check
  with seed 11 stays below its bar on four survivors without an answer (Verification page).
- The lane count is 5, not the planned 8, so the slice has 9 SRAMs rather than 12 (run record 007), and
  the final database holds 98,052 cells against the planned 80,000, 15,265 of them hold buffers.

Rebuilding 1.0
~~~~~~~~~~~~~~

Release 1.0 stays buildable from its commit: check out commit 1fb14ac into a clean
folder with an empty ``build/`` and run ``make signoff SIGNOFF_FLAGS=--release``. That commit carries
its own ``runs/signoff.csv``, so the record check compares the figures of run record 019.
The 1.1 flow is not needed for it: every file that 1.0 builds from is in that commit. It has not been
rebuilt since run record 019; a clean checkout of 83a8fbd, whose layout and checks are those of 1.0,
ended ``SIGNOFF PASS`` with the figures of run record 019 on another machine of this kind.

Release 1.0
-----------

Release 1.0 is the ``bshe`` slice at ``LANES`` = 5 that commit 1fb14ac builds. The whole run of record
019, ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of that commit, ended
``SIGNOFF PASS`` with the release bars: nothing stood open in ``signoff/pending`` or ``tb/pending``.
Its later commits up to 1.1 changed the layout flow, the checks and the documents, not the RTL.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Commit
     - 1fb14ac
   * - Layout and views
     - built from a clean checkout of 1fb14ac (run record 019); the final DEF is byte for byte that of
       run records 017 and 018
   * - RTL
     - frozen at ebf6fb4, with the aux tree builder's decoded reads of b424e0f
   * - Sign-off
     - run record 019, ``signoff run signoff/bshe.toml --release``: ``SIGNOFF PASS``, 29 checks passed,
       frozen, antenna, rebuilt, levels and faults not applicable (summary lines in
       ``runs/excerpts/019-signoff-release.txt``)
   * - Own checks
     - all passed in run record 019 (``runs/excerpts/019-own-checks.txt``)

The measured targets are in the README's table, each with the check that gave it. The hand-off views
are built by ``make handoff`` into ``build/handoff`` and listed in the integration notes: GDS, abstract
LEF and pin table, Liberty models (functional mode at SS, TT and FF, scan shift at SS and FF), netlist,
SPEF, the SDC of each mode and the product rule report. None of them is committed.

Known limitations
-----------------

- The SRAMs have typical views only. Every path through an SRAM, the power and the static drop are
  estimates at every corner.
- The GDS holds the SRAMs as empty cells, which the chip's merge must fill. LVS took them as black boxes
  with their LEF pins.
- The DRC deck ran on 92 of the die's 460 windows, and ASAP7 has no antenna rules. In those windows
  the sign-off found 41,764 markers in 12 rules that the kit's stock blocks also break (via enclosure
  rules V2.M3, V4.M5, V5.M6 and V7.M8 AUX.2, M1.S.2, LIG.S.4-5, M4 and M5 spacing, LIG.LISD.S.7 and
  V0.S.1) and did not judge them; run record 019 lists the counts.
- ASAP7 has no LVS deck. The sign-off's lvs traced the GDS's metal and vias to the cells' pins (no
  shorts, no opens over 87,230 nets) and extracted no device.
- Hold at the fast corner is +4.5 ps at the input stream's port registers with a minimum input delay of
  0 ps. A chip that times the slice flat should expect a few picoseconds less.
- The sign-off's rtl check leaves four compare points to random cycles. The project's equivalence check
  proves the final netlist equal to the RTL.
- One mutant survives (the emitter's ``queue_count_q[3]``), as the verification page explains.
- The lane count is 5, not the planned 8, so the slice has 9 SRAMs rather than 12 (run record 007).
