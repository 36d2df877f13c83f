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

The ``brotli`` package's decoder does not check that the values of a context map form the interval
[0..NTREES-1] (RFC 7932, section 7.3), so ``tests/header_reader.py`` reads every meta-block's header back
from the output bits on its own, as RFC 7932 gives it (sections 9.2, 9.3, 7.3, 3.4 and 3.5), and fails
wherever a decoder that checks the format would stop: a map outside its interval, an incomplete prefix
code, a symbol outside its alphabet or a run past the map's end. The tests run it on every meta-block of
every case and of the random streams, where it also holds the header's length, MLEN, block types and
context modes to the model's, and each type's map to the partition that ``CONTEXT_MAP_LO`` and
``CONTEXT_MAP_HI`` give. It also reads the first meta-block of streams from the package's own encoder,
whose maps use run lengths and the inverse move-to-front transform, and it is seen to fail on a
hand-written header with NTREESL = 2 and a map of a single value.

The case ``uniform_map`` holds the three literals 'a', 'b' and 'c' in contexts 0 to 2, first with the map
at its reset value 0 and then all ones, and then meta-blocks of three to five literal block types under
each uniform map. The random streams give about a third of their meta-blocks a uniform map.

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
     - bench ``workload``, sign-off run record 032
   * - cycles per meta-block, ``m_axis_tready`` low every third cycle
     - 28,706 (bound 36,000)
     - bench ``backpressure``, sign-off run record 032
   * - lines covered
     - 99.5% (2,558 of 2,571)
     - sign-off run record 032
   * - branches covered
     - 98.5% (1,211 of 1,229)
     - sign-off run record 032
   * - mutants caught
     - 28 of 30, and 20 of 20 in control logic
     - sign-off run record 032

``tests/xprop`` is a short four-state simulation in which no control output may be unknown once both
resets have ended, from an unknown start and from a random start.

Mutants that survive
--------------------

The release draw (the check's default seed) on the RTL of release 1.3 leaves two survivors (run record
031). It caught 28 of 30 mutants over all modules and 20 of 20 in control logic. It also proved two
mutants equivalent on its own (the header's ``kraft_q`` at line 806 and the sequencer's ``div_step_q``
reset at line 293) and set one aside by rule, and drew another in place of each. ``make mutant-proofs``
(outside CI, ``tests/proofs``) proves that the survivor in the header writer changes nothing that the
block puts out. The other, in the emitter, changes when words leave, and the same target proves where it
departs from the original and shows a word that leaves later.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no test kills it
   * - ``bshe_header.sv`` 772, bit 3 of ``info_seen_q + 1`` stuck at 1
     - The counter is read only in one state, where both versions reach 9 in the same cycle. The proof
       pairs the header with a patched copy on free inputs, from all-zero registers, and every header
       output is equal in every cycle (SBY, scorr and pdr).
   * - ``bshe_emit.sv`` 777, ``queue_count_q[3]`` stuck at 1
     - The emitter then offers an empty put (no bits, length 0, not last) whenever its queue is empty.
       The packer takes it and changes nothing. The packer pair of the mutant proofs shows this for
       every packer output in every cycle. While the packer is stalled, though, the empty put holds the
       emitter's output register, so later items leave the queue later and a word can leave one or more
       cycles later. The interface page allows that. See below.

The draws of releases 1.1 and 1.2 left a third survivor, ``issue`` stuck at 1 in the logic of the
header's ``tree_kind_q`` (line 595 of that RTL). Release 1.3 gives that ``S_NTREES`` step a second arm for
a meta-block with one literal tree in all, and its draw takes no mutant of the step. The proof that
``make mutant-proofs`` keeps for it (``tree_kind_ntrees``) had no answer on this RTL (Weaknesses).

We ran the bench on a copy of the RTL with the emitter's mutant applied and logged the cycle of every
word taken. In ``stalls`` seed 2, word 1,517 is taken 4 cycles later and the other 1,669 words in the
same cycles. In ``stalls`` seed 1 and in ``backpressure`` every word is taken in the same cycle, and the
back-pressure figure stays 28,706 cycles. Every word and the order of the words are unchanged. The
interface page gives no latency for a word, and the ``STATUS`` bounds are counted from port events, so no
check that follows from it can see the change. The block's words do not depend on when the emitter reads
its items, because every read and lookup moves down the emitter's pipeline with its valid bit and a
fixed latency, and the memories do not change during the data phase. That was read in the RTL, not
proved.

