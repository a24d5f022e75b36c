RTL repairs: first placements
=============================

The repaired RTL (commits f49ee94 and 1fbd95f) was placed twice with the flow
of commit 453c2cf at 6 threads, to judge the new paths before a full run.

Run ``probe`` (intake and matching repairs only) read -1.08 ns at slow after
detailed placement, and -0.71 ns after the tree step's repair, with 22
endpoints left. The worst path ran from ``bwmap_valid`` through the intake
logic into the select of the straight path's multiplexer, then through the
queue's discard compare into ``lost_pending``::

  3.82 ^ bwmap_valid (in)
  5.22 ^ u_bwmap/_237_/S (sg13g2_mux2_1)
  7.57 ^ u_port0/event_discard (net)
  8.96 v u_port0/lost_pending[3]$_DFF_PN0_/D
 -1.08   slack (VIOLATED)

The select now comes from registers (the other port's blocked state), so the
inputs meet one multiplexer. Run ``probe2`` then read -0.30 ns after detailed
placement on ``bwmap_start[4]`` into ``u_port1/lost_pending[2]``, and -0.47 ns
on the counter memory's input path, which the tree step's macro clock advance
serves. The tree step of ``probe2`` was stopped unfinished.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Setup WNS at slow
     - Worst endpoint
   * - ``probe``
     - detailed placement / tree step
     - -1.08 / -0.71 ns
     - ``u_port0/lost_pending[3]``
   * - ``probe2``
     - detailed placement
     - -0.30 ns
     - ``u_port1/lost_pending[2]``

Not done: the tree step and routing of the repaired RTL, timing of the GEM
unit's held-fragment and limit paths, and every check on a layout.
