029 Hold plan after its review: the 1.3 correlation and the second layout
==========================================================================

Why
---

The design review of the hold plan (design review, items H1 to H8) found that the clock tree stage
repaired hold on another estimate than the one its margins were measured for (H1). It also found that scan
links across two clock leaves and the chains' first scan inputs behave unlike the links within a leaf (H2),
and that hold cells in front of SRAM inputs were chosen with delays into the wrong load (H3). This run
measured the correlation again on the first 1.3 layout, with the classes and stage estimates of the
mended flow, and laid the design out again with commit 483b6e2.

Correlation on the first 1.3 layout
------------------------------------

``make hold-correlation`` ran on the flow folder of run record 027's layout, against that layout's
sign-off slack run, with the endpoint classes of 483b6e2. The tables are in
``excerpts/029-hold-correlation.txt``. At the 0.5% point the sign-off read below the stage by these
amounts, in ps:

.. list-table::
   :header-rows: 1

   * - Class
     - Clock tree
     - Global route
     - Routed, least
   * - scan links within a leaf (14,203)
     - 3.07
     - 2.68
     - 0.08
   * - scan links across leaves (1,798)
     - 6.20
     - 5.74
     - 0.14
   * - registers
     - 2.90
     - 3.33
     - 0.09
   * - input port registers, shift mode
     - 5.01
     - 9.90
     - 3.84
   * - SRAM inputs
     - 8.94
     - 6.01
     - 0.18

Links across leaves show twice the spread of links within one, as the review found. Each margin in
``flow/settings.tcl`` now takes the larger of this table and run record 026's, plus the bar of 10 ps, rounded
up to half a picosecond (specification, Hold plan).

Second layout
-------------

With the extraction-rule estimates restored behind the tree, the clock tree stage sees setup at -2.6 ps
before its repair instead of -163.2 ps. The router's setup repair there then inserted 6 hold buffers of
its own, not 160 (item H5). The class repair took three passes at the clock tree stage (1,963, 345 and 122
endpoints under their margins, one left for want of setup slack), three at global route (103, 2 and 0)
and one when routed (3). It routed with no violation and every rule figure at 0.

.. list-table::
   :header-rows: 1

   * - Figure
     - This layout (483b6e2)
     - Run record 027 (00269fc)
     - 1.2 (run record 024)
   * - Setup at SS, sign-off
     - +38.6 ps (an SRAM write path, lane 2 ``wd_in[34]``)
     - +24.8 ps
     - +44.0 ps
   * - Hold at FF, both modes, sign-off
     - +11.14 ps (``u_forward.cost_q[29]``)
     - +10.95 ps
     - +12.9 ps
   * - Hold at TT and SS, sign-off
     - +19.6 ps, +26.7 ps
     - +17.9 ps, +28.9 ps
     - +25.7 ps, +38.9 ps
   * - Hold cells
     - 2,554: 2,093 ``HB1xp67``, 259 ``HB2xp67``, 89 ``HB3xp67``, 93 ``HB4xp67``, 13 ``BUFx2``, 7 ``BUFx4``
     - 2,160
     - 15,265
   * - Hold cells by class
     - scan links within a leaf 24, across leaves 1,052, SRAM inputs 1,062, input port registers 275,
       other registers 121, no class 20
     - scan inputs 775, SRAM inputs 812, input port registers 197, other registers 199, no class 177
     -
   * - Cells and cell area (flow count)
     - 84,818, 12,695.5 um2
     - 84,699, 12,729.9 um2
     - 98,052, 13,760.3 um2

The sign-off figures come from ``signoff run --only slack,electrical`` on this layout (36 of 36 slack items
passed). The worst SRAM input hold at FF is +15.0 ps, and an own OpenROAD session on the hand-off SPEF gives
the read paths at least +157.7 ps of hold at FF in functional mode. The own checks that ran on it passed:
the scan shift through 32 chains of 502 or 503 flops, the clock figures at every corner and mode, and the
hold buffer count:

.. code-block:: text

   HOLD BUFFERS PASS: 2554 hold buffers (159.88 um2), at most 4500; other standard cells 82325 (12538.30 um2)

The placed standard cells are 84,879 and their area 12,698.2 um2 by that count, which takes ties in and
fill, taps and macros out, as the sign-off's figures do. At SS
``clk`` has 290.2 ps of insertion delay and the SRAM clocks arrive 26.4 to 0.7 ps before the registers'
mean, and at FF 15.1 ps before to 8.4 ps after it.

Not run on this layout: the rest of the sign-off, power and drop among it. Run record 028 runs the whole
sign-off with ``--record`` on the layout of run record 027. No whole run has judged this layout yet, the
record check among them.
