Verification
============

The block is verified against a reference model of the encoding. The model (``model/``) was written from
the specification before the RTL, and the testbench (``tb/``) was written from the specification and the
interface page by an engineer who did not write the RTL. The testbench compares every output word with
the model's, so the output is checked bit for bit, and the model's output is itself decoded by the
reference decoder.

Model
-----

``tests/test_model.py`` wraps the model's meta-blocks in a Brotli stream and decodes it with the
``brotli`` package, comparing with the source data. It covers the review cases at 4, 5 and 12 lanes,
random streams at 4 to 12 lanes, tree completeness and the length limit, the code tables and the
malformed-input rules. It also checks that the committed vector files equal a fresh generation, and that
a flipped bit makes the decode fail. The generator ``tests/cases/gen_cases.py`` writes web-like text of
its own, turns it into entries with a greedy match finder, and writes the testbench's vectors at
``LANES`` = 5.

Two kinds of meta-block in the vectors cannot be decoded and are compared with the model only: a
meta-block of one literal entry (in ``review`` and ``short_after_long``), and one group with every
distance code from 16 to 63 and random extra bits.

Testbench
---------

The runs are listed in the Testbench page under ``tb/``. ``signoff`` runs them in Verilator on the RTL and on both
netlists, and with mutants and coverage. The workload run gives the throughput figure.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - cycles per meta-block, workload, 5 lanes
     - 28,707 (goal 36,000)
     - bench ``workload``, sign-off run record 019
   * - cycles per meta-block, ``m_axis_tready`` low every third cycle
     - 28,706 (bound 36,000)
     - bench ``backpressure``
   * - lines covered
     - 99.5%
     - sign-off run record 019
   * - branches covered
     - 98.4%
     - sign-off run record 019
   * - mutants caught
     - 28 of 30, and 19 of 20 in control logic
     - sign-off run record 019

``tests/xprop`` is a short four-state simulation in which no control output may be unknown once both
resets have ended, from an unknown start and from a random start.

Mutants that survive
--------------------

Three mutants of the draw survive. ``make mutant-proofs`` (outside CI, ``tests/proofs``) proves that the
two in the header writer change nothing that the block puts out. The third changes only when words leave.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no test kills it
   * - ``bshe_header.sv`` 755, bit 3 of ``info_seen_q + 1`` stuck at 1
     - The counter is read only in one state, where both versions reach 9 in the same cycle. The proof
       pairs the header with a patched copy on free inputs, from all-zero registers, and every header
       output is equal in every cycle (SBY, scorr and pdr).
   * - ``bshe_header.sv`` 595, ``issue`` stuck at 1 in the logic of ``tree_kind_q``
     - It clears ``tree_kind_q`` a few cycles early while the header waits for output credit, so the
       header's ``ext_addr``, ``aux_tree_sel`` and ``aux_len_sel`` do change in those cycles. The lanes
       take ``ext_addr`` only with an ``ext_valid`` bit, and the aux tree builder uses the two selects
       only to pick its answers. The proof compares ``ext_addr`` under ``ext_valid`` and the answers
       that the selects pick, and every other output in every cycle. The two reader facts were read in
       the RTL, not proved.
   * - ``bshe_emit.sv`` 777, ``queue_count_q[3]`` stuck at 1
     - The emitter then offers an empty put when its queue is empty. The packer takes it and changes
       nothing, so under back-pressure a later word leaves one or more cycles later (in ``stalls``
       seed 2, word 1,517 is taken 4 cycles later). The words, their order and the meta-block intervals
       are unchanged, also in the ``backpressure`` run, and the interface page gives no per-word
       latency, so no check that follows from it can see the change.

Each proof's target also runs a bad mutant that does change an output, and fails unless that one is
found.

Weaknesses
----------

- The emitter mutant above survives.
- The mutant proofs hold at ``LANES`` = 5 and for the header alone. Unknown reads of the package's
  lookup tables are taken as zero in both copies.
- The sign-off's rtl check leaves four compare points (bit 1 of ``u_header.bl_count_q[1]`` to ``[4]``,
  each a count of 16 compares) to 64 random runs of 20,000 cycles, because its proof stops at the
  check's conflict budget. That adds about 90 minutes to a whole run (run records 017 to 019). The project's own equivalence check proves the
  same netlist equal to the RTL.
- The equivalence job still lets an unknown of the reference match any netlist value, because the
  reference keeps unknowns from case defaults and from indexed part-selects whose index is wider than
  their vector (in the lanes, the reverse unit, the header and the emitter). The RTL does not bound
  those indices, and no run checks them. The aux tree builder's array reads, which the reference
  flagged as able to pass their arrays' ends, no longer give any (design review item C5).
- Nothing checks the block at lane counts other than 5 on RTL, except the model at 4 to 12 lanes and
  the RTL units' own benches, which are not kept in the project.
- The ``STATUS`` bits are not checked in the reset runs, near meta-blocks of more than 2,048 entries
  or near meta-blocks left with no entries. A write one edge after the first entry of a meta-block that
  waits for the encoder is not timed.
- Scan is checked by the scan shift simulation of the final netlist only; the change from shift back to
  functional mode is not simulated.
