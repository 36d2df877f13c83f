022: ECO of release 1.2, the ERROR_COUNT clear
===============================================

These runs made and judged the metal-only ECO that lets a write to ``ERROR_COUNT`` clear it (the ECO
page), on the routed 1.1 database that the Makefile builds at commit 6117b6d (final DEF md5
13006bd24abd85b1832d9ab44994f78c, that of run record 021). All ran in the working build at 8 threads
for the router and 4 for the timer sessions.

How the wires were held
-----------------------

The detailed router moves wires of nets that it was not asked to route, so an ECO route on the routed
database would have rerouted neighbours. The ECO session instead reads the 1.1 DEF, makes the edits,
removes the wires of the changed nets and turns every other net's wires into special wires, which the
routers take as fixed shapes. It then routes globally and in detail, and only the 18 changed nets are
routed. ``scripts/def_splice.py`` puts those net entries into the 1.1 DEF and keeps every other line
as it was::

    eco: 5 spares, 15 nets changed
    eco: 99790 nets held
    eco: 15 nets routed, wire 292.7 um before and 392.8 um after, 0 violations

The route took about 13 s and the whole stage 31 to 40 s. Two runs of the first decode gave the same
DEF (md5 2363807f...), and a clean checkout gave it again.

The first trial had no buffer before the clear register's D pin. The paths from ``s_axil_awaddr[0]``,
``[1]`` and ``[3]`` to it then kept 10.9 ps of hold at FF by the ECO session's own extraction, against the
project's bar of 10 ps, so the plan took the set's spare buffer there (20.2 ps by the same reading). The
design review then found that the ECO's timing report read one path a clock group (item E2), so the
report was rewritten to read the hand-off parasitics, as the other own checks do, and to take the least
slack over all groups. That session's extraction read hold at one SRAM pin 36 ps worse than the hand-off
parasitics on the 1.1 database as well, so its figures above are not comparable with the sign-off's.

Three decodes
-------------

The decode was made three times, and the model check of the hand-off views decided between them. Each
tap on the decode loads the latest path from ``s_axil_awaddr[0]`` (to ``u_cfg.cmd_cost[4]``), which the
check times on the functional view at SS against the block's own path, with a tolerance of 5 ps.

.. list-table::
   :header-rows: 1

   * - Decode
     - Spares
     - Nets
     - Wire added (um)
     - Path at SS, block / view (ps)
     - Difference (ps)
   * - 1.1, no ECO
     -
     -
     -
     - 50.92 / 55.42
     - 4.50
   * - AND3 of ``write_done`` and address bits 3 and 4, then an AO32 with the aligned and in-range
       NOR2 outputs
     - 6
     - 18
     - 147.8
     - 61.46 / 68.67
     - 7.21, miss
   * - NOR2 of ``s_axil_awready``'s QN and the ``write_mapped`` NAND2 output, then an AND3
     - 6
     - 16
     - 104.7
     - 70.24 / 77.58
     - 7.34, miss
   * - AND3 of the configuration write enable (``INVx3`` output) and address bits 3 and 4
     - 5
     - 15
     - 100.1
     - 57.32 / 61.74
     - 4.42

A fourth version keeps the third decode and adds two delay gates before D, an AND2 and an OR2 of the
same set with their inputs joined, after the sign-off found a hold miss of 0.5 ps in shift mode (run
record 023): 7 spares, 17 nets, 100.2 um of wire added. The figures below are those of the third
decode, apart from the D pin (+45.8 ps of hold at FF with the delay gates, +23.7 ps without).

The first decode's whole sign-off run with ``--record`` was stopped after 27 checks had passed (among them
slack, 36 of 36 items, equiv, frozen and drc), when its own checks showed the model miss. The other
model arcs and every other own check passed on it. The third decode takes ``reset_q`` with the write
enable, so the patched RTL gives the clear register the reset of the configuration registers, which
changes no outcome at the ports (``reset_q`` is high whenever a write completes).

Figures of the third decode
---------------------------

``make eco-reports`` times the 1.1 and the ECO database the same way. The worst setup and hold of the
whole block did not move.

.. list-table::
   :header-rows: 1

   * - Corner and mode
     - Setup 1.1 (ps)
     - Setup ECO (ps)
     - Hold 1.1 (ps)
     - Hold ECO (ps)
   * - SS func
     - 38.0
     - 38.0
     - 40.4
     - 40.5
   * - FF func
     - 292.9
     - 292.9
     - 13.4
     - 13.4
   * - SS shift
     - 5,520.9
     - 5,520.9
     - 45.6
     - 45.6
   * - FF shift
     - 5,718.6
     - 5,718.6
     - 16.7
     - 16.7

The new endpoints at FF func: the clear register's D +23.7 ps hold (setup at SS +695.4 ps), its SI
+25.2 ps, and ``u_cfg.s_axil_wready``'s SI behind the spare inverter +27.1 ps. The counter's D pins keep
at least +38.0 ps of hold at FF and +309.9 ps of setup at SS. In shift mode the timer leaves the
``cfg_clk`` registers untimed (design review item E3), so those two links have no shift figure here.

