Linville-BSHE specification
===========================

Linville-BSHE is one slice of the web-content compression accelerator. It takes the literals and
commands that its match finder produces for one RFC 7932 (Brotli) meta-block, splits the literal and
command streams into at most ``LANES`` block types, builds the prefix codes of every type, and writes the
compressed meta-block. The chip has 16 slices. Each is implemented flat on ASAP7 at 1.05 GHz as the level
``bshe``.

The ports, registers and resets are given in the interface page. This page gives the encoding, which the
reference model (``model/``) implements bit for bit, and the design that carries it out.

Data flow
---------

Entries arrive on ``s_axis`` and fill one of two 2048x39 entry buffers while the other buffer is encoded.
The configuration registers are copied when the meta-block's first entry is accepted, and the copy
becomes the encoder's snapshot when the buffers swap. The swap comes when ``tlast`` has arrived and the
encoder is idle. A meta-block is then encoded in these phases, one meta-block at a time, because
the lane, switch and distance memories serve every phase.

.. list-table::
   :header-rows: 1

   * - Phase
     - Work
   * - Clear
     - Every lane memory and the distance memory are written with zeros.
   * - Seed
     - The buffer is read once. Entries of segment k are counted into lane k, bank 0, and explicit
       distances into the distance memory.
   * - Pass 1 and pass 2
     - A forward walk computes path costs and writes switch bits and the best type of each position to
       the switch memory. A reverse walk assigns each position its type and recounts the entry into its
       type's lane. Pass 1 reads costs from bank 0 and recounts into bank 1, pass 2 reads bank 1 and
       recounts into bank 0. Pass 2 also writes block records and counts the block-switch symbols.
   * - Trees
     - Each lane builds its two literal trees and its command tree from bank 0. The aux tree builder
       builds the block-type and block-count trees of both categories and the distance tree.
   * - Header
     - The header writer writes the meta-block header.
   * - Data
     - The emitter walks the buffer forward and writes the commands, literals, distances and block
       switches. The packer packs the bits into 64-bit words.

Literals and commands are two categories, each split into its own blocks. A literal's position is its
entry, and a command's position is its A entry. B entries belong to no category. The distance category
has one block type.

Encoding
--------

Every step below is exact, so that the model and the RTL agree bit for bit. N is the number of entries of
the meta-block and L is ``LANES``.

Seed
~~~~

The entries are cut into L segments. The first ``N mod L`` segments hold ``ceil(N / L)`` entries and the
rest ``floor(N / L)``, in entry order. A segment may be empty.

In lane k, bank 0, every literal of segment k increments the count of its byte in tree ``t =
context_map[context]`` and every command A increments the count of its symbol in the command tree. Each
tree's total is the sum of its counts.

The distance histogram counts the distance symbol of every command B whose distance is explicit. A
distance is explicit when the command's insert-and-copy symbol is 128 or more and its final flag is not
in effect.

Cost
~~~~

The cost unit turns a count into a bit cost in 1/16 bits. For ``x >= 1`` let ``p = floor(log2 x)`` and
``f = ((x << 4) >> p) & 15``. Then ``FLOG2(x) = 16 * p + FRAC[f]``, with

.. code-block:: text

   FRAC = 0, 1, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 15

which is ``round(16 * log2(1 + f / 16))``. For a symbol of count ``c`` in a tree of total ``T``:

.. list-table::
   :header-rows: 1

   * - Case
     - Cost (8 bits)
   * - ``T = 0``
     - 255
   * - ``T > 0, c = 0``
     - ``FLOG2(T) + 32``
   * - ``c > 0``
     - ``FLOG2(T) - FLOG2(c)``

A literal is costed in the tree that the context map gives for its context, and a command in the command
tree. An empty histogram makes every symbol cost 255, so a lane whose segment was empty attracts no
entries until a pass gives it some.

Forward walk
~~~~~~~~~~~~

Each category keeps L path costs ``P[k]`` (13 bits), all zero at the start of each pass. Its switch cost
``S`` is ``LIT_SWITCH_COST`` or ``CMD_SWITCH_COST`` from the snapshot. For each position of the
category, in entry order:

#. ``P[k] += cost_k`` for every lane k, where ``cost_k`` is the entry's cost in lane k's cost bank.
#. ``m = min(P)``, and ``best`` is the lowest k with ``P[k] = m``.
#. ``P[k] -= m``.
#. If ``P[k] >= S`` then ``P[k] = S`` and switch bit k is set, else it is clear.

