Release
=======

Release 1.0
-----------

Release 1.0 is the ``bshe`` slice at ``LANES`` = 5 as the commit that passes the whole sign-off builds
it. It is prepared but not yet released: the last whole run (record 018, ``make signoff`` from a clean
checkout of commit 06db845) ended ``SIGNOFF FAIL`` on the record check alone, because the new
back-pressure figure was missing from ``runs/signoff.csv``. The figure is recorded since, and nothing
that the layout or the views depend on has changed. The release is made when a whole run on the
release commit ends in ``SIGNOFF PASS``, and this page then names that commit and run.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Layout and views
     - built from a clean checkout of commit 06db845 (run record 018); the final DEF is byte for byte
       that of run record 017
   * - RTL
     - frozen at ebf6fb4, with the aux tree builder's decoded reads of b424e0f
   * - Sign-off
     - run record 018: 28 checks passed, record failed on the missing figure
   * - Own checks
     - all passed in run record 018 (excerpts/018-own-checks.txt)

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
- The DRC deck ran on 92 of the die's 460 windows, and ASAP7 has no antenna rules.
- Hold at the fast corner is +4.5 ps at the input stream's port registers with a minimum input delay of
  0 ps. A chip that times the slice flat should expect a few picoseconds less.
- The sign-off's rtl check leaves four compare points to random cycles. The project's equivalence check
  proves the final netlist equal to the RTL.
- One mutant survives (the emitter's ``queue_count_q[3]``), as the verification page explains.
- The lane count is 5, not the planned 8, so the slice has 9 SRAMs rather than 12 (run record 007).
