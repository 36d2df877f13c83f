026 Hold estimates of the layout stages against the sign-off, on the release 1.2 database
==========================================================================================

Why
---

Release 1.2 holds 15,265 hold buffers, most of them bought by the flow's flat 20 ps hold margin at the
clock tree and global route stages. Release 1.3 repairs hold with a margin for each class of endpoint at
each stage (specification, Hold plan). A margin must cover how far the sign-off's hold slack can fall
below the stage's own estimate for the same endpoint, and no more, so this run measured that difference on
the 1.2 database.

What ran
--------

``make hold-correlation`` times every endpoint of a built flow folder as the flow's stages see it and
joins the result with a sign-off run's timing facts at FF in both modes. It ran on the 1.1 flow folder that
release 1.2 builds on, whose stage databases 1.2 keeps but for 17 nets of ``u_cfg``, against the sign-off
run of record 025. The clock tree database is timed on placement estimates, the global route database on
global routes redone in the session, and the final database on parasitics that OpenROAD extracts from the
final DEF. Each table row is a class and mode, over the endpoints whose stage estimate is 40 ps or less,
where repair acts. The tables are in ``excerpts/026-hold-correlation.txt``.

Findings
--------

With the estimates of release 1.2's flow the spread was wide. At the 0.5% point the sign-off read 5.1 ps
(scan inputs), 3.4 ps (registers), 9.2 ps (input port registers, shift mode) and 15.9 ps (SRAM inputs)
below the clock tree stage, and on the routed database the router's own extraction read up to 4.8 ps (scan
inputs) and 6.4 ps (SRAM inputs) above the sign-off.

Placement and global-route timing estimate wires from the platform's values for each layer unless the
router is given the kit's extraction rules, with which it foretells the extraction. Timed so, the clock tree
stage's spread at the 0.5% point fell to 3.6 ps (scan inputs), 2.7 ps (registers), 6.8 ps (input port
registers) and 7.9 ps (SRAM inputs), and global route's to 3.6, 2.5, 7.3 and 8.7 ps.

The routed spread had another cause. The router's extraction left the same SPEF, byte for byte, with and
without the platform's via resistances set on the cut layers, and the technology LEF gives the cuts none,
so its parasitics have no via resistance. The sign-off's extraction counts it. The clock tree's via stacks
then make the capture clock up to 10 ps later at sign-off, and the sign-off's hold slack lower (three
endpoints in ``excerpts/026-extraction.txt``). OpenROAD's extraction from the DEF with the platform's via
values gave the sign-off's slack to within 0.04 ps on those endpoints, and over the routed database the
least difference was 0.9 ps (scan inputs), 0.3 ps (registers), 0.7 ps (SRAM inputs) and 3.4 ps (input port
registers in shift mode, where the port budget counts from the shift mode's own mean arrival, which the
flow's single functional SDC does not see).

Fix
---

The flow's stages now estimate from the extraction rules, the routed repair and the hand-off SPEF read
OpenROAD's extraction with the platform's via values, and the hold plan's margins come from these tables:
the sign-off bar of 10 ps plus the 0.5% point of the spread at the clock tree and global route stages,
rounded up to half a picosecond, and plus the least difference on the routed database.

.. list-table::
   :header-rows: 1

   * - Class
     - Clock tree margin (ps)
     - Global route margin (ps)
     - Routed margin (ps)
   * - scan serial inputs
     - 14
     - 14
     - 11
   * - registers
     - 13
     - 12.5
     - 10.5
   * - input port registers
     - 17
     - 17.5
     - 13.5
   * - SRAM inputs
     - 18
     - 19
     - 11

Not checked: the TT corner and the slow corner's hold, which the sign-off also judges and which had far more
slack on 1.2 (+25.7 ps and +38.9 ps at their worst); the 17 nets of ``u_cfg`` that the 1.2 ECO changed,
whose endpoints the 1.1 stage databases time without the ECO.