The position's 16-bit field in the switch memory gets the switch bits in bits 11:0 (bits of absent lanes
are zero) and ``best`` in bits 15:12. B entries write a zero field.

Reverse walk
~~~~~~~~~~~~

Positions are visited from the last entry to the first. Each category keeps its current type ``cur``,
empty at the start. At a position of the category, with field ``(best, sw)``:

- if ``cur`` is empty, or switch bit ``cur`` is set, the position's type is ``best``;
- otherwise it is ``cur``.

The entry is then counted into its type's lane, in the recount bank, in the tree that the seed would use.

In pass 2 the walk also finds the blocks. Each category keeps a run length ``len``. At a position whose
type differs from a non-empty ``cur``, the position is the last of a block, and the field of that
position is rewritten as a block record: bit 15 set, ``cur`` (the type of the following block) in bits
14:11 and ``len - 1`` in bits 10:0. ``len`` then restarts at 1. At any other position ``len`` grows by
one and the field is rewritten as zero. B entries keep a zero field. When the walk ends, ``cur`` and
``len`` are the type and length of the category's first block.

A category with no positions has one block type, lane 0, with empty trees.

Renumbering
~~~~~~~~~~~

A decoder starts every category in type 0, so the types of each category are renumbered in the order in
which they are first used, reading forward. The first block's lane becomes type 0, and each block record
gives its following type the next number if it has none yet. ``NBLTYPES`` of the category is the count of
numbers given. Lanes that are not used get no number and are not written.

The block-type symbol of a switch into lane j is ``number(j) + 2``. The block-count symbol of a block of
length n is the code of RFC 7932, section 6, whose range holds n. The block-type histogram counts one
symbol for each block record. The block-count histogram counts the first block and one symbol for each
block record. The reverse unit counts both during the pass 2 walk by lane and applies the numbering at the
end.

Trees
~~~~~

Every tree is built the same way from its histogram ``h`` of total ``T``, over its alphabet.

- With no used symbol, or one, the tree is written as a simple prefix code with NSYM = 1 (symbol 0 when
  none is used). Every code length is 0, and no bits are written for its symbols.
- Otherwise the lengths start as Shannon lengths: ``len[s]`` is the smallest ``l >= 1`` with
  ``h[s] << l >= T``. These satisfy the Kraft inequality. Then one pass over the used symbols, in the
  tree's visiting order, shortens them greedily. With ``D = 2^15 - sum(2^(15 - len[s]))``, at each used
  symbol ``X = D + 2^(15 - len[s])``, the new length is ``max(1, 15 - floor(log2 X))`` and ``D = X -
  2^(15 - new length)``. ``D`` is zero after the pass, so the code is complete, and no length is over 12
  because no total is over 2,048.

The visiting order is the symbol order, except in the command tree, which is visited word by word in the
lane memory: for s = 0 to 255, symbols s, s + 256 and s + 512 (the last for s < 192).

Codes are canonical (RFC 7932, section 3.2): within a length, codes rise with the symbol number. A code is
written most significant bit first, so it is stored bit-reversed.

Tree header
~~~~~~~~~~~

A simple tree is written as ``HSKIP = 1`` (2 bits), ``NSYM - 1 = 0`` (2 bits) and its symbol in
ALPHABET_BITS bits, as RFC 7932, section 3.4 gives.

A complex tree is written as ``HSKIP = 0`` (2 bits), then the code-length code, then the code length of
every symbol from 0 to the last used one. Repeat codes 16 and 17 are not used. The code-length code is
built from the histogram of those written lengths (symbols 0 to 15):

- with one used symbol, that symbol gets length 1 and all 18 code-length code lengths are written. A
  code of one symbol has zero bits (RFC 7932, section 3.5), so the tree's code lengths then take no bits;
- otherwise its lengths start as ``min(5, Shannon length)``. If their Kraft sum is over 1, every symbol 0
  to 15 gets length 4 instead. Otherwise one greedy pass as above, in symbol order with ``2^5`` in place
  of ``2^15``, makes the code complete. The code-length code lengths are then written in the order
  1, 2, 3, 4, 0, 5, 17, 6, 16, 7, 8, 9, 10, 11, 12, 13, 14, 15, up to the last non-zero one.

Each code-length code length v is written with the fixed code of RFC 7932, section 3.5, as the values
0, 7, 3, 2, 1, 15 in 2, 4, 3, 2, 2, 4 bits for v = 0 to 5.

Meta-block header
~~~~~~~~~~~~~~~~~

