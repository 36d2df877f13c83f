013 Own checks on the first routed database
===========================================

The project's own checks ran on the final database of run 011 (the detailed route's DEF, 84,344 cells at
5 lanes), with parasitics that the hand-off step extracted with the kit's rules. Every check passed. Each was
then run once on a bad input, made from the same database or netlist, and failed there.

==========================================  ==================  ==================================
Check                                       Final database      Bad input
==========================================  ==================  ==================================
clk insertion delay, SS (limit 380 ps)      271.8 ps, PASS      487.2 ps, FAIL (weak tree)
cfg_clk insertion delay, SS (limit 450 ps)  260.5 ps, PASS      421.7 ps (weak tree)
clock-path slew, SS shift                   66.8 ps, no limit   152 pins over 45 ps, FAIL
SLVT share (at most 25%)                    4.6%, PASS          34.9%, FAIL
scan shift, 32 chains at 10 ns              PASS, 1,007 edges   FAIL (SE tied low; SI cut)
equivalence with the RTL                    EQUIVALENT, 84 s    NOT-EQUIVALENT (m_axis_tvalid)
GDS merge                                   162 cells merged    FAIL, 66 cells without layout
==========================================  ==================  ==================================

Skew between the earliest and the latest sink, without derates, is 36.9 ps for clk and 16.2 ps for cfg_clk at
SS, 30.1 and 11.7 ps at TT, and 25.9 and 9.5 ps at FF. The worst slew on the clock network is 66.8 ps at SS,
55.3 ps at TT and 51.3 ps at FF, all on leaf buffer inputs. The SDC sets no clock-path transition limit, so
the script prints the slew and judges it only where a mode's SDC has one. The scan check traced 16,060 flops
in 32 chains of 501 or 502, each matching the stitch report in length, first and last flop.

How the bad inputs were made:

- Clock tree: every ``clkbuf_*`` instance in a copy of the final DEF was given ``BUFx2_ASAP7_75t_L`` (776
  cells), with the SPEF of the real database. The slew case adds ``set_max_transition -clock_path 45
  [all_clocks]`` to a copy of the shift-mode SDC::

      clock clk sinks 16069 insertion_max_ps 487.2 ... limit_ps 380 FAIL
      clock_tree_pins 17637 slew_max_ps 66.8 at clkbuf_leaf_26__016940_/A clock_path_limit_ps 45 over 152 FAIL

- SLVT: every third LVT cell in a copy of the placed DEF of the 5-lane trial placement (run 007) renamed to its SLVT twin::

      SLVT SHARE FAIL: 34.9% of 79354 cells, at most 25%

- Scan: in copies of a placed netlist, the SE pin of ``g_lane[3].u_lane.u_tree.kraft[12]`` tied to 0, and
  the SI pin of ``g_lane[3].u_lane.total_mantissa_q[23]`` tied to 0. The first traces clean and fails in
  simulation, the second fails in the trace::

      SCAN SHIFT FAIL: 298478 mismatches
      SCAN SHIFT FAIL: chain 2: after scan_in[2] the chain reaches 0 scan inputs or ports ()

- Equivalence: the NOR2 that drives ``m_axis_tvalid`` in a copy of the synthesized netlist replaced by an
  OR2::

      Found difference for PO: m_axis_tvalid (index 0)
      Verdict: NOT-EQUIVALENT (exit 1)

- GDS merge: the SLVT cell library left out of the layouts::

      gds merge: no layout for 66 cells: AND2x2_ASAP7_75t_SL, AND2x4_ASAP7_75t_SL, ...

Two faults of the scripts were found on the way. The first version of the clock script added the path from
clk to the divider's gate to every cfg_clk arrival, which the timer already counts from the clock port, and
read cfg_clk at 487.4 ps. The expanded clock path of ``u_cfg.context_map[6]`` gives 226.9 ps to the gate's
output and 260.5 ps at the flop, so the sum was dropped. The first equivalence job stopped without an answer
("no relation between the registers was found"), because synthesis drops registers that stay constant from
reset on. Both resets are now held for 6 clk cycles, the longer of their minimum lengths, and the job also lets
an x of the RTL (reads past an array's end in the aux tree builder) stand for any value. Its pass line says
both.

Not settled: a subtler equivalence fault (one AND2 deep in the logic made an OR2) was still being searched
after 54 minutes and was stopped; it would have failed as no answer, since only exit 0 passes. The whole
sign-off run has not been made on this database yet.