``make mutant-proofs`` runs three tasks on this mutant (tests/proofs, Empty puts).
``queue_count_bit3`` proves every emitter output equal in every cycle, except that the copy offers an
empty put where the original offers none. This holds up to the first cycle in which the packer is not
ready while the copy offers an empty put and an item waits in the queue. ``queue_count_order`` proves
that the copy's port and spare registers pass on every put that leaves its queue, once and in order, and
that any other put they give the packer is empty. The check ``queue_count_stall`` gives each emitter a
packer of its own and must fail. In its bounded search, header bits stall both packers, and the first put
of a meta-block of three entries reaches the copy's packer one cycle later. At cycle 17 the copy then
leaves a one-cycle gap in ``m_axis_tvalid`` where the original sends its next word. Run alone on four
threads, beside a sign-off run, the three tasks ended as expected in 2.3 minutes (62 s for
``queue_count_bit3``, 139 s for ``queue_count_order`` and 52 s for ``queue_count_stall``).

So the mutant changes when words leave, and at times when the emitter reads. Its output registers add
only empty puts and keep the order of the queue's puts. That the queue's puts, and with them the
packer's words, do not depend on when they leave rests on the reading above and on the bench run. No
bench check can see a gap that the interface page allows, so the mutant stays a survivor.

The mutant check with seed 11
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant check with seed 11 (``signoff run signoff/bshe.toml --only mutants --seed 11``) drew other
mutants of the release 1.1 RTL (run record 021), whose line numbers the table below gives. It ran on its
own, with no other check before it, and asked for nothing further. It drew 30 mutants over all modules
and 20 more in control logic. In the draw over all modules it proved 1 mutant equivalent and set 1 aside,
in control logic it proved 2 equivalent, and it set 20 more aside by rule (RAM pins while idle, unused
reads, order of words, scan mode). Each of these was replaced by another.

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught, before the new review meta-block
     - Caught, after it
     - Bar
   * - all modules
     - 24 of 30 (80%)
     - 25 of 30 (83%)
     - 85%
   * - control logic
     - 20 of 20 (100%)
     - 20 of 20 (100%)
     - 70%

The six survivors of that draw are these.

.. list-table::
   :header-rows: 1

   * - Mutant
     - What covers it
   * - ``bshe_header.sv`` 763, ``arrival.item == 5`` stuck at 1 in the write of ``cl_hist_q``
     - Symbols 8 and 9 of the code-length histogram then take the counts of every later item, which
       are those of symbols 14 and 15. The review case now has a meta-block with every byte value once,
       in one literal tree (``LIT_SWITCH_COST`` 0xFFF keeps the search to one block type). All 256
       lengths are 8, so the code-length code has the one symbol 8, which the mutant loses. The review
       run fails on it. A code-length code of the one symbol 9 would need a tree of 512 used symbols,
       and no case has one.
   * - ``bshe_header.sv`` 1043, the bound 4 in ``plain_left >= 6'd4`` read as 5
     - Equivalent, because 4 bits left give the length 4 either way. ``make mutant-proofs`` proves it
       (``plain_left_five``).
   * - ``bshe_header.sv`` 389, ``cl_entries[1] != 5'd0`` stuck at 0 in ``cl_written``
     - We expect it to be equivalent. The count of written code-length code lengths is read only in
       ``T_HEADER``, and without a single code-length symbol two or more lengths are nonzero there, so
       the last one is never entry 1. Proved (``cl_written_first``), below.
   * - ``bshe_header.sv`` 803, ``used_class_q == 2'd2`` stuck at 1 in the logic of ``cl_len_q``
     - We expect it to be equivalent. The code lengths are then rewritten in the ``T_DECIDE`` step of a
       simple tree too, but the next tree writes all sixteen from its histogram before it reads them.
       Proved (``decide_any_class``), below.
   * - ``bshe_emit.sv`` 433, reset of ``pend_less_q[1]`` lost
     - We expect it to be equivalent. The length is used only while ``pend_q[1]`` is set, which the
       reset and the start of every data phase clear, and it is written whenever ``pend_q[1]`` is set.
       Proved (``pend_less_reset``), below.
   * - ``bshe_forward.sv`` 257, ``lowest_q[9]`` stuck at 0
     - We expect it to be equivalent. After every step the lowest path is 0, and a lane's cost is below
       256, so the lowest sum never reaches 512. Proved (``lowest_bit9``) with ``test_mode`` low, below.

