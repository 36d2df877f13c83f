020 Fill logic region, hold margin and spare cells
================================================

Three layout changes for release 1.1 were judged on full layouts of the same netlist, each built from
synthesis through the detailed route (under two and a half minutes a layout at 8 threads), and timed with
``signoff run --only slack`` on the routed DEF.

Fill logic
----------

On the 1.0 database (run record 019) the fill logic sat in the north, between the sequencer and lane 2.
``scripts/unit_place.py`` counted the unit's nets of 16 pins or fewer, scan wiring left out::

    named cells 197 distance_um largest 139.5 median 107.5 mean 87.8 within_12.96um 0.264 least 1.000
    synthesized cells 809 distance_um largest 149.0 median 109.1 mean 98.6 within_12.96um 0.188 least 0.900
    nets_to unit_u_sequencer 91
    nets_to unit_u_header 68
    nets_to unit_top 43
    nets_to unit_lane0 37
    nets_to macro_u_buffer_0 36
    nets_to macro_u_buffer_1 35
    nets_to unit_u_forward 34
    nets_to unit_u_emit 33
    UNIT PLACE FAIL

The block summary registers (entry count, MLEN, last B entry) and their logic outnumber the entry nets to
the buffers, and the placer weighs every net alike, so it pulled the unit toward their readers. The check
failed there, as it must.

The first region (commit 75b4351) spanned the whole channel and held only the unit's 197 registers. Every
register then stood within 6.4 um of a pin edge and 91.9% of the unit's gates within 12.96 um, so the
check passed. The design review of the change (items F1 to F3) showed that the placer keeps every other
cell out of a region: the unit's gates were pushed into the strip above it and east of ``u_buffer_1``, 24
write data paths crossed that macro twice, and the hold buffers of the buffer inputs could not stand in
their bands. A whole release run had started on that layout (commit bde4f5c) and was stopped after its
first checks, because the layout was to change.

The region now runs between the bands' inner edges (25.92 to 32.02 um, 81.0 to 173.9 um) and holds the
registers and the 813 gates of the logic cones that end at them and at the buffers' inputs. The check
gained a third bar, every driver of a buffer input between the pin edges (85% is the bar for gates,
because the picture's labels also give the unit some gates of the units that read its summary)::

    layout                 registers within   gates within   drivers outside
    1.0 (run 019)          0.264              0.188          22 of 72       FAIL
    first region           1.000              0.919          23 of 70       FAIL
    region with cones      1.000              0.984           0 of 77       PASS

Hold margin
-----------

The flow repairs hold at the clock tree and global route stages. At 10 ps (release 1.0) the sign-off read
+4.5 ps at FF on ``in_data_q[32]``. Between the global route and the sign-off the fast corner lost about
8 ps at 20 ps of margin and about 6.5 ps at 15 ps. The goal is +10 ps at every endpoint, in both modes
and at every corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0, margin 10 ps
     - margin 15 ps
     - margin 20 ps
   * - hold at FF after global route, flow (ps)
     - +10.0
     - +15.0
     - +20.0
   * - hold at FF after detailed route, flow (ps)
     - +7.7
     - +8.5
     - +12.2
   * - worst hold, sign-off, any mode and corner (ps)
     - +4.5
     - +6.9
     - +13.7
   * - worst setup, sign-off, func SS (ps)
     - +54.0
     - +63.1
     - +61.2
   * - hold buffers
     - 3,424
     - 5,972
     - 14,735
   * - cells / cell area (um2), flow
     - 85,015 / 12,772.5
     - 88,119 / 13,029.4
     - 96,882 / 13,688.7

Only 20 ps reached the goal. Most of the new buffers sit on short paths between neighbouring scan flip-flops
(``QN`` to ``SI``), whose hold at the fast corner lay between 10 and 20 ps. These layouts had the first
region. With the final region the same margin gave +12.8 ps (shift, FF) and setup +44.0 ps (func, SS),
with 15,265 hold buffers, 97,991 cells and 13,757.6 um2 in the flow's count; ``signoff run --only`` on it
with ``--record`` (eleven checks) passed and wrote the figures that the release run compares.

Spare cells
-----------

The first layout with spares named each tie cell and its net alike (``spare_g_lane0_0_tie``). A netlist
reader takes a cell and a net of one name as a clash, so the sign-off's structure, crossings, equiv,
power, ir and gatesim checks stopped on reading the netlist, and parasitics found the 36 tie nets without
parasitics::

    ERROR structure    0 of 1 items passed, 30 s
            error run: ... ERROR: Cannot add cell `\spare_g_lane0_0_tie' because a signal with the same name
            was already created ...
    FAIL  parasitics   0 of 3 items passed, 627 s

The tie nets are now named ``spare_<unit>_<set>_low``. The routed figures did not change.