The fields, in order:

#. ``ISLAST = 0``, ``MNIBBLES - 4`` (2 bits), ``MLEN - 1`` in ``4 * MNIBBLES`` bits with MNIBBLES the
   smallest of 4, 5, 6 that holds it, ``ISUNCOMPRESSED = 0``.
#. For literals, then commands, then distances: ``NBLTYPES - 1`` in the variable-length code of RFC 7932,
   section 9.2 (``0``, or ``1``, then n in 3 bits and ``v - 2^n`` in n bits for ``2^n <= v < 2^(n+1)``).
   With two or more types: the block-type tree (alphabet ``NBLTYPES + 2``), the block-count tree
   (alphabet 26), and the first block's count (its code, then its extra bits). Distances always have one
   type.
#. ``NPOSTFIX = 0`` (2 bits), ``NDIRECT = 0`` (4 bits).
#. ``CONTEXT_MODE`` (2 bits) once for every literal block type.
#. ``NTREESL - 1`` in the variable-length code, then the literal context map: ``RLEMAX = 0`` (1 bit),
   its tree, the ``64 * NBLTYPESL`` entries, and ``IMTF = 0`` (1 bit). When the context map holds both
   values, ``NTREESL = 2 * NBLTYPESL`` and the entry of type t and context c is ``2t + context_map[c]``.
   A uniform map (all 64 bits 0, or all 1) uses one literal tree of each type, so
   ``NTREESL = NBLTYPESL`` and every entry of type t is t. Either way the entries take every value from 0
   to ``NTREESL - 1``, as RFC 7932, section 7.3 requires. With ``NTREESL = 1`` the context map is left out
   (RFC 7932, section 9.2). The map's tree is fixed: with ``d = ceil(log2 NTREESL)``, the first
   ``2^d - NTREESL`` symbols have length ``d - 1`` and the rest length d. It is written as a complex tree.
#. ``NTREESD - 1 = 0`` in the variable-length code.
#. The literal trees 0 to ``NTREESL - 1``, the command trees of types 0 to ``NBLTYPESI - 1``, then the
   distance tree. When the map holds both values, literal tree ``2t + b`` is slot b of the lane numbered
   t. With a uniform map, literal tree t is slot ``context_map[0]`` of the lane numbered t, and the other
   slot's tree is not written. For example, the reset value of ``CONTEXT_MAP_LO`` and ``CONTEXT_MAP_HI``
   with three literal types gives ``NTREESL = 3``, entries 0, 1 and 2, and slot 0 of each lane.

Data
~~~~

The emitter walks the entries forward, keeping the current lane of each category, which starts at the
first block's lane. Before the symbol of a position whose category has a pending switch, it writes the
block-type symbol and the block-count symbol with its extra bits, and makes the switch's type current. A
block record at a position makes a switch pending for the next position of its category.

- A command A writes its insert-and-copy code from the current command lane, then the insert extra bits
  and the copy extra bits, as many as its insert and copy codes call for.
- A literal writes its code from the current literal lane, in the tree that the context map gives.
- An explicit distance is held from its B entry and written, code and extra bits, after the command's
  literals: ahead of the next command A, or at the end of the meta-block. Distance symbol d >= 16 has
  ``1 + ((d - 16) >> 1)`` extra bits.

Memories
--------

Every macro is single-port with a one-cycle read, and sits behind a wrapper. The kit ships only an empty
stub for the 64x28, so the project models it with the kit's pin names. The kit's models and Liberty views
of the macros are typical (0.7 V, 25 C) at every corner, so every SRAM path figure here is an estimate.

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Contents
   * - Entry buffer
     - fakeram7_2048x39
     - 2
     - entries, ping-pong
   * - Lane memory
     - fakeram_256x128
     - ``LANES``
     - one type's counts, then its codes and packed code lengths
   * - Switch memory
     - fakeram_256x128
     - 1
     - 16-bit field per position, eight to a word
   * - Distance memory
     - fakeram7_64x28
     - 1
     - distance histogram, then distance codes

Lane memory
~~~~~~~~~~~

Word s holds five 24-bit slots in bits 119:0: literal tree 0 symbol s, literal tree 1 symbol s, and
command symbols s, s + 256 and s + 512 (the last only for s < 192). During the passes a slot holds two
12-bit counts, bank 0 in bits 11:0 and bank 1 in bits 23:12. The macro has no write mask, so clearing the
recount bank is a read and a write of each word. The forward walk gives each entry a three-cycle slot,
in which a lane reads one word for the cost and clears one word in the other two cycles, and the walk
lasts ``max(N, 256)`` slots, so that every word is cleared for any N.