The four proofs that had no answer in 600 seconds now end, because each pair asserts the fact that the
mutant's harmlessness rests on, beside the output comparison. The header's nonzero code lengths match
its histogram, so a tree that is not a single symbol reaches ``T_HEADER`` with two or more of them. The
emitter carries its length fields unchanged while a switch is pending. The forward walk's lowest sum
stays below 256. Two tasks, ``cl_lengths`` and ``lowest_walk``, prove the header's and the forward walk's
facts by induction on the original module alone. ``make mutant-proofs`` then ran fifteen tasks: on four
threads they ended as expected in 7.4 minutes (the longest, ``info_seen_bit0``, 443 s), and run on their
own the four new proofs took 14 to 64 seconds. It now runs twenty, with the proof and check of the
release 1.2 survivor (Release 1.2, below) and the three tasks of the emitter's survivor (above). The
forward proofs hold ``test_mode`` low, so whether ``lowest_q[9]`` changes an output in scan mode is not
decided. The sign-off's mutant check still counts
these four as survivors, so with seed 11 the check stays below its bar. The control draw of seed 11 has
no survivor.

Each proof target also runs bad mutants that do change an output, and fails unless they are found. The
forward pair's bad mutant (``lowest_bit7``) is found by a bounded search at cycle 14, where the walk reads
one literal with lane costs 175, 159, 143, 156 and 142. The original keeps the lowest sum 142 and the
mutant 14, so with a literal switch cost of 129 the switch memory's write data differ (0x400F against
0x4000). The task writes that trace.

Release 1.2
-----------

The ECO of release 1.2 is verified on the patched RTL and bench, which make builds under ``build/eco``
(ECO page of commit aa20e62). The patched bench was written from the interface page, and adds six runs, each of which
fails on the 1.1 RTL and passes on the patched RTL, in the simulator and in Verilator (run record 022).

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``clear``
     - every ``wstrb`` value with random data: a clear after counted errors reads 0, then 1 (and 2), the
       configuration registers stay, and a clear from 0xFFFF
   * - ``clear_traffic``
     - clears and reads at random while the whole malformed case is encoded, each read against bounds on
       when each meta-block is counted
   * - ``clear_edges``
     - a count at every edge from E - 3 to E + 3, a read that completes at E, and a later read
   * - ``clear_reads``
     - a count at E + 3, and reads that complete at E, E + 2, E + 4, E + 6 and E + 8
   * - ``clear_first``
     - a clear in the first cycle after each reset ends, then 0, 1 and 2
   * - ``clear_reset``
     - ``rst_n`` alone first low at E, E + 1 and E + 2, ``s_axil_aresetn`` alone at E and E + 2, each
       ending with two malformed meta-blocks read back as 1 and then 2

The sign-off allows twelve bench runs, so its list folds the six into the ``malformed`` entry
(``+test=malformed,clear,clear_traffic,clear_edges,clear_reads,clear_first,clear_reset +seed=6``), one
simulation in which each test starts from its own reset. The ``modes`` run now expects OKAY and a cleared
count for its writes to 0x18.

The ECO netlist is proved equal to the patched RTL in two steps, because the hints of the 1.1 synthesis
describe neither a resynthesis nor a netlist edited by hand: the patched RTL against its own synthesis,
with that synthesis's stages as hints, and that netlist against the ECO netlist, with registers that keep
their names paired by name. Both passed, in 171 s together on the first decode and in about 4 minutes with the copying of the
libraries on the final ECO, in about 26 s and 108 s in the release run of 1.2, and the second fails
with the 1.1 netlist as the candidate (run records 022 to 024). The sign-off's equiv check compares the ECO netlist with the patched
RTL's synthesis as well.

