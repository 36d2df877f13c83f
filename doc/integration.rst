Integration notes
=================

These notes are for the chip's integration of the 16 ``bshe`` slices. The ports and registers are in
the interface page, and the floorplan and clocking in the specification.

Clocks and phase
----------------

Each slice takes the chip's core clock on ``clk`` (1.05 GHz) at the middle of its south edge. The
AXI4-Lite clock is not a port: the slice divides ``clk`` by two with a clock gate, and the chip's clock
controller gives the phase on ``cfg_phase``. Drive ``cfg_phase`` high in the ``clk`` cycle that ends at a
rising edge of the chip's 525 MHz AXI4-Lite clock, from a register on ``clk``. The slice then raises
``cfg_clk`` on the same ``clk`` edge as the chip's AXI4-Lite clock. Time the AXI4-Lite signals at the
slice's boundary against that edge, with 950 ps of input delay and 1,050 ps of output delay.

The insertion delay at the slow corner is at most 380 ps for ``clk`` and 450 ps for ``cfg_clk`` (the
specification's targets), so that the slice balances with the match finder and its neighbours. The
measured figures are in the README's table. Port budgets count from the mean clock arrival at the
slice's registers, and the port registers sit within 30 ps of that mean at every corner and mode, which
the project's port skew check holds on the final database (README).

Resets
------

Both resets are synchronous and active low, and must be driven from registers on their own clocks:
``rst_n`` on ``clk`` for at least 4 cycles, ``s_axil_aresetn`` on the AXI4-Lite clock for at least 3
cycles. Neither stops ``cfg_clk``. A core reset alone leaves the configuration registers and the bus
working, and a bus reset alone leaves a meta-block in flight to finish with the configuration that it
copied at its first entry.

Streams
-------

The input stream comes in on the west edge and the output stream leaves on the east edge, so slices can
stand in a row between their match finders and the output merger. The output of each meta-block starts a
new 64-bit word, and ``m_axis_tuser`` gives the valid bits of its last word: the merger joins meta-blocks
at bit level and writes the stream header and the final empty meta-block.

Pins and routing
----------------

Signals use M1 to M7, and M8 and M9 carry power only. The signal pins are on M4 on the west and east
edges and on M5 on the north and south edges. Each is 0.024 um wide and reaches 0.084 um in from the
edge, and neighbouring pins stand 0.144 um (three tracks) apart. The table gives their order along each
edge, counted from the south end of the west and east edges and from the west end of the north and
south edges. ``bshe_pins.tsv`` lists every pin with its edge, position, layer and centre.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins in order
     - Span (um)
   * - West
     - M4
     - ``s_axis_tdata[0]`` to ``s_axis_tdata[63]``, ``s_axis_tlast``, ``s_axis_tready``, ``s_axis_tvalid``
     - y 90.828 to 100.332
   * - East
     - M4
     - ``m_axis_tdata[0]`` to ``m_axis_tdata[63]``, ``m_axis_tkeep[0]`` to ``m_axis_tkeep[7]``,
       ``m_axis_tlast``, ``m_axis_tready``, ``m_axis_tuser[0]`` to ``m_axis_tuser[6]``, ``m_axis_tvalid``
     - y 89.772 to 101.436
   * - South
     - M5
     - ``scan_en``, ``scan_in[0]`` to ``scan_in[31]``, ``test_mode``, ``clk``, ``rst_n``,
       ``scan_out[0]`` to ``scan_out[31]``
     - x 105.900 to 123.420, ``clk`` at 114.732
   * - North
     - M5
     - ``cfg_phase``, ``s_axil_araddr[0]`` to ``[7]``, ``s_axil_aresetn``, ``s_axil_arready``,
       ``s_axil_arvalid``, ``s_axil_awaddr[0]`` to ``[7]``, ``s_axil_awready``, ``s_axil_awvalid``,
       ``s_axil_bready``, ``s_axil_bresp[0]`` to ``[1]``, ``s_axil_bvalid``, ``s_axil_rdata[0]`` to ``[31]``,
       ``s_axil_rready``, ``s_axil_rresp[0]`` to ``[1]``, ``s_axil_rvalid``, ``s_axil_wdata[0]`` to ``[31]``,
       ``s_axil_wready``, ``s_axil_wstrb[0]`` to ``[3]``, ``s_axil_wvalid``
     - x 107.628 to 121.884

One track in four of M6 and of M7 is kept free of the slice's wiring for the chip's feed-throughs.
Counted from the slice's origin, the M6 tracks run at y = 0.016 + 0.064 n um and the M7 tracks at
x = 0.016 + 0.064 n um, and the reserved ones are those where n is a multiple of 4. That gives 747
reserved tracks on M6 and 896 on M7, 0.256 um apart. The chip's reserved tracks line up with them when
a slice is placed unflipped with its origin 0.016 um below a reserved M6 track and 0.016 um to the left
of a reserved M7 track of the chip. The abstract states no symmetry, since a mirrored slice would move
its reserved tracks off that grid.

The abstract obstructs M1 to M7 over the whole outline, apart from two kinds of opening. Around each
reserved track a corridor of 0.096 um stays open (the wire width and one spacing on either side), and
at each pin a notch as deep as the pin and one spacing wider on either side. Behind the pin the
obstruction meets the pin's inner end, where the slice's own wire leaves it, so the chip reaches every
pin from outside the edge. The obstructions carry a design-rule width of one wire, so a feed-through on
a reserved track is legal against them.

The supply pins are the slice's straps, 1.6 um wide.

.. list-table::
   :header-rows: 1

   * - Net
     - Layer
     - Straps
     - Centres (um)
     - Extent (um)
   * - ``VDD``
     - M9
     - 11
     - x = 7.556 + 21.504 n
     - y 2.151 to 189.009
   * - ``VSS``
     - M9
     - 10
     - x = 18.276 + 21.504 n
     - y 2.151 to 189.009
   * - ``VDD``
     - M8
     - 18
     - y = 4.276 + 10.752 n
     - x 2.160 to 227.232
   * - ``VSS``
     - M8
     - 17
     - y = 9.636 + 10.752 n
     - x 2.160 to 227.232

Power
-----

The slice's supply pins are its M8 and M9 straps of ``VDD`` and ``VSS`` (table above). The chip must
feed each M9 strap where an M8 strap of the same net crosses it: 198 points on ``VDD`` and 170 on
``VSS``, which are the sources that the sign-off's drop analysis takes. From those points the slice's
own static drop is 1.77% on ``VDD`` and 1.82% on ``VSS`` on the release 1.4 database (run record 035;
1.75% and 1.80% on 1.3 in run record 033, 1.81% and 1.86% on 1.2 in run record 024, and 1.78% and 1.82%
on 1.0 in run record 017), with the requirements' SRAM
power of 1.8 mW for each 256x128, 2.0 mW for each 2048x39 and 0.4 mW for the 64x28. These figures are
estimates, because the SRAMs have typical views only.

The requirements allow 2% of drop per rail across the levels, since the drops add. The chip's grid
therefore has 0.23% on ``VDD`` and 0.18% on ``VSS`` left between its bumps and those points. A chip
that cannot meet that must feed the slice from more points or take the question back to the slice's
grid, whose M8 and M9 pitch sets the slice's share.

Scan
----

The slice has 32 scan chains, chain i from ``scan_in[i]`` to ``scan_out[i]``, of 502 or 503 flip-flops
each (at most 600). Each stage inverts the bit that it shifts, since the kit's scan flip-flop has only
an inverted output. Whether ``scan_out`` returns the pattern inverted depends on that count and on the
inverters of the path from the last flop to the pin, which can share a functional inverter, so the table
gives it for each chain.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flip-flops
     - ``scan_out``
   * - 31
     - 503
     - pattern as shifted in
   * - 4, 9, 13, 18, 22, 27
     - 503
     - pattern inverted
   * - 5, 19, 21
     - 502
     - pattern inverted
   * - the other 22
     - 502
     - pattern as shifted in

The figures are those of the scan shift check on the hand-off netlist of release 1.4 (run record 035). The flow
stitches the chains by location after the first placement, and orders each chain again by clock leaf once
the tree is built (specification, Hold plan). It writes each chain's length and ends to its scan report,
and the scan shift check of ``make signoff`` traces every chain in the hand-off netlist and flushes a
pattern through all of them. Each layout orders the chains anew, so the table holds for release 1.4 only. Releases up to 1.2 had
chains of 502 to 504 flip-flops.
Shift at up to 100 MHz on ``clk`` with ``scan_en`` and ``test_mode`` high. ``test_mode`` also holds
every clock gate open, including the one that makes ``cfg_clk``. The shift models ``bshe_shift_SS.lib``
and ``bshe_shift_FF.lib`` time the chains through the slice.

Hold margins
------------

The slice keeps its own hold margin, because flat timing of a chip with such slices has read hold 4 to 6 ps
worse than the block alone. Every endpoint has at least +10 ps in both modes and at every corner, which
the sign-off configuration holds as a goal on ``hold_slack_ns``. On the 1.4 layout of run record 035 the
worst is +11.15 ps at FF in both modes (a scan link into the sequencer), +16.6 ps at TT and
+25.7 ps at SS (1.3: +11.48, +18.4 and +24.3 ps). The chip keeps the slice's margin when the data that it drives into an input arrives no earlier than
the mean clock arrival at the slice's registers, from which the sign-off counted the minimum input delay
of 0 ps. On the release 1.2 database that mean is 262.8 ps after the edge at the ``clk`` pin at SS,
200.3 ps at TT and 165.0 ps at FF for the inputs on ``clk``, and 263.9, 202.9 and 167.7 ps for the
AXI4-Lite inputs, which count from the ``cfg_clk`` registers in functional mode (own clock check, run
record 024). On the 1.3 layout of run record 032 the means are 251.4, 189.8 and 154.8 ps for ``clk`` and
256.5, 194.8 and 159.4 ps for ``cfg_clk``, and on the 1.4 layout of run record 035 271.9, 206.4 and
168.9 ps for ``clk`` and 272.3, 206.6 and 169.0 ps for ``cfg_clk`` (own port skew check). Every port
register of 1.4 lies within 14.6 ps of its mean at SS, 8.2 ps at TT and 7.7 ps at FF. The sign-off timed
every input with a ``BUFx4`` driver, which the timing models leave out.

From release 1.3 hold is repaired by class of endpoint, with a margin for each class measured against the
sign-off (specification, Hold plan), and with the library's hold cells in front of each endpoint's pin.
The layout of release 1.4 (run record 035) holds 2,486 hold buffers (155.3 um2), against 2,200 (136.2 um2)
in 1.3 and 15,265 (1,182.1 um2) in releases 1.1 and 1.2, and ``make signoff`` fails above 4,500. ``make hold-buffers`` counts them by the class of endpoint that they serve, timed at SS
and FF in both modes from the hand-off parasitics. A buffer that serves several classes (12 do) counts
for the class of its endpoint with the least slack.

.. list-table::
   :header-rows: 1

   * - Class
     - Hold buffers, 1.4
     - Area (um2)
     - Endpoints served
     - 1.3 buffers
     - 1.2 buffers
   * - scan links within a leaf
     - 21
     - 1.2
     - 21
     - 15
     - 12,091 for all scan inputs
   * - scan links across leaves
     - 995
     - 61.9
     - 978
     - 876
     -
   * - input port registers (with the chains' first scan inputs)
     - 293
     - 21.7
     - 187
     - 311
     - 222
   * - SRAM inputs
     - 1,062
     - 63.6
     - 665
     - 953
     - 2,636
   * - other registers
     - 115
     - 6.9
     - 103
     - 45
     - 316

The count's own timing releases ``test_mode`` in both modes so that every gated register keeps its hold
check, and there its worst slacks can differ from the sign-off's by a few picoseconds, so the sign-off's
figures above are the ones that count.

Each SRAM's clock pin sits on the branch net above the register leaves beside it, one buffer earlier than
those registers. At SS the SRAM clocks arrive 20.1 to 5.0 ps before the mean register arrival, and at FF
14.1 to 2.5 ps before it (own clock check, run record 035; 31.8 to 12.0 and 16.5 to 2.5 ps in 1.3).
Every path, the SRAM write paths among them, keeps at least +42.6 ps of setup at SS there, and every SRAM
input at least +16.2 ps of hold at FF (own hold buffer count, run record 035).

Spare cells
-----------

The slice holds 36 sets of spare cells for metal-only changes, 468 cells, in every unit's area (three in
each lane, the header writer and the reverse unit, five in the aux tree builder and the emitter, one in
each other unit; run record 035). A set has one each of ``INVx1``, ``BUFx2``, ``NAND2x1``, ``NOR2x1``,
``AND2x2``, ``OR2x2``, ``AND3x1``, ``AOI21x1``, ``OAI22x1``, ``AO32x1`` (the netlist's multiplexer),
``OA332x1`` and ``SDFHx1``, all of the LVT flavour, and a ``TIELOx1`` that ties every input of the set.
The flip-flops are clocked by ``clk`` on the tree's leaves and stand off the scan chains. The cells are
named ``spare_<unit>_<set>_<kind>`` (kinds ``inverter``, ``buffer``, ``nand2``, ``nor2``, ``and2``,
``or2``, ``gate3``, ``aoi``, ``oai``, ``mux``, ``oa`` and ``flop``), the tie cell
``spare_<unit>_<set>_tie`` and its net ``spare_<unit>_<set>_low``. To use a spare, disconnect its inputs
from the tie net, connect them and its output, and route the changed nets; the specification's Spare
cells section gives how they are placed. The hand-off netlist carries them, and the Liberty views do not
see them because nothing of theirs reaches a port.

Release 1.2 held 36 sets and used seven spares of the set in ``u_cfg`` for the ``ERROR_COUNT`` clear.
From release 1.3 the clear is synthesized with the rest of the RTL, so every set is whole. The number of
sets follows each unit's cell count (specification, Spare cells). In 1.4 the reverse unit has three sets, one
more than in 1.3.

Hand-off views
--------------

``make handoff`` builds the views from the final layout into ``build/handoff``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``bshe.gds``
     - layout, with the SRAMs as empty cells
   * - ``bshe.lef``
     - abstract with signal pins, supply straps and obstructions
   * - ``bshe_pins.tsv``
     - pin order along each edge
   * - ``bshe_func_SS.lib``, ``bshe_func_TT.lib``, ``bshe_func_FF.lib``
     - timing models of the functional mode
   * - ``bshe_shift_SS.lib``, ``bshe_shift_FF.lib``
     - timing models of scan shift
   * - ``bshe.v``, ``bshe.spef``
     - netlist without filler and tap cells, and its parasitics
   * - ``bshe_func.sdc``, ``bshe_shift.sdc``
     - constraints of each mode as the slow corner applies them
   * - ``bshe_rules.txt``
     - the three product rule figures of the final layout, with what each rule looked at

Timing models
-------------

Each model is written from the parasitics extracted from the final layout, in a timing session of its
own for its mode and corner, with propagated clocks. The constraints are the mode's own without the
input drivers, so no arc holds the delay of the chip's driver. The model has one clock pin, ``clk``. The
AXI4-Lite arcs count from the ``clk`` edge that raises ``cfg_clk``, which is the edge that ends the cycle
in which the chip drives ``cfg_phase`` high.

A few properties of the models matter for the chip's timing:

- The setup and hold arcs already hold the slice's 5% derates and no clock uncertainty. The chip adds
  its own uncertainty and does not derate them again.
- The clock-to-output arcs are nominal. The chip's 5% derate on cells brings them to the slice's own
  derated figures.
- The slice's insertion delay is in the model as clock tree path arcs. With propagated clocks, as at
  sign-off, the arcs count from the edge at the ``clk`` pin and include the tree. With ideal clocks the
  timer takes the insertion delay off them.
- The capacitance of each output pin is the slice's own net behind it, and the timer adds it to the
  chip's load.
- The shift models are written with the clock gates' test enable released, because the timer passes no
  rising edge through a clock gate whose test enable is held at 1. The registers behind clock gates are
  then timed like the others. The chip holds ``test_mode`` high in shift as usual.
- The SRAMs have typical views only, so arcs through them are estimates at every corner.

Checks of the views
-------------------

``make signoff`` runs two checks of the views with the project's other checks. Each writes a report
and fails on any fault, or when it cannot run.

The abstract check reads the final DEF with the kit's LEF views and holds the abstract against it.
Every pin must have the DEF's layer, box and direction, touch exactly one edge, and stand in
``bshe_pins.tsv`` at its position along that edge. No obstruction may overlap a signal pin or come
within 0.048 um (a half wire and one spacing) of the centre line of a reserved track. Every M1 to M7
shape of the slice must lie under an obstruction or a pin: the routed and special wires, the metal of
every via, the DEF's pins, and the LEF pins and obstructions of every standard cell and SRAM. The cut
layers and the inside of the SRAMs, which the kit gives as LEF only, are not compared.

The model check times the paths from and to a few ports of each interface in OpenSTA, on the full
netlist with its SPEF, the model's constraints and corner, and compares each with the model's arc at
zero input slew and the 5 fF output load of the constraints. Setup and hold are taken at the port
register as the data delay plus the setup or hold time, against the capture clock's latency. The
clock uncertainty and the pessimism credit against the register that the input delay refers to are
left out, as in the model. The clock-to-output arcs are compared after the constraints' derate is
applied to the model.

.. list-table::
   :header-rows: 1

   * - Mode
     - Ports compared
     - Corners
   * - Functional
     - ``s_axis_tdata[0]``, ``s_axis_tdata[38]``, ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tready``,
       ``m_axis_tdata[0]``, ``m_axis_tdata[63]``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tready``,
       ``s_axil_awaddr[0]``, ``s_axil_awvalid``, ``s_axil_wdata[31]``, ``s_axil_arvalid``,
       ``s_axil_rdata[0]``, ``s_axil_rdata[31]``, ``s_axil_bvalid``, ``s_axil_rvalid``
     - SS, TT, FF
   * - Scan shift
     - ``scan_in[0]``, ``scan_in[31]``, ``scan_out[0]``, ``scan_out[31]``, ``s_axis_tvalid``,
       ``m_axis_tvalid``
     - SS, FF

The tolerance is 5 ps. Nearly every arc agrees within 0.6 ps. The exception is the setup arc of
``s_axil_awaddr[0]``, where the router's timer, which writes the models, gives an AO332 cell on the
path about 4 ps more than OpenSTA, so the model is pessimistic there by 4.5 ps at SS, 3.2 ps at TT and
2.5 ps at FF on the release 1.1 database (run record 021; 4.4, 3.2 and 2.5 ps on 1.0, run record 019),
and by 4.42, 3.21 and 2.50 ps on the release 1.2 database (run record 024). On
that database the hold arc of ``m_axis_tready`` at SS is the other exception: the model asks 151.5 ps
where the block's own path needs 147.5 ps, pessimistic by 4.0 ps; it agrees within 0.5 ps at TT and FF.

Product rule report
-------------------

``bshe_rules.txt`` gives the three product rule figures of the final layout, measured by the same rule
check that runs after each stage of the flow, with the checksum of the DEF that it read. It names the
objects behind each figure: the clock nets above the leaf level for rule (a), the cells that need
padding for rule (b), and the reserved tracks of M6 and M7 for rule (c). Every figure must be zero, and
the view is not built otherwise.