After the trees a slot holds the bit-reversed code in bits 14:0 and the length in bits 18:15. The
remaining 33 bits of a word (bits 23:19 of each slot and bits 127:120) hold packed code lengths, eight
4-bit lengths to a word, in the order that the header writes them: literal tree 0, literal tree 1, the
command tree. The 152 packed words are spread so that each lands in a word that is still to be written
when its eight lengths are known.

Switch memory
~~~~~~~~~~~~~

Every position has a 16-bit field at every lane count, eight to a word, position p in word ``p >> 3`` at
bits ``16 * (p & 7)``. 2,048 positions fill the 256 words.

Cycle budget
------------

The requirement is one meta-block every 36,000 core cycles at any lane count, measured as the largest
interval between the ends of consecutive meta-blocks with the output never stalled. Most phases do not
depend on the lane count, because the lanes work side by side. The header grows with the number of literal
and command types, and the table gives its worst case at 12 lanes.

.. list-table::
   :header-rows: 1

   * - Phase
     - Rate
     - Cycles, N = 2,048
   * - Clear
     - 256 writes, lanes together
     - 258
   * - Seed
     - 1 entry per cycle, plus one stall for each pair of distance updates that meet
     - about 2,100
   * - Forward, two passes
     - ``max(N, 256)`` slots of 3 cycles
     - 12,288
   * - Reverse and recount, two passes
     - 2 cycles per entry
     - 8,192
   * - Trees
     - three walks over 256 words (1, 3 and 2 cycles a word) and the length counters, lanes together
     - 1,608
   * - Header
     - context map, then about four code lengths per cycle
     - at most 4,300 at 12 lanes
   * - Data
     - about 0.8 entries per cycle
     - about 2,600
   * - Phase changes and pipeline fill
     -
     - about 100
   * - Total at 12 lanes
     -
     - about 31,400

The bench's workload of full meta-blocks of web-like text measures 28,707 cycles at 5 lanes (``FIGURE
metablock_cycles`` of the bench run ``workload``). Meta-blocks overlap with the fill of the next one, so
the interval is the encoding time.

Sizing
------

``LANES`` is the only sizing parameter. It was set at the trial synthesis to the count that comes nearest
80,000 placed cells (run record 007). Each lane costs about 8,200 cells.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Synthesized cells
     - Placed cells
   * - 4
     - 68,078
     -
   * - 5
     - 76,268
     - 79,690
   * - 6
     - 84,639
     - 87,818
   * - 8
     - 101,120
     -

``LANES`` = 5 gives 9 macros: two entry buffers, five lane memories, the switch memory and the distance
memory.

Clocks, resets and modes
------------------------

``clk`` (952 ps) clocks the core. ``cfg_clk`` (1,904 ps) clocks the AXI4-Lite interface and the
configuration registers. It is made inside the block by a clock gate on ``clk`` that passes every other
pulse, so both clocks are one synchronous family and nothing is asynchronous. The phase comes from the
chip on ``cfg_phase``, which is high in the ``clk`` cycle that ends at a rising edge of the chip's
AXI4-Lite clock. ``cfg_phase`` is registered, and the gate is enabled by the inverse of that register, so
the gate passes the pulse at exactly that edge. Enabling it with the register itself would put
``cfg_clk`` one ``clk`` cycle late, in antiphase to the chip's clock (item S2 of the design review).
Neither reset touches the divider.

In the SDC, ``cfg_clk`` is a generated clock on the gate's output with edges 1, 2 and 5 of ``clk``.
AXI4-Lite port delays are given against ``cfg_clk``, and every other port against ``clk``. Paths between
the two clocks are timed as ordinary synchronous paths of one ``clk`` period.

The configuration registers reach the core as such paths, and so does the
``ERROR_COUNT`` clear. A write to 0x18 is decoded into a ``cfg_clk`` register (``u_cfg.error_clear``), so
the address and strobes, which arrive 950 ps into the ``cfg_clk`` cycle, are never timed to the ``clk``
edge in its middle. The register holds the clear for one ``cfg_clk`` cycle, and ``error_count`` in
``u_sequencer`` takes it beside its reset at the next two ``clk`` edges. The interface page gives the
outcomes, and no exception is needed.

