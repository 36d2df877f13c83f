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

The runs are listed in ``tb/README.rst``. ``signoff`` runs them in Verilator on the RTL and on both
netlists, and with mutants and coverage. The workload run gives the throughput figure.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - cycles per meta-block, workload, 5 lanes
     - 28,707 (goal 36,000)
     - sign-off run 012
   * - lines covered
     - 99.5%
     - sign-off run 012
   * - branches covered
     - 98.6%
     - sign-off run 012
   * - mutants caught
     - 28 of 30, and 19 of 20 in control logic
     - sign-off run 012

``tests/xprop`` is a short four-state simulation in which no control output may be unknown once both
resets have ended, from an unknown start and from a random start.

Mutants that survive
--------------------

Three mutants of the draw survive. Two were shown by a proof to change no output, outside the project's
files, on the RTL at commit ebf6fb4. The third changes only when words leave.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no test kills it
   * - ``bshe_header.sv`` 755, bit 3 of ``info_seen_q + 1`` stuck at 1
     - The counter is read only in one state, where both versions reach 9 in the same cycle. A proof
       with a shadow counter (abc pdr) showed it.
   * - ``bshe_header.sv`` 595, ``issue`` stuck at 1
     - It moves a reset of ``tree_kind_q`` a few cycles earlier while the header waits for output
       credit, and nothing reads that register in those cycles. A two-copy proof (abc dprove) showed it.
   * - ``bshe_emit.sv`` 777, ``queue_count_q[3]`` stuck at 1
     - The emitter then offers an empty put when its queue is empty. The packer takes it and changes
       nothing, so under back-pressure a later word leaves one cycle later. The words are equal, and
       the specification gives no cycle-exact latency, so the bench cannot see it.

Weaknesses
----------

- The aux tree builder reads five arrays with indices that the RTL does not hold inside the array
  (``len_q``, ``bl_count_q``, ``last_q``, ``cl_hist_q``, ``next_code_q``). No run has shown an index
  out of range, but the equivalence job must let any netlist value stand for the RTL's unknown there.
- Nothing checks the block at lane counts other than 5 on RTL, except the model at 4 to 12 lanes and
  the RTL units' own benches, which are not kept in the project.
- The bench does not check throughput under back-pressure, the ``STATUS`` busy and fill bits during
  traffic, ``ERROR_COUNT`` saturation, a register write in the same cycle as a meta-block's first entry,
  or ``awvalid`` and ``wvalid`` presented apart.
- Scan is checked by the scan shift simulation of the final netlist only; the change from shift back to
  functional mode is not simulated.
