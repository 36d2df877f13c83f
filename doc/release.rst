Release
=======

Release 1.0
-----------

Release 1.0 is the ``bshe`` slice at ``LANES`` = 5 that commit 1fb14ac builds. The whole run of record
019, ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of that commit, ended
``SIGNOFF PASS`` with the release bars: nothing stood open in ``signoff/pending`` or ``tb/pending``.
Later commits change only the documents and the run records.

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
