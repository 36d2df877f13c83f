011 First routed database and the routed repair
===============================================

The flow ran from synthesis to the final database at 5 lanes with the clock tree of run 008, the macro rows of
run 009 and the trunk layers of run 010. The global route left no overflow after one extra round::

    [INFO GRT-9038] Overflow of the first routes: 6531 tracks on 1635 gcell edges, 1635 edges short of tracks.
    [INFO GRT-9038] Overflow: 2 tracks on 2 gcell edges, 2 edges short of tracks.
    Total          6360660       1016095           15.97%             0 /  0 /  0

The detailed route took 9 s on 8 threads and ended with no violations and no antenna violation. Timing at the
stages below comes from placement or global route estimates, and at the last two from extraction after the
route, with both corners in one session.

==================  =========  =========  ===========  ===========  ========  ======  ===========  ========
Stage               WNS SS     TNS SS     hold SS      hold FF      overflow  DRC     cell area    cells
                    (ps)       (ps)       (ps)         (ps)                           (um2)
==================  =========  =========  ===========  ===========  ========  ======  ===========  ========
detailed placement  +50.8      0          -10.5        -13.7                          12,262.8     79,733
clock tree          +43.2      0          +20.4        +10.0                          12,646.2     83,758
global route        +40.8      0          +27.0        +10.0        0                 12,697.0     84,344
detailed route      +59.9      0          +17.3        +2.7         0         0       12,697.0     84,344
routed repair       +60.4      0          +30.5        +12.2        0         0       12,834.0     86,170
==================  =========  =========  ===========  ===========  ========  ======  ===========  ========

Hold at the fast corner lost 7 ps between the global route estimate and extraction, most of it at SRAM data
inputs, and the sign-off's timing on a copy of this database read the same end at +1.2 ps::

    slack  min  hold  0.001152  u_buffer_1.u_macro/wd_in[8]  u_axis_in.skid_data_q[8]$_DFFE_PP_/QN

The routed repair stage reads the final database, extracts, repairs setup, hold and limits with 10 ps in hand,
lets only new and resized cells move, takes up the wires of every net on them and routes again. On this
database it added 1,826 hold buffers for 36 ends under the margin and routed clean in 3 s, for +12.2 ps of hold
at the fast corner. The sign-off reads the detailed route's database, so that margin is not in it yet.

The clock arrivals after extraction, midway between early and late, lie within -10.4 and +17.4 ps of their mean
at SS, and the latest late arrival is 280.4 ps for clk and 268.2 ps for cfg_clk (the limits are 380 and 450).
The product rule figures are 0.000 um, 0 and 0 on the final database, with 78.6 um of trunk via stacks at pins.

Not settled here: OpenROAD's own checker, run bare over the whole die, printed 700 markers where the router
counted none. The sign-off's routing check, which repeats its tiles at other offsets and keeps only markers that
stay, left none of them. The static drop read 2.67% on VDD in the sign-off's run, over the 2% limit, which the
grid and not the routing decides.
