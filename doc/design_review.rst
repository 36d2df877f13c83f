Design review
=============

The plan was reviewed before design work by reviewers who worked from the requirements and the plan
alone. A second round of cases came later from a reading of the plan. Each finding below has its failing
case, its severity, the fix that the specification now carries, and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - The ``cfg_clk`` divider's phase was set by ``rst_n``. Released on the wrong parity, AXI4-Lite
       captured one ``clk`` period after launch, and a core reset alone stopped or moved ``cfg_clk``
       while the bus was live.
     - serious
     - The phase comes in on ``cfg_phase``, is registered and enables the gate. Neither reset touches
       the divider.
     - Bench runs with AXI4-Lite traffic through a core reset alone. The SDC times AXI4-Lite against
       ``cfg_clk``.
   * - R2
     - One command and 2,046 literals leave a command tree and a distance tree with one used symbol, and
       types without commands have empty trees. No complete code exists.
     - serious
     - A tree with fewer than two used symbols is written as a simple prefix code with NSYM = 1. An empty
       histogram costs every symbol 255.
     - Model cases with 0, 1 and 2 used symbols, decoded by the reference decoder. Bench run ``review``.
   * - R3
     - A decoder starts every category in type 0, but pass 2 can put the first block in lane 3.
     - serious
     - Types are renumbered per category in order of first use, and the block-switch symbols are counted
       with the new numbers.
     - Model case with the first block outside lane 0, decoded. Bench run ``review``.
   * - R4
     - A command's distance entry stands ahead of its literals, but RFC 7932 reads the literals first.
     - serious
     - The emitter holds the distance until the command's literals are written, and writes none for an
       insert-and-copy symbol below 128.
     - Every decoded model case with commands. Bench runs ``workload`` and ``review``.
   * - R5
     - One code length per lane read made the header take about 14,700 cycles at 12 lanes.
     - serious
     - Lanes pack eight code lengths to a word in header order, and the header writes four per cycle.
     - Bench run ``workload`` prints ``metablock_cycles`` (goal 36,000). The 12-lane figure is in runs/.
   * - R6
     - At 8 lanes a position took 11 bits and a block start overflowed the word.
     - serious
     - Every position has a 16-bit field at every lane count. Block records are written at the last
       position of a block, where the walk finds them, so no word is held back.
     - Model cases with a switch cost of 0 at 4, 8 and 12 lanes. Bench run ``switch0``.
   * - R7
     - Clearing the other count bank needs a read and a write per word, and a 100-entry meta-block cleared
       only 100 of 256 words.
     - serious
     - The forward walk gives one word's clear to every three-cycle slot and lasts ``max(N, 256)`` slots.
       This also settles item S3.
     - Bench run ``short_after_long`` (1, 100, 170, 255 and 256 entries after a full one).
   * - R8
     - At 4 to 6 lanes the two rows of lane memories do not fit the 62% core.
     - serious
     - The two-row floorplan holds from 7 lanes, the extra lane in the north row. Below 7 the floorplan is
       redrawn before the outline is frozen.
     - Floorplan check in CI against the outline at the chosen ``LANES``.
   * - R9
     - Output ports read as failing by 65 ps with the registers at the 380 ps insertion cap.
     - minor
     - Port budgets count from the mean clock arrival, and port registers are balanced within 30 ps of
       it.
     - Own port skew check (``make check-port-skew``) at every corner and mode, and the sign-off's
       clocks check at its own bar of 47.6 ps (5% of the period).
   * - R10
     - Two distance updates in a row meet on the single-port 64x28 during the seed.
     - minor
     - The seed read stalls on a collision.
     - Model case with back-to-back commands of equal distance symbols. Bench run ``review``.
   * - R11
     - At 12 lanes the farthest lane is about 180 um from the forward unit.
     - minor
     - The cost pipeline is sized for 180 um.
     - Placed timing in runs/.
   * - R12
     - The kit was said to ship a 64x28 model.
     - rejected
     - Its Verilog is an empty stub, so the project writes the model.
     - Sign-off macros check.
   * - S1
     - A meta-block that ends in the literals of a command without a copy got a distance code that the
       decoder never reads, and MLEN counted the unused copy.
     - serious
     - Command A carries a final flag. A flagged last command has no copy in MLEN and no distance.
     - Model case ending with an insert-only command, decoded. Bench run ``review``.
   * - S2
     - Enabling the ``cfg_clk`` gate with the registered ``cfg_phase`` put ``cfg_clk`` in antiphase to
       the chip's AXI4-Lite clock, which left 2 ps for AXI4-Lite inputs.
     - serious
     - The gate is enabled by the inverse of the registered phase.
     - Bench check that AXI4-Lite outputs change only at the chip's AXI4-Lite clock edges.
   * - S3
     - Clearing in the forward walk's idle cycles left up to 85 words stale below 256 entries, and the
       output still decoded.
     - serious
     - As R7.
     - As R7, compared bit for bit with the model.
   * - S4
     - The header's literal context mode had no source, so a decoder would compute other contexts than
       the match finder.
     - serious
     - ``CONTEXT_MODE`` register, taken in the snapshot and written for every literal type. The match
       finder uses the same mode.
     - Model cases in every context mode, decoded. Bench run ``modes``.

