005 Supply pins of the scan flops and the M5 strap pitch
========================================================

A static drop estimate on the first placement (slow corner, the session's default activity, 65.6 mW) read 9.15%
on VDD and 7.29% on VSS, and warned that the scan flops drew no current::

    [WARNING PSM-9092] 19489 instances have power and draw no current from VDD: ... g_lane\[0\].u_lane.clear_done
    Worstcase IR drop: 5.77e-02 V     Percentage drop: 9.15 %

The scan swap makes new instances, whose supply pins stayed unconnected. Every stage that adds cells now ends
with global_connect. With the flops connected, the drop was still 9.4% at the 64x28 macro and 2 to 4% in the rows
beside it. The M5 straps stood 10.75 um apart per net, so the M1 and M2 rails ran up to 5.4 um to a strap, and
the 64x28 had one VDD strap over it. The M5 and M7 pitch is now 5.12 um (20 groups of four M7 tracks), while
the M8 and M6 pitch stays at 10.75 um.

===============================  =============  ==============  ==============
Figure                           first          flops joined    M5 at 5.12 um
===============================  =============  ==============  ==============
VDD worst drop                   9.15%          9.38%           2.91%
VSS worst drop                   7.29%          7.49%           3.44%
instances over 2% (VDD / VSS)    3,753 / -      not counted     1 / 37
worst node                       not located    u_distance_mem  u_distance_mem
===============================  =============  ==============  ==============

This is the layout tool's estimate, not the sign-off's, which takes the typical corner, the workload's activity
and 0.4 mW for the 64x28. The 64x28's own node and 37 cells beside it on VSS still read above 2%
here; they are open until the sign-off's drop check has run on a routed database.
