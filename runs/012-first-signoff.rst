012 First whole sign-off run
============================

The whole sign-off ran on a copy of the routed database of run 011 (the detailed route's final DEF, before
the routed repair stage), its synthesized netlist and the GDS merged from it, at commit ebf6fb4 for the
RTL, in both modes. It took 33 minutes with 6 cores. The summary lines are in
``excerpts/012-signoff-run1.txt``.

25 checks passed, among them slack in every mode and corner, clocks, sdc, constrained, exceptions, routing,
lvs, equiv, rtl, gatesim, bench, coverage (99.5% of lines, 98.6% of branches) and mutants (28 of 30, 19 of
20 in control logic). Four failed::

    FAIL  electrical   fail port_buffers: 38 ports meet logic with no buffer or pad between: m_axis_tready,
                       m_axis_tvalid, rst_n, s_axil_araddr[0], s_axil_araddr[1] and 33 more
    FAIL  ir           fail drop/VDD: 2.6739 % (at most 2), 18.7 mV at u_distance_mem.u_macro (219.913, 93.84)
                       fail drop/VSS: 2.7173 % (at most 2), 19 mV at u_distance_mem.u_macro (219.913, 93.456)
    FAIL  drc          fail rule/V7.M7.EN.1: 24 of 'Min. enclosure of V7 by M7 on at least two opposite
                       sides : 11nm' at (65.68, 187.84) in bshe, (60.56, 187.84) in bshe, ...
    ERROR record       runs/signoff.csv has no row for bshe

Diagnosis:

- port_buffers. The flow drives ports straight from the port registers and into them, with no buffer. The
  flow gets port buffers after the floorplan.
- ir. Every macro but the distance memory drops at most 0.5%, and the worst standard cell 1.6%, next to it.
  The 64x28's supplies are thin horizontal M4 stripes, and its 0.4 mW enters through the few M5 straps that
  cross them. The macro gets a grid of its own with M5 straps at a tight pitch.
- drc. The markers are power-grid V7 cuts between the minimum-width M7 links and the M8 straps, which give
  the cut too little M7 on two opposite sides. The links are widened inside their own track's space.
- record. No run has been recorded yet; a run with ``--record`` follows once the layout is closed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 012
   * - setup slack, func SS (ps)
     - +67.9
   * - hold slack, func FF (ps)
     - +1.2
   * - setup slack, shift SS (ns)
     - +5.57
   * - static drop, VSS (%)
     - 2.72
   * - DRC markers judged
     - 24 (on 92 of 460 windows)
   * - placed cells
     - 84,369
   * - power, workload (mW)
     - 68.4, of which 41.9 in the macros

The drop and the power rest on the macros' typical Liberty views and the specification's macro power, so
they are estimates. The DRC deck ran on 92 of the die's 460 windows, so other windows may hold more markers
of the same rule.