Closure items
-------------

A reading of the landed design before the first release gave ten more items. They concern verification,
the sign-off lineage and the documents rather than the architecture.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - C1
     - A master may present the AXI4-Lite write address and write data in different cycles, in either
       order, and hold ``bready`` or ``rready`` low. No bench run did.
     - minor
     - None needed in the RTL: a write is accepted once both are valid. The bench now presents them up
       to 6 cycles apart in both orders, with held responses.
     - Bench run ``modes``.
   * - C2
     - The interface page left the order free for a register write in the cycle of a meta-block's
       configuration copy, so no test could check it.
     - minor
     - The page now gives the outcome by ``clk`` edge: a write completed at or before the edge that
       accepts the first entry is used by that meta-block.
     - Bench run ``modes``: ``CONTEXT_MODE`` written one edge before, at and after the first entry,
       checked against model vectors.
   * - C3
     - ``STATUS`` busy and fill were never read during traffic, and ``ERROR_COUNT`` never reached
       saturation.
     - minor
     - The interface page gives the windows in which each bit must read 0 or 1. The bench reads them
       throughout and drives ``ERROR_COUNT`` to 65,535.
     - Bench runs ``stalls``, ``backpressure``, ``modes`` and ``malformed``.
   * - C4
     - The throughput figure was measured only with the output never stalled.
     - minor
     - A run holds ``m_axis_tready`` low every third cycle and prints its own figure.
     - Bench run ``backpressure``: 28,706 cycles a meta-block (bound 36,000).
   * - C5
     - The aux tree builder read five arrays with indices wider than the arrays, so the equivalence
       reference had an unknown there and the netlist any value.
     - minor
     - Each read is a decode over the array's entries, and an index outside reads zero (commit b424e0f).
       The reference no longer flags an index that can pass an array's end.
     - Equivalence check of the final netlist, sign-off rtl and equiv.
   * - C6
     - Two surviving mutants were claimed equivalent by proofs that the project did not keep, and a
       third is visible only in the timing of output words.
     - minor
     - The two proofs are kept and rerun by ``make mutant-proofs``. The one on ``tree_kind_q`` showed
       that the mutant does change three header outputs, in cycles where no reader takes them, and the
       verification page now says so. The third stays a survivor. The back-pressure run was tried
       against it and does not see it, because the words, their order and the meta-block intervals are
       unchanged.
     - ``make mutant-proofs``; the Verification page (Mutants that survive) lists the survivor.
   * - C7
     - The sign-off's rtl check left one compare point to random cycles and took 88 minutes.
     - note
     - The check leaves to random runs every compare point that its SAT step does not settle within
       3,000 conflicts, and those runs take over an hour here. The points are bit 1 of the header's
       counts of code lengths, each a count of 16 compares that synthesis builds as an adder tree. The
       count is plain RTL and no setting moves the limit, so nothing was changed. The project's
       equivalence check proves the same netlist.
     - Run records 017, 018 and 019.
   * - C8
     - No document said which database is signed off, or that the ECO stage is not in its lineage.
     - minor
     - The specification's flow section and the README say that the detailed router's ``final.def`` is
       signed off and that ``make eco`` runs only on demand.
     - Sign-off configuration ``[files]``.
   * - C9
     - The README's picture showed the wiring, in which only the entry buffers could be told apart.
     - minor
     - The picture now outlines and names every macro and colours the standard cells by unit.
     - ``make floorplan-picture`` (``runs/floorplan.png``).
   * - C10
     - The README's table had no line for the SRAM macros.
     - minor
     - The table gives 9 macros at 5 lanes and 12 at the planned 8, with the record that set the lane
       count.
     - Run record 007.

