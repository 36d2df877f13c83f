034 AXI4-Lite handshake mend and its layouts
=============================================

Why
---

The AXI4-Lite port took a write as complete whenever ``awready`` was high, and a read whenever
``arready`` was high. A master that drops ``awvalid`` and ``wvalid`` as its reset begins, as the AMBA AXI
protocol specification requires in section A3.1.2, still had its write carried out at the first edge that
samples ``s_axil_aresetn`` low, with whatever the address and data lines held there. Commit 0c98cc0 takes
a write only with ``awvalid``, ``wvalid`` and ``awready`` high together, and a read with ``arvalid`` and
``arready``, and the interface page says so. The RTL changed, so the block was laid out again.

Every layout below was built at 8 threads, from the synthesis of commit 0c98cc0.

Function checks
---------------

The new bench run ``reset_abandon`` (commit 0f3d7c5) failed on the RTL of release 1.3 in both of its parts
and passes on the mended RTL, in Verilator and in the simulator:

.. code-block:: text

   release 1.3:  write dropped at the AXI4-Lite reset edge 157 with 0x18 on awaddr: ERROR_COUNT 1 before, 0 after
                 expected tdata 0000e0d860000010 ... got tdata 0000e0d800000010
                 BENCH FAIL: 1 output words differ, last in meta-block 1 (cycle 3890, reset_abandon)
   mended:       write dropped at the AXI4-Lite reset edge 157 with 0x18 on awaddr: ERROR_COUNT 1 before, 1 after
                 BENCH PASS

The read part of the run passes on both, because the reset clears ``rvalid`` at the same edge. The
sign-off's function checks on the mended RTL alone (``signoff run --only
lock,design,bench,coverage,mutants``) passed: bench 15 of 15, coverage 99.49% of lines and 98.54% of
branches, mutants 28 of 30 and 20 of 20 in control logic, with the two survivors of release 1.3
(Verification page).

First layout: the clock tree stage stopped
------------------------------------------

The placement moved with the new netlist, and the tree builder hung the leaf buffers of the lane 0, 1
and 4 memories at the head of their gated trees, beside eight to ten branch buffers and no register leaf.
The stage stops on any shape but an SRAM leaf beside register leaves, so it stopped:

.. code-block:: text

   Error: cts.tcl, 63 cts: g_lane\[0\].u_lane.u_mem.u_macro is not on a leaf buffer of its own under the register tree

On the same stage of release 1.3 all nine SRAM leaves hung beside register leaves. Commit eb5d3e7 puts
such an SRAM's clock pin on the branch net below the head whose driver lies nearest to it, which clocks it
one buffer before the registers of that branch as before. The stage's SRAM report names the head:

.. code-block:: text

   g_lane\[0\].u_lane.u_mem.u_macro branch clknet_3_6__f__016946_ register_leaves_beside 6 leaf_buffer_removed clkbuf_leaf_0__016946_ moved_from_head _016946_

Second layout: port registers late
----------------------------------

With that, the layout routed without router violations, and the sign-off's power, clocks and slack checks
passed (68.124 mW, setup +54.9 ps, hold +10.76 ps). The own port skew check failed at SS in both modes:
30 output stream registers lay 38.2 to 39.6 ps after the mean arrival of 272.2 ps (bar 30 ps; TT 25.5 ps
and FF 16.9 ps passed). Every other own check that ran on this layout passed: clocks, models,
equivalence, scan shift, both abstract checks, fill logic, hold buffers and SLVT share.

The late registers were those that the clock tree stage had buffered. The leaves beside the output stream
arrived 27 to 33 ps late, 83 port registers had to move, and the leaves near the mean within 30 um each
took their four, so 40 registers got ``BUFx4`` leaf buffers of their own beside the driver of
``clknet_5_4__f_clk``. That branch net's edge was 110 ps at SS even there, and into that edge a ``BUFx4``
with 14 registers took 57 ps. The cell swapped on the routed database, with the same parasitics, gave these
arrivals at the latest register (midway between early and late, SS):

.. list-table::
   :header-rows: 1

   * - Port clock buffer
     - ``BUFx4``
     - ``BUFx6f``
     - ``BUFx8``
     - ``BUFx12``
     - ``BUFx12f``
     - ``BUFx16f``
   * - Arrival (ps), mean 272.2
     - 311.8
     - 292.5
     - 303.4
     - 301.3
     - 289.4
     - 293.8

Two layouts then ran side by side from the floorplan, one with ``BUFx12f`` as the port clock buffer, and
one with ``BUFx12f`` and up to eight moves onto each leaf, so that fewer registers need a buffer:

.. list-table::
   :header-rows: 1

   * - Layout
     - Moved, buffered
     - Port skew, SS and FF (own check)
     - Power (mW)
     - Setup SS, hold FF (ps)
   * - ``BUFx4``, four a leaf
     - 43, 40
     - 39.6, 16.9 (fails)
     - 68.124
     - +54.9, +10.76
   * - ``BUFx12f``, four a leaf
     - 43, 40
     - 19.0, 9.0
     - 68.143
     - +42.5, +10.54
   * - ``BUFx12f``, eight a leaf
     - 64, 19
     - 14.6, 7.7
     - 68.083
     - +42.6, +11.15

Power, setup and hold are the sign-off's (``--only power,clocks,slack``, all 52 items passed on each).
The last is better on every figure but setup, which both new layouts lose in the same way. Commit 4ea2723
takes it. The router's own report had put its FF hold at +7.8 ps, where the sign-off found +11.15 ps, so
the stage figures are no guide to the hold goal here (design review, item H8).

Not checked here
----------------

The whole sign-off and the own checks of the chosen layout are in the release run (run record 035).
