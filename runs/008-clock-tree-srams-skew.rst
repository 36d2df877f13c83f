008 Clock tree: SRAM clock pins and the skew bound
==================================================

The first clock tree was built on the placement of 22:30 in two ways. In the first, the nine SRAM clock pins
were taken off before the tree was built, as the closing notes advise for a tree builder that puts macros on a
tree of their own, and each was then hung on a copy of the register leaf buffer nearest to it. In the second,
the pins stayed on and the tree builder placed them itself. It gave each SRAM a leaf buffer of its own, beside
the register leaves of one branch, so the SRAMs already hang on the register tree at the registers' level::

    u_buffer_0.u_macro: leaf clkbuf_leaf_209_clk at 23.706 176.85, parent net clknet_5_1__f_clk
        (driver clkbuf_5_1__f_clk) loads BUFx8_ASAP7_75t_L 4 BUFx12_ASAP7_75t_L 2

The hung copies cost more. No register leaf lies near the top of the west entry buffer, where its clock pin
is, so its copy was fed from a branch 60 um away and that SRAM was clocked 35 ps after every register::

    cts: u_buffer_0.u_macro on a copy of clkbuf_leaf_15_clk, 59.8 um away

===============================  =====================  ======================
After tree and repair            pins hung after tree   pins left to the tree
===============================  =====================  ======================
setup WNS at SS (ps)             +39.0                  +53.9
latest clock pin at SS (ps)      306.6 (u_buffer_0)     275.1 (u_distance_mem)
hold buffers added               3,574                  3,329
cells                            83,578                 83,280
===============================  =====================  ======================

The stage now leaves the pins on, and stops if any SRAM is not on a leaf buffer of its own under a branch of
register leaves (reports/cts_sram_clocks.txt). The root buffer is moved to the clock pin after the tree is
built, which changes no skew since it is common to every sink.

After the macro pins were put on tracks (run 009) the placement moved a little, and the same tree came out with
38.7 ps of skew at -max_skew 40. The bound was set again from three trees of that placement, all at the
placement estimate:

==========  ===================  ===========  =================================
-max_skew   latency at SS (ps)   skew (ps)    registers apart by the timer (ps)
==========  ===================  ===========  =================================
40          232.4 to 271.1       38.7         71.9
30          269.6 to 284.4       14.8         54.3
25          295.6 to 303.4       7.8          47.9
==========  ===================  ===========  =================================

At 30 the registers' arrivals lie within -3.1 and +15.4 ps of their mean at SS, inside the 30 ps that the
port registers are allowed, for 13 ps more latency than at 40. Hold repair at the tree stage still adds about
3,300 buffers, most of them at the SRAM inputs, which the floorplan's pin bands were sized for. Not checked
here: the clock slew at the typical corner and the shift mode, which are left to the sign-off.