Both resets are synchronous and active low, and the interface page gives their minimum lengths and what
they clear. ``rst_n`` is registered twice before it reaches the units, and a registered port enable holds
``s_axis_tready`` and ``m_axis_tvalid`` low from the first cycle in which the reset is seen.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - Case analysis
   * - ``func``
     - ``clk`` 952 ps, ``cfg_clk`` 1,904 ps
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - ``clk`` 10 ns
     - ``scan_en`` = 1, ``test_mode`` = 1

Uncertainty is 30 ps for setup and 8 ps for hold in both modes. In shift mode every clock gate is held
open by ``test_mode`` on its test enable, so ``cfg_clk`` runs at the shift rate.

Scan
----

Scan is full and inserted after synthesis. Every flip-flop is swapped for a scan flip-flop after the
floorplan, so that placed timing includes them, and the chains are stitched by location after the first
global placement. The RTL has 32 scan chains, which is fixed at RTL freeze. At 5 lanes they hold about
490 flip-flops each, below the limit of 600. ``scan_en`` is buffered by the placer as an ordinary
high-fanout net.

RTL freeze
----------

The RTL is frozen at commit ebf6fb4 with ``LANES`` = 5 and 32 scan chains. The outline is frozen with it,
at what 62% utilization gave for the frozen netlist:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 229.392 x 191.16 um, 43,850.6 um2
   * - Core
     - 225.072 x 186.84 um

The locked limits hold ``die_area_um2`` to at most 43,851. After the freeze an RTL change needs a
reason from a report, a review or a failing test. One has been made since: commit b424e0f decodes the
aux tree builder's five array reads, whose indices could pass the end of their arrays (design review
item C5). It added about 1,250 cells, and the outline stayed as frozen.

Floorplan
---------

The die is a 1.2 : 1 rectangle. Its size follows from 62% utilization, taken as the standard-cell area of
the synthesized netlist plus the macro area, over the core area, with the placement padding excluded. At
5 lanes the cells take about 10,600 um2 and the macros 15,289 um2, which gives the frozen outline above.

The macros' pins are all on one edge, on M4, and the macros stand upright.

- West. The two entry buffers stand against the west edge with their pin edges facing each other across
  a 13 um channel. The input stream pins are on the west edge.
- Middle. The lane memories stand in two rows, lanes 0 to 2 in the north row and lanes 3 and 4 in the
  south, each with its lane logic on its pin side (west).
- East. The switch memory closes the rows. The distance memory sits at the east edge beside the aux tree
  builder, the header writer, the emitter and the packer, and the output stream pins are on the east
  edge.
- North. The AXI4-Lite pins, ``cfg_phase`` and ``bshe_cfg``. South. ``clk`` in the middle, ``rst_n``
  and the scan pins.

Only the macros, the pins and one region are placed by script, and the placer finds the cells' places.
On the final database (``runs/floorplan.png``) it puts lane 0 and lane 3 logic west of their memories, and
lane 1 and lane 4 logic into the channel between the rows. The forward unit, the sequencer and the reverse
unit sit east of the lane 1 memory, beside the switch memory.

The fill logic (``bshe_axis_in``) is held in the channel between the entry buffers by a region. Without it
the placer put the unit in the north between the sequencer and lane 2, about 120 um from the buffers that it
writes, so each entry crossed the die twice (release 1.0, run record 019). Its nets explain why. Besides
the entry data, address and enables to the two buffers (about 75 nets), the unit keeps the meta-block's
summary registers: the entry count (12 bits) to the sequencer, forward and reverse units and the emitter,
MLEN (25 bits) to the header, the last B entry (12 bits) to the emitter, and the handshake with the
sequencer. Counted on the 1.0 database, the unit's nets of 16 pins or fewer reached the sequencer 91 times,
the header 68, lane 0 37, the forward unit 34 and the emitter 33, against 71 for the two buffers and
43 for the top level's input registers and buffer multiplexers (``scripts/unit_place.py``, scan nets left
out), so a placer that weighs every net alike pulls the unit toward its readers. The summary is
written once a meta-block, and the long wires cost it nothing.

The region is found by query. It spans the channel between the two buffers' hold-buffer bands (25.92 to
32.02 um), so that the bands beside the pins stay free for the buffers' hold buffers, and runs from the
lowest to the highest of the input stream pins and the buffers' input pins (81.0 to 173.9 um), which covers
the write data, address and enable pins. The placer keeps every other cell out of a region, so its members
must include the whole entry path. Synthesis leaves the unit's gates unnamed, so the floorplan takes the
unit's 197 registers and the logic cones that end at them and at the buffers' inputs, back to the first
register, macro or port: 813 gates, among them the buffers' address and data multiplexers.