.. list-table::
   :header-rows: 1

   * - Spare
     - Cell
     - Place (um)
     - Serves as
   * - ``spare_u_cfg_0_gate3``
     - ``AND3x1``
     - 135.162, 174.960
     - decode
   * - ``spare_u_cfg_0_buffer``
     - ``BUFx2``
     - 134.892, 174.690
     - delay before D
   * - ``spare_u_cfg_0_flop``
     - ``SDFHx1``
     - 135.540, 174.690
     - clear register, on ``clknet_leaf_6__016960_``
   * - ``spare_u_cfg_0_nand2``
     - ``NAND2x1``
     - 134.568, 176.040
     - counter reset, from ``net2574``
   * - ``spare_u_cfg_0_inverter``
     - ``INVx1``
     - 134.730, 174.690
     - scan polarity

The 15 nets: ``eco_clear_next``, ``eco_clear_d``, ``eco_clear_n``, ``eco_error_count_reset`` and
``eco_clear_scan`` (new), ``_022331_`` (the write enable), ``net4032``, ``net4033`` and ``net2574`` (a load
more), ``net2615`` (16 loads fewer), the clock leaves ``clknet_leaf_64_clk`` and
``clknet_leaf_6__016960_``, the scan link ``_015971_``, the scan enable ``net2349`` and the tie net
``spare_u_cfg_0_low``. Their wire went from 292.7 to 392.8 um (+100.1 um).

``runs/eco.png`` (``make eco-picture``) shows the ECO's area, about 14 x 22 um south of the AXI4-Lite
registers, with the wires of the 17 changed nets alone over the cells (fourth decode).

Other results on the third decode's database:

- Rule figures: non-leaf clock wire off M6/M7 0.000 um, padding violations 0, shapes on reserved tracks
  0 of 61,813 checked.
- Own checks (``make eco-own-checks``): SLVT 3.72%, insertion delay, skew and clock slew at SS, TT and FF
  in both modes (``clk`` 280.3 ps and ``cfg_clk`` 271.6 ps at SS, as in 1.1), the abstract, and the five
  models (worst 4.42 ps), all passed.
- Scan shift: ``SCAN SHIFT PASS: 32 chains, longest 504``, chain 11 with 504 flip-flops and its
  ``scan_out`` inverted as in 1.1. Without the list of used spares the check fails (``1 spare flops on a
  chain``), and with the 1.1 chain report it fails on chain 11's length (both seen on the first decode).
- Equivalence: the patched RTL against its own synthesis, with that synthesis's stages as hints, then that
  netlist against the ECO netlist, both ``EQUIVALENT``, the second in about 2 minutes. On the first decode
  the second job with the 1.1 netlist as the candidate ended ``NOT-EQUIVALENT`` (exit 1), and a one-to-one
  pairing of the registers gave no answer in 22 s, because the resynthesis drops
  ``u_aux_tree.next_code_q[1][3]``, which the 1.1 netlist keeps and nothing reads.
- ``signoff run signoff/bshe_eco.toml --only lock,design,bench``: all passed, 15 bench items, the runs
  57 s in all. A first try with the six new runs as entries of their own was refused (``bench/runs: 18
  runs (at most 12)``), so the bench now takes a list of tests in one run, and the clear runs follow
  ``malformed`` in one entry. The four-state reset check passed on the patched RTL.
- Bench: each of the six new runs fails on the 1.1 RTL and passes on the patched RTL, in the simulator
  and in Verilator. ``clear_edges`` and ``clear_reads`` first failed on the patched RTL, because the
  interface page gave the second edge after the closing edge as the counting edge (design review item E1).
- The ECO stage fails when the route leaves violations: with ``ROUTE_ARGS="-droute_time_limit 1"`` it
  stopped with ``the route left 18 violations``. ``def_splice.py`` fails on a net that the ECO session did
  not route.

The patched RTL's synthesis gave 78,389 cells and 16,074 registers (1.1: 78,176 and 16,078). It drops
five registers that the 1.1 netlist keeps and nothing reads (``u_aux_tree.next_code_q[1][3]``,
``u_header.bl_count_q[1][3]`` and ``[2][3]``, ``u_header.next_code_q[2][4]`` and ``[3][4]``), and adds
``u_cfg.error_clear``. The first decode's RTL gave 77,798 cells and dropped only the first of them.
Hold buffers of 1.1
-------------------

``make hold-buffers`` on the 1.1 database (four sessions, SS and FF in both modes, 310 s on 4 threads)
counted the 15,265 hold buffers by the class of endpoint that they serve. The integration notes give the
table and what a later layout could recover. Of 15,265 buffers 12,091 serve scan inputs, whose worst hold
is +13.4 ps at FF func, and 2,636 the SRAM inputs.

Not run here: the whole sign-off of the third decode's configuration (the next run record), and the TT
corner in the ECO's own report.
