Interface
=========

This page gives what is seen at the ports and registers of ``bshe``, fully enough to write a testbench
from. The encoding rules behind the output bits are in the specification, section Encoding.

Ports
-----

``LANES`` (default 5, accepted 4 to 12) is the only parameter. It sets the number of block types
searched and has no effect on the ports.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 952 ps
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, synchronous, active low
   * - ``cfg_phase``
     - in
     - 1
     - ``clk``
     - high in the ``clk`` cycle that ends at a rising edge of the chip's AXI4-Lite clock
   * - ``s_axis_tdata``
     - in
     - 64
     - ``clk``
     - input entry in bits 38:0, bits 63:39 are reserved and ignored
   * - ``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tlast``
     - in, out, in
     - 1
     - ``clk``
     - AXI4-Stream handshake, ``tlast`` on the last entry of a meta-block
   * - ``m_axis_tdata``
     - out
     - 64
     - ``clk``
     - output bits, first bit in bit 0
   * - ``m_axis_tkeep``
     - out
     - 8
     - ``clk``
     - bytes that hold valid bits
   * - ``m_axis_tuser``
     - out
     - 7
     - ``clk``
     - number of valid bits in the word (1 to 64)
   * - ``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tlast``
     - out, in, out
     - 1
     - ``clk``
     - AXI4-Stream handshake, ``tlast`` on the last word of a meta-block
   * - ``s_axil_aresetn``
     - in
     - 1
     - ``cfg_clk``
     - AXI4-Lite reset, synchronous, active low
   * - ``s_axil_aw*``, ``s_axil_w*``, ``s_axil_b*``, ``s_axil_ar*``, ``s_axil_r*``
     - 
     - address 8, data 32, strobe 4, response 2
     - ``cfg_clk``
     - AXI4-Lite slave, no ``prot`` signals
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - scan shift enable and test mode, both low in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 32
     - ``clk``
     - scan chains (``scan_out`` is low before scan insertion)

Input entries
-------------

Every transfer on ``s_axis`` carries one 39-bit entry in ``s_axis_tdata[38:0]``. Bit 38 tells a literal
from a command, and a command takes two consecutive entries, A then B. A command's two entries come ahead
of the literals that it inserts.

.. list-table::
   :header-rows: 1

   * - Entry
     - Bits 38:37
     - Fields
   * - Literal
     - ``0x``
     - byte in 7:0, context (0 to 63) in 13:8, bits 37:14 ignored
   * - Command A
     - ``10``
     - insert-and-copy symbol (0 to 703) in 9:0, insert extra bits in 21:10, copy extra bits in 31:22,
       final flag in 32, bits 36:33 ignored
   * - Command B
     - ``11``
     - distance symbol (0 to 63) in 5:0, distance extra bits in 29:6, bits 36:30 ignored

Extra bits are given right-aligned. Only as many bits as the symbol's code calls for are written, so
higher bits are ignored. The distance symbol follows RFC 7932 with NPOSTFIX = 0 and NDIRECT = 0.

The match finder keeps to these rules, which the block does not check:

- a command's insert length equals the number of literal entries that follow its B entry, up to the next
  A entry or the end of the meta-block;
- the insert length is at most 2,047 (insert codes up to 20) and the copy length at most 2,117 (copy codes
  up to 22), since the extra-bit fields are 12 and 10 bits wide;
- a command whose insert-and-copy symbol is below 128 has distance symbol 0 in its B entry;
- the meta-block starts with a command, and its uncompressed length (MLEN, below) is at most 16 MiB;
- a command with the final flag inserts at least one literal;
- the literal contexts are computed with the context mode that ``CONTEXT_MODE`` holds when the
  meta-block starts.

The final flag marks an insert-only command. Its copy is not counted in MLEN and no distance is written
for it, because the decoder stops once MLEN bytes are produced. The flag is in effect only on the last
command A that the meta-block keeps.

A meta-block holds 1 to 2,048 entries. Its MLEN is the number of literal entries plus the copy length of
every command without the final flag.

Malformed input
~~~~~~~~~~~~~~~

The block checks three cases. A meta-block in which any of them occurs increments ``ERROR_COUNT`` by
one, and is still encoded as described. A meta-block left with no entries writes no output word and is
not counted in ``STATUS``.

A meta-block is closed at the ``clk`` edge that accepts its ``tlast`` entry, or its 2,048th entry where
that one has no ``tlast``. If the encoder is idle then (``STATUS`` busy reads 0 and no complete
meta-block waits), a malformed meta-block is counted at the third ``clk`` edge after its closing edge, so
a read that completes at any later edge includes it. The entry passes the port register and the fill
control before the encoder takes the meta-block, one edge each. A meta-block that closes while another one is encoded waits, and is counted at
the edge after the one at which the encoder takes it (see ``STATUS`` below).