The floorplan check holds every register of the unit, and 85% of the gates that the floorplan picture
gives the unit, within 12.96 um (the channel's setting; the channel is 12.93 um between the macro edges
after snapping) of a buffer's pin edge, and every driver of a buffer input pin between the two pin
edges. The picture's labels also give the unit a few gates of the units that read its summary, which is
why only a share of the gates is held. On the 1.0 database 26% of the registers and 19% of the gates met
the bound, and 22 of 72 drivers stood outside the channel. A first region that held only the registers
met the distances but left 23 drivers outside, with write data crossing ``u_buffer_1`` and back
(design review item F1), and the check fails on both.

Every macro has a 1.08 um halo and, on its pin side, a band of free rows sized for five hold buffers on
each input. The plan's two rows were drawn for 7 or more lanes at the planned cell area. With the measured
cell area the core is taller than planned, and at 5 lanes the two rows still fit.

Product rules
-------------

The product's three manufacturability rules are applied by script to the installed kit at build time,
and every run reports their figures, which must all be zero.

.. list-table::
   :header-rows: 1

   * - Rule
     - Implementation
     - Figure
   * - (a) clock nets above the leaf level on M6 and M7 only
     - layer range M6 to M7 for the clock trunk, trunk buffers placed under its wires
     - non-leaf clock wire off M6/M7 (um)
   * - (b) one site of padding on each side of cells with five or more signal pins
     - cells found by query in the libraries (scan flip-flops, clock gates, complex AOI and OAI), padding
       set before every legalization
     - padding violations
   * - (c) every fourth M6 and M7 track free of block wiring
     - routing obstructions on those tracks, and power links on M6 and M7 placed on free tracks
     - shapes on reserved tracks

The rule (a) figure counts every wire of a non-leaf clock net on M1 to M5, except wire within 1 um of one of
the net's own pins. That wire belongs to the via stack from the trunk down to the pin: the track grids of M3,
M5 and M7 share no point, so a stack always steps sideways a little. The script reports it on a line of its
own (92.4 um on the final database of run record 017), and the figure stays zero only while the trunk itself keeps to M6
and M7 (run record 010).

Layout flow
-----------

The layout is built in stages, each a script in ``flow/`` that starts from the database of the stage
before and saves its own database and DEF in ``build/flow``. A stage runs again only when the content of
its inputs changes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - synthesis
     - netlist at the slow corner, LVT and SLVT cells, clock gates kept
   * - floorplan
     - outline, macros, pins, fill logic region, power grid, reserved-track obstructions
   * - scan
     - every flip-flop swapped for its scan twin
   * - global placement
     - placement, then the 32 chains stitched by location
   * - spares
     - spare cell sets in every unit, legalized
   * - detailed placement
     - legalization with the padding of rule (b), repair of slew, fanout and setup
   * - clock tree
     - trunk on M6 and M7, leaf clusters of up to 40 sinks, SRAM clock pins moved up onto their branch
       nets, scan chains ordered by clock leaf, port registers moved to leaves near the mean arrival,
       repair of setup, hold repair by endpoint class
   * - global route
     - routing guides, repair with estimated wires, hold repair by endpoint class
   * - detailed route
     - routing, fill; writes ``route.odb`` and ``route.def``
   * - routed repair (ECO)
     - the last hold and setup misses on the extracted wires of ``route.def``, with incremental
       routing; writes ``final.odb`` and ``final.def``

The signed-off database is the routed repair's ``final.def``. The sign-off, the GDS merge and the hand-off
views all read it. Placement and global-route timing estimate the wires from the kit's extraction rules,
so that they foretell the extracted parasitics rather than the platform's values for each layer. The routed
repair and the hand-off read parasitics that OpenROAD extracts from the DEF with the platform's via
resistances on the cut layers, because the router's own extraction leaves the vias out (run record 026).

Hold plan
~~~~~~~~~

Every endpoint keeps at least 10 ps of hold slack in both modes and at SS, TT and FF, and the slice does
it with as few cells as the margins allow. Release 1.2 reached the bar with 15,265 hold buffers, most of
them bought by a flat 20 ps margin at the clock tree stage. The plan treats five classes of endpoint apart,
because their hold needs differ in kind: scan links within one clock leaf, scan links across two leaves,
SRAM inputs (942), registers whose data comes from an input port (279, the chains' first scan inputs
among them), and the other registers. Clock gate enables and output ports form no class and take the
least margin of the stage.

