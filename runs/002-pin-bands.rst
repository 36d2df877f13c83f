002 Hold-buffer bands beside the macro pins
===========================================

Every macro input is expected to need about five hold buffers, so a band along each macro's pin edge is kept for
them. It was first a placement blockage at 40% density. The first detailed placement of the RTL then stopped at
the placement check, because the taps and end caps that close the rows lie under the bands::

    [WARNING DPL-9532] 77 of them are fixed and lie under a placement blockage, first TAP_TAPCELL_ROW_316_3_8959.
    [ERROR DPL-0033] detailed placement checks failed during check placement.

The bands are now soft blockages, which global placement leaves empty while the legalizer and the repairs may
still fill them, and they start one end cap and one site past the halo. Their width is five BUFx2 per input at
half fill, over the pin edge, with 2.16 um at least (the 256x128 needs 1.21 um, so the floor holds).

===========================  ==================  ==================
Figure                       density bands       soft bands
===========================  ==================  ==================
stage reached                detail_place fails  detail_place
setup WNS / TNS (ps)         not reached         +49.4 / 0.0
hold WNS slow / fast (ps)    not reached         -9.5 / -11.6
cells, cell area             not reached         105,334, 15,782 um2
padding violations           not reached         0
===========================  ==================  ==================

The hold misses are at the SRAM inputs (u_distance_mem from u_aux_tree.dist_wdata), before the clock tree;
they are for the repair behind the tree. Not checked: whether the hold buffers fit the bands, which only the
repair after clock tree synthesis shows.