.. list-table::
   :header-rows: 1

   * - Case
     - What the block does
   * - More than 2,048 entries (no ``tlast`` on entry 2,048)
     - The meta-block ends at entry 2,048, and the rest up to and including ``tlast`` is accepted and
       dropped.
   * - Last kept entry is a command A (a command cut by ``tlast`` or by the 2,048 limit)
     - That A entry is dropped from the meta-block.
   * - A kept command A follows a command whose final flag is set
     - The flag of the earlier command is ignored (its copy and distance are written). A dropped A
       entry cancels no flag.

Output stream
-------------

Each meta-block is written as a sequence of 64-bit words, first bit in ``m_axis_tdata[0]``, which is the
bit order of RFC 7932 for a little-endian byte stream. A meta-block starts a new word, and its last word
carries ``tlast``. ``tuser`` gives the valid bits of a word (64 except in the last word) and ``tkeep``
has one bit set for each byte that holds valid bits. Invalid bits are zero. The chip joins meta-blocks at
bit level and adds the stream header.

Meta-blocks leave in the order in which they arrived. The block never drops ``tvalid`` or changes a word
while ``tready`` is low.

Registers
---------

Registers are 32 bits at byte addresses. A read or write at an unmapped or unaligned address gets
SLVERR. A write there changes nothing, and a read there returns 0. A write to a read-only register gets
OKAY and changes nothing. ``wstrb`` selects the bytes written. Bits not listed read as zero and ignore
writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``LIT_SWITCH_COST``
     - RW
     - 0x1C0
     - 11:0 literal block-switch cost in 1/16 bits
   * - 0x04
     - ``CMD_SWITCH_COST``
     - RW
     - 0x0D8
     - 11:0 command block-switch cost in 1/16 bits
   * - 0x08
     - ``CONTEXT_MAP_LO``
     - RW
     - 0
     - bit c gives the tree (0 or 1) of literal context c, c = 0 to 31
   * - 0x0C
     - ``CONTEXT_MAP_HI``
     - RW
     - 0
     - bit c gives the tree of literal context 32 + c
   * - 0x10
     - ``CONTEXT_MODE``
     - RW
     - 0
     - 1:0 context mode written for every literal block type (0 LSB6, 1 MSB6, 2 UTF8, 3 signed)
   * - 0x14
     - ``STATUS``
     - RO
     - 0
     - 0 busy (a meta-block is being encoded), 1 the fill buffer holds entries, 31:16 meta-blocks written
       (wraps)
   * - 0x18
     - ``ERROR_COUNT``
     - RO, a write clears
     - 0
     - 15:0 malformed meta-blocks (saturates)

``STATUS`` and ``ERROR_COUNT`` are cleared by ``rst_n``. A meta-block is counted in ``STATUS`` at the
``clk`` edge after the one that takes its last output word, so a read that completes at any later edge
includes it. The other registers are cleared by ``s_axil_aresetn``.

A write to ``ERROR_COUNT`` gets OKAY and clears the count, whatever its data and ``wstrb`` (0 included),
so that software can clear it between jobs without ``rst_n``. Release 1.1 and earlier took such a write
as one to a read-only register and kept the count. Counting from the edge E at which the write completes
(below), the count is held at zero at the next two ``clk`` edges, E + 1 and E + 2.

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - Read that completes at E
     - Returns the count from before the write.
   * - Read that completes at E + 2 or later
     - Returns 0, plus the malformed meta-blocks counted at E + 3 or later.
   * - Malformed meta-block counted at E or earlier
     - Cleared with the rest of the count. A read that completes at E does not include a count at E,
       so such a meta-block is never seen in ``ERROR_COUNT``.
   * - Malformed meta-block counted at E + 1 or E + 2
     - Lost: the clear wins, and the count reads 0.
   * - Malformed meta-block counted at E + 3 or later
     - Counted from zero, so the next read returns 1.
   * - ``rst_n`` sampled low at any edge from E to E + 2
     - The count is 0 after the reset, as after any core reset, and counts again from 0.
   * - ``s_axil_aresetn`` first sampled low at E, or later while the clear is held
     - The clear still takes place. A write that completes at the edge that first samples the reset low
       gets no response, as the Resets section gives for every transfer.

The clear is held for one ``cfg_clk`` cycle, so a meta-block counted in its two ``clk`` cycles is lost.
The clear shares the counter's reset term, which costs one gate. Counting such a meta-block as 1 would
need new next-state logic for bit 0 as well, for a case that software avoids by clearing between jobs,
so the cheaper outcome was chosen.

A read returns the register as it stands just before the ``clk`` edge that completes the read (the edge
at which ``arvalid`` and ``arready`` are sampled high). The two ``STATUS`` bits follow the encoder as
below, with ``clk`` cycles counted from the edge that accepts the named transfer.