Hold is repaired at three stages, each with a margin for each class. A stage's margin is the sign-off bar
plus the spread of the sign-off's hold slack less that stage's own estimate for the same endpoints,
rounded up to half a picosecond. It covers the 0.5% point of the spread at the clock tree and global
route stages and the least difference at the routed repair, on parasitics extracted as the sign-off
extracts them. Each class takes the larger of the spreads measured on the 1.2 database (run record 026)
and on the first 1.3 layout of run record 027 (measured in run record 029), where both exist. The two scan
classes were measured on 1.3 alone, since 1.2 kept them in one class.

.. list-table::
   :header-rows: 1

   * - Class
     - Clock tree (placement)
     - Global route
     - Routed repair
   * - scan links within a leaf
     - 13.5
     - 13
     - 10.5
   * - scan links across leaves
     - 16.5
     - 16
     - 11
   * - registers
     - 13
     - 13.5
     - 10.5
   * - input port registers
     - 17
     - 20
     - 14
   * - SRAM inputs
     - 19
     - 19
     - 11

The repair puts the library's hold cells ``HB1xp67`` to ``HB4xp67`` in front of the endpoint's own pin,
the smallest whose delay at FF covers the miss, so that one cell does the work of up to two and a half
``BUFx2`` (12 to 14 ps) and a scan link's cell delays no functional load. Into a flop's pin (0.72 fF) the
four cells take 12.5, 18.2, 24.5 and 31.6 ps at FF, and into an SRAM input (5 fF) 28.8, 36.7, 44.0 and
52.1 ps, at 10 ps of input slew. A cell is placed only where the endpoint's setup slack at SS keeps 10 ps
after that cell's slow delay into the same load (23 to 74 ps, or 61 to 113 ps into an SRAM input). The
platform's don't-use list takes every ``xp`` cell, these among them, and the flow keeps it, so the repair
engines never choose them and only the class repair places them, by name. They have two signal pins, so
rule (b) gives them no padding, and their pins on M1 are reached like those of a ``BUFx2`` (4 to 7 sites
wide against 5). The router left no violation around them (run records 027 and 029). The repair of the
endpoints of no class uses the flow's ``BUFx2`` and pads no endpoint that meets its margin. The router's
setup repair also mends the hold misses that it meets, with ``BUFx2`` and ``BUFx4``, which no option of
it turns off (design review, item H5).

SRAM inputs. The SRAM views ask 50 ps of hold at every corner, and in 1.2 the SRAM clocks arrived 15.3 ps
after their launching registers at FF on average. The clock tree stage moves each SRAM's clock pin from its
own leaf buffer up onto the branch net that drives it and removes that buffer, so that the SRAM is clocked
one buffer earlier than the registers beside it. The tree builder can also hang a lane memory's leaf buffer
at the head of its gated tree, beside branch buffers and no register leaf. The stage then puts the clock
pin on the branch net below that head whose driver lies nearest to the SRAM, which gives the same offset.
Any other shape stops the stage. On the layout of run record 029 the SRAM clocks arrive
26.4 to 0.7 ps before the registers' mean arrival at SS, and 15.1 ps before to 8.4 ps after it at FF, where
the lane 2 memory's branch is itself late. The SRAM write paths then keep +38.6 ps of setup at SS, the
layout's worst setup (+108.4 ps in 1.2), and the read paths, which launch that much earlier, keep at least
+157.7 ps of hold at FF, since the SRAM's clock-to-output alone is longer than any hold need. A branch net that
drives an SRAM's clock pin still drives leaf buffers, so it counts as above the leaf level and keeps to M6
and M7 under rule (a), with a via stack down to the pin. The clock script gives the SRAMs' offset from the
registers' mean arrival on a line of its own. Its insertion delay is the latest sink, always a register,
and its skew figure counts every sink, SRAMs included, so that figure grows by the offset.

Scan serial inputs. The chains are stitched by location after the first placement. Once the tree is built
the clock tree stage orders each chain again, ahead of its hold repair: each chain keeps its flops and pins,
the flops of one leaf buffer follow each other, and the leaf groups follow the first stitch's path up the
west half of the chain's strip and down the east half. Most links then launch and capture on the same leaf
net and see no skew, and only a link between two groups can see the skew of two leaves. The stitch skips
the spare flip-flops, which stand off the chains on their tie nets, and stops on any chain above 600 flops
as well as on a total that differs from the scan flops outside the spares. A link whose two flops hang on
different leaves is a class of its own, since it sees the skew of two leaves.

