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
slice's registers, and the port registers sit within 30 ps of that mean.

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

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - West
     - ``s_axis_*``
   * - East
     - ``m_axis_*``
   * - North
     - ``s_axil_*``, ``cfg_phase``
   * - South
     - ``clk`` (middle), ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``

Signals use M1 to M7. Every fourth track of M6 and M7 is kept free of the slice's wiring for the chip's
feed-throughs, and the abstract LEF carries those tracks. M8 and M9 carry power only.

Power
-----

The slice's supply pins are its M8 and M9 straps of ``VDD`` and ``VSS``. The chip's grid should meet
them at every crossing of an M8 and an M9 strap. The static drop inside the slice counts against the
chip's 2% per rail.

Scan
----

The slice has 32 scan chains between ``scan_in`` and ``scan_out``, each of at most 600 flip-flops. Shift
at up to 100 MHz on ``clk`` with ``scan_en`` and ``test_mode`` high. ``test_mode`` also holds every clock
gate open, including the one that makes ``cfg_clk``.
