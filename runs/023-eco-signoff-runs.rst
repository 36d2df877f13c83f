023: Sign-off runs of the release 1.2 ECO
=========================================

Three runs of ``signoff/bshe_eco.toml`` judged the ECO as it changed (run record 022 gives the decodes).
None is a whole run of the final ECO, and the rtl check has not run on 1.2.

First decode, clean checkout of 6117b6d
---------------------------------------

``make -k signoff SIGNOFF_FLAGS=--record`` in a fresh clone with an empty ``build/`` rebuilt the 1.1
database byte for byte (final DEF md5 13006bd24abd85b1832d9ab44994f78c) and the ECO database (md5
2363807f..., the same as in the working build). It was restarted as ``make signoff-eco-run`` with the
own checks in a second ``make`` beside it, so that the command did not wait for them. The command passed
27 checks, among them slack (36 of 36), equiv, frozen, drc, routing, lvs, gatesim and mutants, and was
stopped in its rtl check when the own checks found the model miss of design review item E5 (setup arc
of ``s_axil_awaddr[0]`` 7.21 ps from the block's path). Its figures were not kept.

Third decode, clean checkout of cedcb73
---------------------------------------

``make -k signoff-eco-run SIGNOFF_FLAGS="--record --only ..."`` with every check but rtl, in a fresh
clone with an empty ``build/``, took 2,918 s. It wrote the 14 figures of ``bshe_eco`` into
``runs/signoff.csv``. 26 checks passed, antenna, rebuilt, levels and faults had nothing to judge, and
slack and goals failed on one endpoint::

    FAIL  slack        35 of 36 items passed, 740 s
            fail hold/shift/FF: -0.000526 ns (at least 0), s_axil_awaddr[3] to spare_u_cfg_0_flop/D;
            1 of 33109 endpoints miss, by 0.000526 ns in all
    FAIL  goals        7 of 8 items passed, 0 s
            fail hold_slack_ns: -0.000526 (at least 0.01)

In shift mode the AXI4-Lite inputs are timed against the mean arrival of ``clk`` (155 ps at FF), and the
clear register's ``cfg_clk`` leaf takes the edge at 182 ps, so the path through the AND3 and the buffer
(40 ps) kept no margin. The ECO's own report could not see it, because its timer leaves ``cfg_clk``
registers untimed in shift mode (design review item E3). The fix adds two spares of the same set as delay
before D, an AND2 and an OR2 with their inputs joined: 7 spares and 17 nets, 100.2 um of wire added, and
the D pin's functional hold at FF rose from 23.7 to 45.8 ps by the ECO's report.

The summary lines are in ``excerpts/023-signoff-third-decode.txt``. Its other figures (area, power 68.58
mW, wire 571,075 um, 66,528 timed endpoints) stand for the fourth decode too, whose database differs by
the two gates' wiring.

Fourth decode, working build
----------------------------

``signoff run signoff/bshe_eco.toml --only slack,frozen,goals`` on the fourth decode's database (final DEF
md5 df4187aeb6e40124ea981f146c9308ac)::

    PASS  frozen       5 of 5 items passed, 292 s
    PASS  slack        36 of 36 items passed, 490 s
    figures: period_ns=0.952 setup_slack_ns=0.04402 hold_slack_ns=0.012853

The goals on the ECO (cells added, removed, resized and moved 0, nets rerouted 17 at most) and on hold
(+12.853 ps against +10) passed. The goals check reported the locked limits' goals on the bench cycles
and the die area as errors, since a run of those three checks measures neither. The same three checks were then run with ``--record`` (the same results, slack in 439 s), which wrote
``hold_slack_ns`` (+0.012853), ``setup_slack_ns`` and ``period_ns`` into ``runs/signoff.csv`` over the
third decode's figures. The summary lines are in ``excerpts/023-signoff-fourth-slack.txt`` and
``excerpts/023-signoff-fourth-record.txt``, and the own checks' in ``excerpts/023-own-checks.txt``.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup 1.1, run 021 (ps)
     - Setup 1.2 (ps)
     - Hold 1.1, run 021 (ps)
     - Hold 1.2 (ps)
   * - func SS
     - 44.0
     - 44.0
     - 38.8
     - 38.9
   * - func TT
     - 228.2
     - 230.1
     - 24.4
     - 25.7
   * - func FF
     - 299.6
     - 298.5
     - 12.9
     - 12.9
   * - shift SS
     - 5,526.0
     - 5,528.6
     - 38.5
     - 38.9
   * - shift TT
     - 5,658.1
     - 5,658.0
     - 25.7
     - 25.7
   * - shift FF
     - 5,726.3
     - 5,727.4
     - 12.8
     - 12.9

On the third decode's database power read 68.58 mW at TT on the workload (1.1: 68.58 mW), and the static drop 1.81% on VDD and 1.86% on VSS, both at ``u_distance_mem``, as in 1.1. Both
rest on the SRAMs' typical views, so they are estimates.

The own checks passed on the fourth decode's database (``make eco-reports``, ``eco-own-checks``,
``eco-equivalence``, ``eco-xprop``): the rule figures 0, 0 and 0, SLVT 3.72%, clock insertion, skew and
slew in both modes at SS, TT and FF, the abstract, the five models (worst 4.42 ps), the scan shift
through all 32 chains (chain 11 with 504 flip-flops), both equivalence steps and the four-state check.

Not run on the fourth decode: the rtl check (on no version of 1.2), and routing, drc, lvs, gatesim, power,
ir and the other checks that ran on the third decode. The release run has not run.