Fill logic region
-----------------

Release 1.1 moved the fill logic into the entry channel with a placement region and added spare cells.
The changed Floorplan and Spare cells sections of the specification and their scripts were reviewed by a
reviewer who had no part in the change, working from the requirements and those sections, on the first
layout with the region (commit 57463ca). Cases worked without a fault: the summary nets at 952 ps (MLEN
about 114 um a bit with its repeaters, worst setup +146 ps; entry count and last B entry +175 ps or more;
hold 20 ps or more), tracks along the channel (about 779 lengthwise on M3, M5 and M7 after rule (c)
against about 145 nets; 0 overflow, 0 router violations), padding (the 197 padded registers take 7.8% of
the region's rows), and the spares (flip-flops on leaf nets with inputs tied, tie nets 7 to 9 um with up to
36 loads, the three rule figures at zero).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - F1
     - The placer keeps every cell that is not a member out of a region, and the region held only the
       unit's 197 registers. Its 756 unnamed gates were pushed out, 549 into the strip above the region
       and 50 east of ``u_buffer_1``. 17 of the 39 write data nets were driven from east of
       ``u_buffer_1``, so 24 data paths crossed that macro twice, and the median register-to-pin wire rose
       from 53 um (1.0) to 105 um. The fill logic check passed, since the strip lies within its distance.
     - moderate
     - The region's members are now the registers and the logic cones that end at them and at the
       buffers' input pins, back to the first register, macro or port (813 gates).
     - The fill logic check now also holds every driver of a buffer input pin between the pin edges: it
       fails on the first region layout (23 outside) and on 1.0 (22), and passes on the release layout.
       Since release 1.3 the buffers' clock pins hang on branch nets of the clock tree (Hold plan), so
       the check leaves clock nets out, and it still fails on a write enable's driver moved east.
   * - F2
     - The region spanned the whole channel, over both hold-buffer bands, so the hold buffers of the
       buffers' inputs could not stand beside their pins: 112 stood above and below the region, and 60
       east of ``u_buffer_1``, reached over the macro.
     - moderate
     - The region runs between the bands' inner edges (25.92 to 32.02 um), and the bands stay free for
       the hold buffers.
     - The same driver check: the last hold buffer of each input is its driver.
   * - F3
     - The documents gave the channel as 12.96 um and the region as starting at the lowest input stream
       pin. The channel is 12.93 um between the macro edges after snapping, and the region starts at the
       lowest buffer write data pin (81.0 um), below the stream pins.
     - minor
     - The specification now says both. The check keeps the channel's setting of 12.96 um.
     - Specification, Floorplan.

ERROR_COUNT clear
-----------------