The sign-off's mutant check draws from the patched RTL, so its draw differs from 1.1's. In the release
run of 1.2 it caught 28 of 30 mutants and 18 of 20 in control logic (run record 024). Three survivors
are those of 1.1 (the emitter's ``queue_count_q[3]`` and the header's ``info_seen_q`` and ``tree_kind_q``
mutants). The fourth is new to the draw: ``rst_n_core`` stuck at 1 in the reset of the sequencer's
``div_step_q`` (patched sequencer line 293), which lets a division that a reset interrupts run on for up
to twelve cycles. Every launch loads the divider again before the seed walk reads it, so no test at the
ports can see it. ``make mutant-proofs`` pairs the patched sequencer with the mutated copy and proves
every sequencer output equal in every cycle, with the facts that it rests on asserted and proved beside
them (task ``div_step_reset``); the bad mutant ``div_steps_eleven`` fails as it must (tests/proofs,
The divider's reset). The four-state reset check passes on the patched RTL, and the scan shift check
on the ECO netlist, with the ECO's chain report and its list of used spares.

Release 1.4
-----------

Release 1.4 mends the AXI4-Lite handshake. A write completes only at an edge where ``awvalid``,
``wvalid``, ``awready`` and ``wready`` are all high, and a read where ``arvalid`` and ``arready`` are,
so a transfer that the master drops as its reset begins is not carried out (interface page, Access
rules). The bench run ``reset_abandon`` drops a write and a read at the first edge that samples
``s_axil_aresetn`` low, with ``ERROR_COUNT`` on the address lines and then ``CONTEXT_MODE`` with data 0.
Both parts failed on the RTL of release 1.3 and pass on the mended RTL (run record 034). Its read part
passes on both, since the reset clears ``rvalid`` at that edge, so the read channel's mend is covered
only by the bench's check that no read is answered that was not accepted. The run joins ``reset_bus``,
because the sign-off takes at most twelve bench runs.

The sign-off's function checks on the mended RTL, run on their own, passed with the figures of release
1.3: bench 15 of 15 items, coverage 99.49% of lines and 98.54% of branches, and mutants 28 of 30 in all
and 20 of 20 in the control logic, with the same two survivors (run record 034). The release run of its
layout gave the same, with gatesim 24 of 24 on both netlists and the rtl check proving every register,
output and macro input (run record 035). ``make mutant-proofs`` on this RTL ended as on 1.3, with
``tree_kind_ntrees`` undecided in its 900 s and the other nineteen tasks as they must end.

Release 1.3
-----------

Release 1.3 merges the 1.2 patches into ``rtl/`` and ``tb/``, byte for byte the patched copies that 1.2
verified, and lays the design out again. It also mends the header for a uniform context map, which the
``uniform_map`` run and the header reader check, so the vectors of every case with a uniform map were
written again from the model. The sign-off's lock check compares the limits and the pending list with
their locked copies.

The sign-off's function checks on the RTL of this release, run on their own, passed: bench 15 of 15
items, coverage 99.49% of lines and 98.54% of branches, and mutants 28 of 30 caught in all and 20 of 20 in
the control logic (run record 031). The whole sign-off of its layout gave the same, with gatesim 24 of 24
on both netlists and the rtl check proving every register, output and macro input (run record 032). The
two survivors are the header's ``info_seen_q`` bit and the
emitter's ``queue_count_q[3]`` of the table in Mutants that survive.

The hold plan changes the netlist in three ways that the function checks see. Hold cells are buffers in
front of endpoints, so equivalence is unchanged by them. The chains are ordered again after the tree, so
the scan shift check, which traces every chain in the hand-off netlist and flushes a pattern through it,
is what shows the new order works (32 chains, run records 027, 029 and 032). The sign-off's equiv check and the
project's own equivalence check, which proves the final netlist equal to the merged RTL with the hints of
its own synthesis in one step, both hold ``scan_en`` at 0, where the order does not matter. That own check
passed in about 75 s on the layout of run record 027, and writes its run time into its log since commit
5474465, so that every whole run records it.

Weaknesses
----------


- The header reader stops at the end of the header, so the data that follows is checked only by the
  ``brotli`` package's decoder and against the model. It reads the block's own headers through the model,
  and the RTL's through the bench's comparison with the model.
- The ``rst_n`` parts of ``clear_first`` and ``clear_reset`` pass on the 1.1 RTL too, since a core reset
  clears the count anyway. Those runs fail on 1.1 in their ``s_axil_aresetn`` parts.
- The counting edge of a meta-block that waits for the encoder is not seen at the ports, so
  ``clear_traffic`` checks it against bounds only.
- The read channel's half of the release 1.4 mend changes nothing at the ports, because the AXI4-Lite
  reset clears ``rvalid`` at the edge where a dropped read would complete. No run fails without it.

- The emitter's mutant of the release draw survives. Its proofs cover the emitter up to the first stall
  on an empty put, and the copy's output registers. That its words stay the same rests on the bench and
  the reading of the RTL.
- ``make mutant-proofs`` fails on the RTL of release 1.3, because ``tree_kind_ntrees`` has no answer
  within its limit of 900 seconds. Its patch clears the header's ``tree_kind_q`` in every ``S_NTREES``
  cycle, which now also differs from the original where that step takes its new arm for one literal
  tree, so it no longer stands for one mutant. The other nineteen tasks end as expected.
- Four survivors of the mutant check with seed 11 are proved equivalent outside the sign-off, which
  still counts them, so with seed 11 the check fails its bar of 85% for all modules.
- The forward pair's proof holds ``test_mode`` low, so ``lowest_q[9]`` in scan mode is not decided.
- The new review meta-block covers a code-length code of the one symbol 8, not 9.
- The mutant proofs hold at ``LANES`` = 5, for the header and the packer alone. Unknown reads of the
  package's lookup tables are taken as zero in both copies.
- The sign-off's rtl check leaves four compare points (bit 1 of ``u_header.bl_count_q[1]`` to ``[4]``,
  each a count of 16 compares) to 64 random runs of 20,000 cycles, because its proof stops at the
  check's conflict budget. The rtl check took 6,312 s in run record 019 and 9,279 s in run record 021,
  most of a whole run. The project's own equivalence check proves the same netlist equal to the RTL.
