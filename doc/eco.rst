ECO of release 1.2
==================

Release 1.2 lets software clear ``ERROR_COUNT`` with a write to 0x18, as the interface page gives it
(Registers). The change is metal-only on the routed 1.1 database (commit 3d95791, run record 021): every
cell of 1.1 keeps its kind, size and place, fill and hold buffers included, and the change uses seven spare
cells and new wiring on the signal layers. The 1.1 RTL, scripts and constraints are not touched, so
``make`` still builds the 1.1 database byte for byte, and the ECO is a script on that database.

Where the files are
-------------------

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``eco/rtl.patch``
     - The RTL change: ``u_cfg.error_clear`` and the clear of ``u_sequencer.error_count``
   * - ``eco/bench.patch``
     - The testbench change: six new runs and the access rule for writes to 0x18
   * - ``eco/design.json``
     - The patched design and bench, for the sign-off configuration ``signoff/bshe_eco.toml``
   * - ``eco/error_clear.tcl``
     - The ECO stage: spare mapping, rewiring and the route of the changed nets
   * - ``eco/eco_timing.tcl``
     - Setup and hold of the ECO database through the changed nets
   * - ``mk/eco.mk``
     - The patched copy under ``build/eco/src``, its synthesis, the ECO stage, the hand-off views and the
       own checks of the ECO database

The patched RTL
---------------

In ``u_cfg`` a new ``cfg_clk`` register takes the completing write's decode, with the reset of the
configuration registers::

    if (!reset_q) error_clear <= 1'b0;
    else error_clear <= write_done && write_mapped && write_index == ERROR_COUNT;