Release 1.2 adds the ``ERROR_COUNT`` clear as a metal-only ECO (the ECO page of commit aa20e62). A reviewer who had no part
in the change read the requirements, the changed Registers, Access rules and Resets sections of the
interface page and the ECO page of commit aa20e62, and worked cases through them on the trial ECO layout, made by a first
version of the ECO script before the stage was finished. Cases worked without a fault: the clear against a
count at every edge from E - 3 to E + 3 (the gates give the page's outcomes; the 16 next-state cones of
the counter, 95 gates, evaluated from the library's functions in 9,824 cases for the 1.1 and the ECO
connections, with no mismatch, and 2,450 with a wrong gate planted), ``rst_n`` at E, E + 1 and E + 2,
``s_axil_aresetn`` first sampled low at E and at E + 2, a read at E and at E + 2, the decode (exactly index
6), the polarity of the two reset tree nets, the path from the AXI4-Lite inputs to the new register (hold
20.2 ps at FF, setup 766.7 ps at SS), the clear into the counter (setup 698.4 ps at SS, hold 51.8 ps at
FF), rule (c) on the 128.3 um of new M6 and 15.0 um of new M7 wire (no shape on a reserved track; the
same test finds 27 to 32 hits at each of the other three track phases), rule (a) (both changed clock nets
drive only flip-flop clock pins), and the chain (chain 11 grows from 503 to 504, continuous, ``scan_out``
polarity kept, the scan enable net buffered from ``scan_en`` alone). Item E1 was found while the testbench
was written from the interface page, before the review.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - E1
     - The interface page gave the second ``clk`` edge after the closing edge as the counting edge of a
       malformed meta-block. The RTL of 1.1 and 1.2 counts at the third: a read that completes at the
       closing edge + 3 leaves the count out, and one at + 4 includes it.
     - moderate
     - The page gives the third edge, and says where the two edges go (port register, fill control).
     - Bench runs ``clear_edges`` and ``clear_reads``, which failed on the patched RTL with the second
       edge and pass with the third.
   * - E2
     - The ECO's timing report took the first path that the timer returned for each net and pin, which is
       one path a clock group with ``cfg_clk`` first, so it hid the ``clk`` group. It listed no counter
       pin, so the one new path between the clocks was in no report.
     - moderate
     - The report takes the least slack over all groups, lists the 16 counter D pins, reads the hand-off
       parasitics as the other own checks do, and times the 1.1 database the same way for the figures
       before the ECO.
     - ``make eco-reports``; run record 022 gives both databases side by side.
   * - E3
     - In shift mode the timer leaves the ``cfg_clk`` registers untimed, since its clock gate has its test
       enable held high, so the two new scan links (``s_axil_awready`` to the clear register, and the
       inverter to ``s_axil_wready``) have no shift-mode figure in the ECO's own report.
     - minor
     - The ECO page of commit aa20e62 says so. The library's SI check is also timed in functional mode, where the links
       keep 25.2 and 27.0 ps at FF, and the sign-off times shift mode with the clock gate open.
     - The sign-off's timing check in shift mode.
   * - E4
     - A malformed meta-block counted at E is not in a read that completes at E, and the clear removes it,
       so it is never seen. The page said only that it was cleared.
     - minor
     - The page says it.
     - Bench run ``clear_edges`` (a count at E with a read that completes at E).
   * - E5
     - Found by the model check on the first ECO database, not by the review. The decode took
       ``write_mapped`` from the NOR2 of the address's low bits, whose net then ran 26 um further with
       one more load, so the latest path from ``s_axil_awaddr[0]`` (to ``u_cfg.cmd_cost[4]``) grew from
       50.9 to 61.5 ps at SS and the hand-off view's setup arc stood 7.21 ps from it (tolerance 5 ps). A
       second decode on the NAND2 after it gave 7.34 ps.
     - moderate
     - The decode takes the configuration registers' write enable from its ``INVx3``, which holds
       ``reset_q``, so the clear register takes that reset in the RTL too. The arc then stands 4.42 ps
       off (1.1: 4.50 ps). The review's cases on the decode (index 6 alone, the hold from the inputs) were
       worked on the first decode.
     - The model check of ``make signoff`` on the ECO database; run record 022.
   * - E6
     - Found by the sign-off's slack check on the third decode, not by the review. In shift mode the
       AXI4-Lite inputs are timed against the mean arrival of ``clk``, which the clear register's
       ``cfg_clk`` leaf follows by 27 ps, so the path from ``s_axil_awaddr[3]`` to its D pin kept -0.5 ps
       of hold at FF. The review's case of that hold (item 6) was worked in functional mode only, and the
       ECO's own report cannot time it (item E3).
     - moderate
     - An AND2 and an OR2 of the same spare set, with their inputs joined, follow the buffer before D.
     - The sign-off's slack check on the fourth decode: hold +12.9 ps overall (run record 023).

Hold plan
---------

Release 1.3 takes back most of the hold buffers with the specification's hold plan. A reviewer who had no
part in the plan read the requirements, the Layout flow section with its Hold plan, run record 026 and the
changed flow scripts as committed in 00269fc, and worked cases through them on the first 1.3 layout (run
record 027) and its sign-off timing. The review came after that first layout rather than before the flow
changed. Cases worked without a fault:

- Same-leaf scan links at FF in shift mode with their hold cells taken off keep at least 9.25 ps, and
  the class repair covers the one below 10 ps (11.56 ps with its cell).
- SRAM paths with the clocks one buffer earlier meet their bars. The worst SRAM input hold at FF is
  15.61 ps, the write setup at SS 63.4 ps and the read hold at FF 159.2 ps.
- TT and SS hold stand at least 5.8 ps and 11.4 ps above FF at every endpoint. The worst are 17.95 ps at
  TT and 28.94 ps at SS.
- The routed repair's cells break no rule. There are 0 padding violations among 47,134 padded cells, and
  no shape on the 747 M6 and 896 M7 reserved tracks.
- The stricter rule (a) trace agrees between the flow and the check: 101 nets above the leaf level, none
  off M6 and M7.