- The equivalence job still lets an unknown of the reference match any netlist value, because the
  reference keeps unknowns from case defaults and from indexed part-selects whose index is wider than
  their vector (in the lanes, the reverse unit, the header and the emitter). The RTL does not bound
  those indices, and no run checks them. The aux tree builder's array reads, which the reference
  flagged as able to pass their arrays' ends, no longer give any (design review item C5).
- The equivalence check's run time was not repeatable on the same inputs. In run record 021 it gave no
  answer within its budget (3,976 s, exit 2) inside ``make signoff``, and passed in 102 s when the same
  target ran again on the same netlist; CI and a copy of the job passed in 75 s and 104 s, and five
  other tries were stopped after 3 to 21 minutes without an answer. The job read register hints from
  synthesis only where a folder of them existed when make started, and synthesis wrote none. Mended
  after release 1.1: synthesis writes its stages, and the job always reads them as hints and fails
  without them. With them the job passed five times out of five on that netlist, in 38 to 42 s (run
  record 021). The two steps of the ECO's check passed in about 26 s and 108 s in the 1.2 release run
  (run record 024) and in 30 s and 130 s in its repeat (run record 025), and five more times one
  after another on the same netlists in 28 to 35 s and 102 to 138 s (run record 025). Seven runs of
  each step do not bound its time in general; CI keeps its wall-clock limit.
- Nothing checks the block at lane counts other than 5 on RTL, except the model at 4 to 12 lanes and
  the RTL units' own benches, which are not kept in the project.
- The ``STATUS`` bits are not checked in the reset runs, near meta-blocks of more than 2,048 entries
  or near meta-blocks left with no entries. A write one edge after the first entry of a meta-block that
  waits for the encoder is not timed.
- Scan is checked by the scan shift simulation of the final netlist only; the change from shift back to
  functional mode is not simulated.
