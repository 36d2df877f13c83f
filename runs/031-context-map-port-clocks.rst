031 Header mend, model views and port registers near the mean arrival
=======================================================================

Why
---

Three things stood between the 1.3 layout and a whole sign-off. With a uniform context map the header
wrote ``NTREESL = 2 * NBLTYPESL`` while the map held only half the values, which breaks RFC 7932, section
7.3, so the RTL had to change and the block had to be laid out again. The README and the integration notes
promised port registers within 30 ps of the mean clock arrival, which no check held. And two items of
release 1.3 were open: the power goal (run record 030) and the functional models' hold arc at
``s_axil_awaddr[0]`` (run record 028), whose cause was not found.

Every layout below was built at 8 threads, or 4 where noted, from a clean build folder, in a few minutes
each with the router.

Header and function checks
--------------------------

Commit 3d10510 mends the header, the model and the specification together. The new header reader in
``tests/`` failed 23 tests on the old model (``literal context map with NTREES 2 holds [0], not the
interval [0..1]``), and the new ``uniform_map`` bench run failed on the old RTL (``BENCH FAIL: 2 output
words differ``). Both pass on the mended ones, with 177 model tests. The sign-off's function checks on
that RTL alone, ``signoff run --only design,bench,coverage,mutants``:

.. code-block:: text

   PASS  design       14 of 14 items passed, 5 s
   PASS  coverage     3 of 3 items passed, 111 s   (lines 99.49%, branches 98.54%)
   PASS  bench        15 of 15 items passed, 122 s
   PASS  mutants      2 of 2 items passed, 597 s   (28 of 30 all, 20 of 20 control)

``make mutant-proofs`` then ran on commit 3d10510: 19 of its 20 tasks ended as they must, and
``tree_kind_ntrees`` gave no answer in its 900 s, so the target fails. The mutant that task stood for is
not drawn on this RTL, and the header's new arm for one literal tree makes the patch stand for no single
mutant (Verification page, Weaknesses).

Model views
-----------

On the layout of run record 029, rebuilt from commit 30d9a46, the router's own report of the worst hold
path from ``s_axil_awaddr[0]`` gave a data path 19.7 ps shorter than the sign-off's timer did, through two
``AO32x1`` whose minimum delays it took as 14.0 and 14.9 ps against 22.1 and 26.1 ps. The router's timer
takes the inputs of one gate that carry the same signal as switching together, and that path reconverges
through those gates. With the inputs timed one by one in the view-writing session (commits e7c0e78 and
7791c91), the functional models of that layout pass the own model check at SS, TT and FF, worst
differences 0.40, 0.27 and 0.22 ps (``excerpts/031-model-check.txt``). The flow's repairs still use the
router's default, which the hold plan's measured margins already cover.

Clock power and the port registers
----------------------------------

.. list-table::
   :header-rows: 1

   * - Layout
     - Power (mW)
     - Setup SS, hold FF (ps)
     - Worst port register from the mean, SS (ps)
     - Result
   * - flow of 029, old RTL (30d9a46)
     - 68.856
     - +38.6, +11.14
     - 26.0
     - power goal missed
   * - power recovery after the tree's setup repair (4 threads)
     - not run
     - flow +29.4, +11.6
     - not run
     - 8 um2 of cells saved, dropped
   * - clusters of 40, port registers moved to leaves, else one buffer up, old RTL
     - 68.363
     - +45.3, +11.3
     - within the sign-off's 47.6
     - clock slew 98.5 ps at TT on six pins, dropped
   * - clusters of 40, moves to leaves only, mended RTL
     - 68.382
     - +47.2, +10.8
     - 37.1
     - own port skew check fails
   * - as above, late ones on a leaf buffer of their own at the registers
     - not run
     - flow +44.8, +12.9
     - 33.0
     - own port skew check fails
   * - as above, that buffer beside its branch's driver (78d5882)
     - not run
     - flow +44.8, +12.9
     - 23.2
     - own port skew check passes

The power and slack figures are the sign-off's ``--only power,clocks,slack`` runs, and the port figures
the project's port skew check on the final database with the hand-off SPEF (the first row from a run of
that script on its own). The sign-off's own port skew bar is 5% of the period, 47.6 ps.

Leaf clusters of 40 sinks again met the power goal, at 68.36 to 68.38 mW. Moving a late port register up
onto the net that drives its leaf buffer centred it, but that branch net's edge was too slow at the
register's pin, so the clocks check failed on slew. Moves to other leaves within 30 um whose registers
arrive within 12 ps of the mean served most registers, but on the mended RTL's placement the west-edge
leaves of the input stream registers were all late. A ``BUFx4`` of their own on the branch net first went
beside the registers, at the far end of the branch, where its input edge alone cost 46 ps at SS
(``port_clock_buffer_1``, 218.4 to 264.4 ps early). Beside the branch's driver it arrives near the mean.
On the committed flow the clock tree stage moves four registers to other leaves and gives five more
(``in_data_q[33]``, ``[37]``, ``[38]``, ``s_axis_tready_q`` and ``u_cfg_clock.phase_q``) four leaf
buffers of their own. The port skew check then gives 23.2 ps at SS, 13.1 ps at TT and 7.5 ps at FF in
functional mode, all at ``u_cfg_clock.phase_q``, with the ``cfg_clk`` registers within 1.7 ps
(``excerpts/031-port-skew.txt``).

On the release 1.2 database, which ``make reference`` rebuilds, with the SPEF of the hand-off's
extraction script, the same check gives 7.2 ps at SS and TT and 6.7 ps at FF in both modes
(``excerpts/031-port-skew-1.2.txt``): 1.2's tree, built with the builder's own clusters and 15,265 hold
buffers, kept its port registers close to the mean.

The port skew check was seen to fail three times on bad inputs while it was written: at a bar of 5 ps
(81 registers over), on a copy of the layout with ``in_data_q[0]``'s clock pin moved two buffers up the
tree (``offset_ps -89.9``), and without the SPEF. On the layouts above it also failed for real twice.

Not checked here
----------------

The layouts of this record ran only the checks named. Run record 032 is the whole sign-off of commit
78d5882.