- The chains hold 502 or 503 flops, the spares stay off them, and every class cell survives to the final
  DEF.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - H1
     - The clock tree stage sized the tree on M5's wire values, and that setting also dropped the
       estimates from the extraction rules for the rest of the stage. The stage then repaired hold on the
       platform's values for each layer, for which run record 026 gives a far wider spread than the margins
       assume. ``u_forward.cost_q[0]/D`` read 5.1 ps there, got one ``HB1xp67`` that should have left
       17.6 ps, and signed off at 10.95 ps.
     - high
     - The stage restores the estimates from the extraction rules right after the tree. The correlation
       was measured again on the 1.3 layout with each stage's own estimate (run record 029), and every
       margin takes the larger of the 1.2 and 1.3 spreads.
     - Run record 029: the stage logs, the correlation tables and the sign-off's slack check.
   * - H2
     - Scan links between two leaves carry skew of up to 40 ps and a stage error of up to -9.8 ps, against
       -0.9 ps within a leaf, yet shared one margin. The chains' first scan inputs come from ``scan_in``
       ports and sat in the scan class: all 32 are below 0 ps at FF in shift mode without their cells.
     - moderate
     - Scan links within a leaf and across leaves are classes of their own, with their own margins, and the
       first scan inputs count as input port registers. The leaf groups are not ordered by clock arrival,
       because that would lengthen the chains' wires across their strips. The split class margin takes
       that skew instead.
     - Run record 029, correlation by the new classes and the sign-off's slack check.
   * - H3
     - Hold cells were chosen, and the setup guard applied, with their delays into 0.72 fF. An SRAM input
       takes 5 fF, where the same cells are two to three times slower at FF and up to 144 ps at SS, so
       SRAM inputs were padded beyond their need and the guard did not measure what it should. The worst
       SRAM write path (63.4 ps of setup) carries an ``HB4xp67`` of 136 ps.
     - moderate
     - The SRAM class chooses its cells and applies the guard with their delays into 5.76 fF.
     - Run record 029: the SRAM inputs' cells and the write paths' setup at SS.
   * - H4
     - The AXI4-Lite input registers read 22.75 ps less hold at FF in shift mode than in functional mode.
       The port budget's reference in functional mode is a ``cfg_clk`` register, for which OpenSTA credits
       reconvergence pessimism. In shift mode it is a ``clk`` register, with no such credit. The router
       credits none in either mode, so the flow's one functional view sees about the shift figure by
       chance, and OpenROAD would not.
     - moderate
     - The specification gives this cause. The input port margins come from the shift mode's spread, so
       the flow covers it as it stands. A flow on another router would have to time shift mode in its
       hold repair. That is not done.
     - The correlation's shift rows (run records 026 and 029) and the sign-off's slack check in shift
       mode.
   * - H5
     - The router's setup repair also mends the hold misses that it meets, with ``BUFx2`` and ``BUFx4``:
       177 of them in run record 027, 84 at SRAM inputs.
     - minor
     - No option of the repair turns this off. ``-hold_margin -1000`` and ``-skip_last_gasp`` were tried
       on the detailed placement stage, and 14 buffers went in either way. With H1 mended the clock tree
       stage inserts 6 instead of 160. These buffers count among the hold buffers.
     - The own hold-buffer count (run record 029).
   * - H6
     - The repair of endpoints of no class uses the stage's least margin, and the routed repair runs a
       single class pass. An input port register left at -25 ps would get one ``HB4xp67`` and then
       ``BUFx2`` cells up to 10.5 ps, and sign off near 7 ps in shift mode.
     - minor
     - Not reached: the routed repair found 3 endpoints under their margins in runs 027 and 029. A second
       routed pass needs the parasitics extracted again and is not built.
     - The sign-off's goal of +10 ps hold, which fails on any such endpoint.
   * - H7
     - Run record 027, which the Hold plan cites, did not exist when the review began.
     - minor
     - It was written. The SRAM clock offsets against each SRAM's own launching registers are not in it,
       only those against the mean of all registers.
     - Run record 027.
   * - H8
     - The detailed route and routed repair stages report figures from the router's own extraction, which
       leaves the vias out. Run 027 reported 11.6 ps of hold at FF where the sign-off found 10.95 ps.
     - minor
     - The records say that the stage figures are the router's, and give the sign-off's beside them.
     - Run records 027 and 029.