.. list-table::
   :header-rows: 1

   * - Bit
     - Reads 1
     - Reads 0
   * - busy
     - From 8 cycles after the last entry of a meta-block is accepted while busy is 0, until that
       meta-block's first output word is offered. A meta-block that is complete while another one is
       encoded is taken within 8 cycles after busy falls, and busy reads 1 from 8 cycles after that
       until its first output word is offered.
     - From 8 cycles after a meta-block's last output word is taken, while no complete meta-block waits.
       It falls before a meta-block's last output word is taken, also while another one waits. A
       meta-block left with no entries never sets busy.
   * - fill
     - From 2 cycles after a meta-block's first entry is accepted, until the encoder takes the
       meta-block.
     - From 8 cycles after the encoder takes the meta-block, until the next meta-block's first entry
       is accepted. The encoder takes it before its first output word is offered.

Between these limits either value may be read. Where ``m_axis_tready`` holds output words of the
meta-block before, a meta-block of at most three output words can be encoded in full before its first
word is offered, so busy can fall before that word is offered. While a complete meta-block waits for the
encoder, the first entry of the next one is held outside the fill buffer, so fill may also read 0 for up
to 2 cycles after the encoder takes the waiting meta-block.

Access rules
~~~~~~~~~~~~

The interface takes one write and one read at a time. A new write is accepted only after the response
of the one before has been taken, and a new read likewise. A write is accepted when both ``awvalid`` and
``wvalid`` are high, and ``awready`` and ``wready`` rise together for one cycle. The response follows in
the next cycle at the earliest and is held until ``bready``. A read is accepted in the same way, and
``rdata`` is held until ``rready``.

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - Write and read of the same register accepted in the same ``cfg_clk`` cycle
     - The read returns the value from before the write. For ``ERROR_COUNT`` this is the count before
       the clear, and a read accepted in any later cycle returns the cleared count.
   * - Write of a configuration register completed at the ``clk`` edge that accepts a meta-block's
       first entry, or at an earlier edge
     - The meta-block uses the new value.
   * - Write completed at a later ``clk`` edge than the one that accepts the first entry
     - The meta-block keeps the old value. The new one is used from the next meta-block.

A write completes at the ``clk`` edge at which ``awvalid``, ``wvalid``, ``awready`` and ``wready`` are
sampled high, and the register takes the new value at that edge. The block copies the configuration
registers for a meta-block at the edge after the one that accepts its first entry, so the copy sees every
write completed up to and including the accepting edge. Because ``cfg_clk`` rises at every second ``clk``
edge, a write can complete one edge before, at, or one edge after the accepting edge.

Resets
------

Both resets are synchronous and active low. Neither touches the ``cfg_clk`` divider, so ``cfg_clk``
keeps running and keeps its phase through either reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
     - Ports held
   * - ``rst_n``
     - 4 ``clk`` cycles
     - The input buffers, every phase of the encoder, the output stream, ``STATUS`` and ``ERROR_COUNT``.
       A meta-block in progress is lost, and output words not yet taken are dropped. Both registers are
       cleared at the second ``clk`` edge after the first edge X that samples ``rst_n`` low, so a read
       that completes at X + 1 or X + 2 returns the values from before the clear, and one that
       completes from X + 3 until the reset ends returns 0.
     - ``s_axis_tready`` and ``m_axis_tvalid`` are low in the cycle after the first ``clk`` edge that
       samples ``rst_n`` low, and stay low until 2 cycles after the first edge that samples it high.
   * - ``s_axil_aresetn``
     - 3 ``cfg_clk`` cycles
     - The AXI4-Lite state and the configuration registers. The configuration registers take their
       reset values at the second ``cfg_clk`` edge that samples ``s_axil_aresetn`` low. Until then they
       keep their values, including a write that completes at the first such edge (one whose ``awvalid``
       and ``wvalid`` are still high there), so a meta-block whose first entry is accepted at that first
       edge or at the ``clk`` edge after it uses those values. A write whose ``awvalid`` and ``wvalid``
       are low at that edge does not complete, even with ``awready`` and ``wready`` high. A meta-block in
       progress keeps its snapshot. ``ERROR_COUNT`` is not touched, and a clear already started
       completes.
     - ``awready``, ``wready``, ``arready``, ``bvalid`` and ``rvalid`` are low in every ``cfg_clk``
       cycle that starts at an edge that samples it low, and in the cycle that starts at the first edge
       that samples it high.

The first transfer after a reset may start in the first cycle in which the port's ``ready`` is high.

Clock phase
-----------

``cfg_phase`` is timed against ``clk`` with the budget of the other inputs (380 ps). The block registers
it and opens the ``cfg_clk`` gate in the next cycle, so that ``cfg_clk`` rises on the ``clk`` edge at
which the chip's AXI4-Lite clock rises. In scan shift the gate is held open.