In ``u_sequencer`` the counter takes it as a second reset, which wins over a count at the same edge::

    if (!rst_n || error_clear) error_count <= 16'd0;
    else if (launch_q && blk_error && error_count != 16'hFFFF) error_count <= error_count + 16'd1;

``reset_q`` is ``s_axil_aresetn`` registered, so a write that completes at the edge that first samples
the reset low still clears the count, as a configuration register write still takes effect there. Both the
four-state reset check and the equivalence check run on this RTL.

Timing of the clear
-------------------

The address and strobes are timed at 950 ps against ``cfg_clk``, so the decode ends at a ``cfg_clk``
register and never at a ``clk`` register. The path from ``error_clear`` to the counter then runs from a
``cfg_clk`` edge to the next ``clk`` edge, one ``clk`` period, as the SDC already times every path between
the two clocks (specification, Clocks, resets and modes). The ECO adds no exception.

Gates
-----

The 1.1 netlist already has every term of the decode. The configuration registers' write enable,
``reset_q && write_done && write_mapped``, is the output of an ``INVx3`` behind the OR2 that takes
``write_mapped`` inverted, and the buffered address bits 3 and 4 are there. With the address aligned and at most 6,
index bits 2 and 1 (address bits 4 and 3) high leave only index 6. The reset of the counter reaches its
16 registers through one net of the core reset tree, at one pin of each register's next-state cone
(13 AO221 and 3 AO21 inputs), and that net feeds 5 other gates as well.

.. list-table::
   :header-rows: 1

   * - Gate
     - Kind
     - Inputs
     - Output
   * - decode
     - AND3
     - the write enable, address bit 3, address bit 4
     - ``eco_clear_next``
   * - delay
     - BUF, then AND2 and OR2 with their inputs joined
     - ``eco_clear_next``
     - ``eco_clear_d``, ``eco_clear_d2``, ``eco_clear_d3``
   * - clear register
     - SDFH, on a ``cfg_clk`` leaf
     - D ``eco_clear_d3``, SI and SE on the scan chain
     - QN ``eco_clear_n``, the clear inverted
   * - counter reset
     - NAND2
     - a ``rst_n_core`` net of the reset tree, ``eco_clear_n``
     - ``eco_error_count_reset``, to the 16 pins that took the reset
   * - scan polarity
     - INV
     - ``eco_clear_n``
     - ``eco_clear_scan``, to the next register's SI

The NAND2 gives the reset or the clear, active high, which is what the 16 pins took before. The three
delay gates are there only for hold. In shift mode the AXI4-Lite inputs are timed against the mean
arrival of ``clk``, which the ``cfg_clk`` leaf of the clear register follows by about 27 ps, and the hold
check of D is timed in that mode too: with the buffer alone the sign-off read -0.5 ps there at FF (run
record 023). In the first trial, without any of them, the paths from the AXI4-Lite inputs to the new
register kept 10.9 ps at FF in functional mode by the ECO session's own extraction.

Every tap on the decode adds load to the latest paths from ``s_axil_awaddr[0]`` to the configuration
registers, which the model check times on the hand-off Liberty view. Two earlier decodes took the
address terms where the NOR2 and the NAND2 of ``write_mapped`` drive them, and the view's setup arc of
that input then stood 7.21 and 7.34 ps from the block's own path, over the check's 5 ps. The write
enable's ``INVx3`` drives the tap with the least change, and the arc then stands 4.42 ps off, against
4.50 ps in 1.1 (run record 022).

Spares, clock, reset and scan
-----------------------------

The script finds each object by query: the nets from the ports and the cells around them, the counter's
reset pins by tracing the 16 next-state cones back to the reset tree, and each spare as the free spare of
its kind nearest to the pins that it joins. A spare is free while its inputs sit on its set's tie net
and its output is open. All seven came from the set in ``u_cfg``, about 10 um south of the registers that
they join.

The spare flip-flop stands on a ``clk`` leaf in 1.1. Its clock pin moves to the ``cfg_clk`` leaf of the
AXI4-Lite registers whose buffer is nearest to it, so it sits in the tree of the registers that it is
timed with. Its reset comes with the write enable, which holds ``reset_q``. Its SE pin joins the scan enable net of the next
register of its chain.

The register joins the chain link between two AXI4-Lite registers that costs the least added wire, and
both of those are on the ``cfg_clk`` tree too. It takes the previous register's QN on SI, and the spare
inverter passes its QN on to the next register's SI. The chain gets one flip-flop more and keeps its
``scan_out`` polarity. The ECO writes its chain report and its list of spares, and the scan shift check
reads both for the ECO database.

Nets and layers
---------------

The ECO changes 17 nets: 7 new ones, the 3 decode inputs and the reset tree net that gain a load, the
reset net that loses 16, the two clock leaves, the scan link's net, the scan enable net and the tie net
of the set. These are all that the route touches, and the sign-off goal on ``nets_rerouted`` is 17.

The route keeps every other wire. In the ECO session each net that does not change holds its wires as
special wires, which the routers take as fixed shapes, and only the changed nets are routed, on
M2 to M7. The reserved-track obstructions of rule (c) come with the 1.1 DEF, so the new wires keep off
the reserved tracks. Both clock nets are leaves, which rule (a) leaves free. The routed nets are then put
into the 1.1 DEF, and every other line of it stays as it was.

The ECO's own timing report (``make eco-reports``) times the 1.1 and the ECO database alike, at SS and
FF in both modes, from the hand-off parasitics. In shift mode the timer leaves the ``cfg_clk`` registers
untimed, because their clock gate has its test enable held high, so the two new scan links have no
shift-mode figure there. The library's SI check is timed in functional mode too, and the sign-off times
shift mode with the gate open.

Sign-off
--------

``signoff/bshe_eco.toml`` includes the same locked limits. Its design is the patched RTL, and its
synthesized netlist is the patched RTL synthesized, so that the equivalence check compares the ECO
netlist with the changed RTL. Its ``[frozen]`` table starts from the routed 1.1 DEF and keeps the base
layers, the placement, the pins, their order and the outline. Its goals hold cells added, removed, resized
and moved at 0, nets rerouted at 17 at most, and the hold bar of +10 ps of 1.1.

The release run of 1.2 (run record 024, commit aa20e62) ended ``SIGNOFF PASS`` on the ECO database from a
clean checkout: frozen 5 of 5, goals 8 of 8 (nets rerouted 17, hold +12.853 ps), and every own check
passed, the equivalence in two steps among them.