Clock power and port registers. The hold plan saves about 0.2 mW in hold cells and logic, but on 1.3's
placements the tree builder's own leaf clusters held about 20 sinks, and its trees of 805 to 977 buffers
drew 0.3 to 0.6 mW more than 1.2's 747 (run record 028). The clock tree stage therefore asks for leaf
clusters of up to 40 sinks. Larger clusters leave some port registers far from the mean clock arrival,
from which the port budgets count: four input stream registers arrived 60 ps after it at SS (run record
030), and the port registers must stay within 30 ps of it. So once the tree is built, every register on a
port path that lies more than 12 ps from the mean at SS, by the placement estimate, moves its clock pin to
a leaf net within 30 um whose registers arrive within those 12 ps, the nearest to the mean with 0.3 ps
counted for each micron of distance. A leaf takes at most eight such registers, and a register moves only
between leaves under the same clock gate. A late register that no leaf serves gets a ``BUFx12f`` leaf
buffer of its own, with the others of its leaf, on the net that drives its leaf buffer, because a buffer
with a few sinks close by arrives earlier than one with forty. The branch nets can carry edges of 110 ps
at SS even beside their drivers, and into such an edge a ``BUFx12f`` with 16 registers is about 20 ps
faster than a ``BUFx4`` (run record 034). The stage lists every move in
``cts_port_clocks.txt``, and the project's port skew check holds each port register within 30 ps of the
mean at every corner and mode on the final database.

Input port registers. The SDC's minimum input delay of 0 ps stays, and so do the constraints. These
registers take the largest stage margins because of their port budgets. In functional mode the AXI4-Lite
inputs count from the mean arrival of a ``cfg_clk`` register, whose clock path the capture registers share,
and the sign-off credits that shared path's pessimism. In shift mode they count from a ``clk`` register,
with no such credit, and read about 23 ps less. The router credits neither, so its one functional view
sees about the shift figure, and the margins come from the shift mode's spread (design review, item H4).

Spare cells
-----------

For metal-only changes the spares stage adds sets of spare cells after global placement, about 0.5% of
the cells: 35 sets and 455 cells on the layout of run record 032 (36 and 468 in release 1.2). A set holds the netlist's most used cell of each kind, found by query, and a tie
cell whose low output ties every input of the set. The kit has no multiplexer cell, and the netlist builds
its multiplexers from AO cells, so the AO kind stands in for them.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
   * - inverter, buffer
     - ``INVx1``, ``BUFx2``
   * - two-input gates
     - ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``
   * - three-input gate
     - ``AND3x1``
   * - AOI, OAI
     - ``AOI21x1``, ``OAI22x1``
   * - multiplexer, OA
     - ``AO32x1``, ``OA332x1``
   * - flip-flop
     - ``SDFHx1``, clock on ``clk``, data and scan inputs tied

The sets are shared out by the units' named cells, at least one a unit: three for each lane, five for the
aux tree builder and the emitter, three for the header writer, two for the reverse unit (three in release
1.2), and one for each other unit. Each set starts on one of its unit's own cells, taken at even steps in row order, and the legalizer
finds it free sites nearby with the padding of rule (b). The gates, tie cells and tie nets are
``dont_touch``. The flip-flops are not, because the clock tree builder must reach them, so they hang on
the tree's leaves. They stand off the scan chains.

Spares are named ``spare_<unit>_<set>_<kind>``, such as ``spare_g_lane2_1_nand2`` or
``spare_u_emit_4_flop``, and the tie cell ``spare_<unit>_<set>_tie`` with its net ``spare_<unit>_<set>_low``, so a script finds the
nearest spare of a kind by matching ``spare_*_<kind>`` and sorting by distance.

Release 1.2 used seven spares of the set in ``u_cfg`` for the ``ERROR_COUNT`` clear, as a metal-only ECO
(commit aa20e62 holds its page and script). From release 1.3 the clear is synthesized with the rest of
the RTL, so every spare is free again.

Power grid
----------

The grid has M1 and M2 rails, M5 straps, and M8 and M9 straps that are the block's supply pins. M6 and M7
carry only minimum-width links between M5 and M8, each on a free track, so that the reserved tracks stay
clear. Static IR drop is at most 2% on each rail, with the macro power of the requirements (1.8 mW for
each 256x128, 2.0 mW for each 2048x39 and 0.4 mW for the 64x28).
