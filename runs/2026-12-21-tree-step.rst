Tree step of release 1.1
========================

The layout of the clock-gated RTL (run ``gate`` on commit fa111c9, record
``runs/2026-12-21-clock-gates.rst``) missed sign-off in run ``full_gate`` on
setup at slow, clock slew at typical, and the project's port-register check.
All three came from the clock tree. This record covers the fix at the tree
step, the two fixes in the ECO stage, and the layout built again from the tree
step on the same RTL and placement.

Cause
-----

The tree builder splits the clock of each solver gate
(``u_port*/u_kes/solver_clk``) into a tree for its 736 registers, with a root
buffer beside the gate, and a tree for its ten store gates, rooted at their
centroid about 840 um away. It leaves the gate (``sg13g2_slgcp_1``) to drive
that wire: 0.82 ns in the gate and a 1.0 ns slew at slow on the flow's
estimates. The solver branch is then the latest, and the latency balancing
pads every other branch to it with chains of ``sg13g2_buf_16`` delay buffers
of about 0.1 ns each (235 inserted; up to 28 in one chain by an odb count on the
step's database). After routing the
wire was faster than estimated, and the store registers came 0.4 to 0.9 ns
ahead of the other registers, which pulled the clock's mean arrival ahead of
the PHY input registers.

Fix at the tree step
--------------------

``flow/hooks/post_cts.tcl`` now starts with two steps, written in
``flow/clock_tree.tcl``:

- A clock gate whose output loads lie more than 300 um away gets a
  ``sg13g2_buf_16`` beside it that drives them. The tree builder puts a
  buffer every 200 um on its own wires, so 300 um is beyond that. Only the
  two solver gates qualify.
- The balancing's chains are shortened from the root down, so that the sinks
  below each chain come at the mean arrival of the driven gates' sinks (4,627
  clock pins). A chain above any of those sinks stays, since it moves both
  alike. Buffers come off by odb, the chain's loads moving to the net ahead
  of the removed ones: ``remove_buffers`` with a name that does not match (a
  name with escaped brackets did not) strips every buffer of the design, the
  tree's too, which a trial on the tree step's database of the earlier run
  showed.

Two fixes before the tree had failed (clock-gates record, section Clock
tree), and one more setting was tried at the tree step: the tree builder's
``-no_insertion_delay`` treats gates as plain sinks and balances nothing; the
step's setup repair then stood at -1.86 ns on the snapshot registers and was
stopped.

Figures at the tree step (run ``gate``, 12 threads, the flow's estimates at
slow; the mean and spread from an OpenSTA session on the step's database):

.. list-table::
   :header-rows: 1

   * - Figure
     - tree step of fa111c9's flow
     - with the fix (flow of 453c2cf)
   * - delay buffers in the step's database (the balancing inserts 235)
     - 226
     - 169 (57 removed by the fix)
   * - mean register clock arrival (``clk``), spread (one sigma)
     - 4.266 ns, 0.110 ns
     - 3.633 ns, 0.130 ns
   * - store registers, solver registers (mean)
     - 4.276 ns, 4.223 ns
     - 3.721 ns, 3.492 ns
   * - hold buffers of the step's repair
     - 1,264
     - 965
   * - setup, hold after the step's repair
     - 0.00 ns, +0.03 ns
     - +0.06 ns, +0.03 ns
   * - global route
     - +0.20 ns; 322 more hold buffers; no overflow
     - +0.25 ns, hold +0.03 ns; 322 more hold buffers; no overflow (Metal2
       60.7%, Metal3 62.0%)

The step takes 13 minutes at 12 threads, 7 more than before, most of it in
the timing update after each shortened chain.

Fixes in the ECO stage
----------------------

- Leaf buffers for a slow clock edge. The clock slew limit is 150 ps at
  typical. In ``full_gate`` the worst clock pin had 0.237 ns at slow for
  194 ps at typical (a ratio of 0.82), so 150 ps stands for 0.184 ns at slow.
  A register clock pin from 0.17 ns at slow on now gets a leaf buffer of its
  own (0.25 ns before).
- Hold repair keeps 0.2 ns of setup slack on the paths it lengthens. In
  ``gate_eco2`` of fa111c9's flow it put a 0.64 ns delay cell at the root of
  ``dba1_ready``'s fanout on a path that it read at +0.12 ns, and sign-off
  read -0.045 ns there.

The port-register search is shared by the tree step and the ECO stage, so
the duplicate listed in release 1.0 is gone (``duplicates`` lists no pair in
``flow/``).

Snapshot tree of port 0
-----------------------

The tree builder's tree behind port 0's snapshot gate
(``u_port0/u_counters/snap_capture_clk``, 208 flip-flops spread over about
1,100 by 700 um) has its leaf buffers where its H-tree puts them, not at
their clusters: leaf nets run 250 to 830 um from their buffer (an odb count
on the tree step's database). At the tree step 6 of its registers show a
clock slew over 0.2 ns at slow on estimates, and on sign-off's parasitics of
run ``gate`` 47 of them reach 0.17 ns or more, so the first ECO round gives
each of the 47 a leaf buffer of its own. The snapshot clock runs only when a
snapshot is taken, so those buffers draw little on the workload. One buffer
for each such leaf net, at its loads' centroid, would take 8 buffers instead;
it is left for a later layout.

Layout
------

``make layout`` (12 threads) on the flow of 453c2cf kept synthesis,
floorplan and placement of run ``gate`` by their checksums and built the
rest again: the tree step, global route, detailed route, finishing, and two
ECO rounds, each on sign-off's extraction of the layout before it
(``extraction``, ``extraction_eco``), into ``gate_eco2``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - global route
     - setup +0.25 ns, hold +0.03 ns after the stage's repair (322 hold
       buffers); no overflow
   * - detailed route, finishing (the flow's own extraction, unscaled)
     - 0 violations, 1 antenna net mended by the router's diodes; setup
       +0.59 ns, hold -0.02 ns
   * - ECO round 1, on ``extraction``
     - read setup +0.26 ns, hold -0.02 ns at the start; 234 hold buffers, 47
       leaf buffers at port 0's snapshot registers (section above), 200
       endpoints given a delay cell; 652 cells new or changed, 1,306 nets
       routed again; 0 router violations
   * - ECO round 2, on ``extraction_eco``
     - read setup +0.23 ns, hold -0.07 ns at the start; 20 hold buffers, no
       leaf buffer, 200 endpoints given a delay cell; 230 cells new or
       changed, 382 nets routed again; 0 router violations

Sign-off
--------

The views were built first (``make views``, ``make handoff-doc``), then the
whole run ``signoff run signoff/usrx.toml --record --out
build/signoff/full_tree -j 13`` (44 minutes)::

  FAIL  slack        39 of 40 items passed
        fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row usrx:slack:setup/func/slow_1p08V_125C: remove the row
  FAIL  clocks       16 of 17 items passed
        fail pending/slew/*/typ_1p20V_25C: nothing fails under the pending row usrx:clocks:slew/*/typ_1p20V_25C: remove the row
  FAIL  record       ...
        fail pending/*: nothing fails under the pending row usrx:record:*: remove the row
        note: 15 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL usrx (not signed off): 28 passed; failed: slack, clocks, record; not applicable: frozen, levels, faults

Every check passes on the layout; the three failures are the rows that
``signoff/pending`` held for the earlier layout. With the rows removed, run
``pending_tree`` (``--only slack,clocks,record``) gives::

  PASS  slack        39 of 39 items passed
  PASS  clocks       16 of 16 items passed
  PASS  record       4 of 4 items passed

Setup and hold WNS (ns, TNS 0 everywhere):

.. list-table::
   :header-rows: 1

   * - Mode
     - slow setup / hold
     - typical setup / hold
     - fast setup / hold
   * - ``func``
     - +0.174 / +0.080
     - +1.646 / +0.091
     - +2.499 / +0.060
   * - ``shift``
     - +3.730 / +0.080
     - +5.623 / +0.091
     - +6.707 / +0.060

Clocks: slew 88.7 ps at typical (limit 150 ps; 194 ps in ``full_gate``);
port skew of ``clk`` 0.476 ns at slow against 0.5 ns, at
``u_port0/u_kes/u_element[6]/delta[5]`` (2.624 ns against a mean of 3.101
ns), 0.285 ns at typical and 0.208 ns at fast. Power 107.8 mW on the
workload, of which the clock 45.0 mW; IR drop 0.45% (5.43 mV on VDD).
DRC (main deck), LVS, routing and antenna pass; the record file holds this
run's figures.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result on ``gate_eco2`` (flow 453c2cf)
   * - ``make four-state``
     - 17 of 17 pass
   * - ``make scan-shift``
     - 26 of 26 pass; ``clk`` chains 797 to 798
   * - ``make mbist-fault``
     - pass: the clean run passes, and each of the ten memories is named
   * - ``make latency-table``
     - 237 cycles in all 48 runs on the final netlist of ``full_tree``
   * - ``make power-report``
     - pass: worst current density 96% of the target at 1.25 times the
       workload, on a Metal1 rail of VDD at (849, 945) um (148% in
       ``full_gate``); VSS Metal1 59%; taps 16.1 to 20.0 mA
   * - ``make handoff-check``
     - pass: ``check_sdc`` on both modes; harness within 2.2 ps of flat
       timing (1,920 values a corner); ``check_gds`` 495 pins and 10 taps;
       the integration tables equal
   * - ``make port-registers``
     - fails on one item: PHY at slow, 20 of 48 registers over the 300 ps
       window, arrival mean 3.255 ns (3.164 to 3.383) against the clock's
       mean of 3.028 ns, worst 355 ps at ``u_port0/u_align/line_data[15]``.
       PHY at fast and every other interface pass. Starting utilization
       52.1%; routed 63.9% (buffers and delay cells 10.9 points, ties 0.5).

The PHY miss. On sign-off's parasitics at slow, port 0's PHY registers
arrive 0.34 to 0.39 ns after the mean of the ``clk`` registers, and port
1's 0.15 ns after it. At the tree step they were 0.18 ns after it on
estimates, inside the step's 0.2 ns window for port registers, so none was
moved. Their leaf buffers (``clkbuf_leaf_5``, ``18``, ``19``, ``20`` and
``42`` of ``clk_regs``) hang on level-7 nets that run about 800 um from the
middle of the core to the west edge, and those leaf buffers see a 0.18 to
0.21 ns input edge; the leaf stage alone takes about 0.2 ns. Hanging the
registers on the level-7 nets would bring them to 0.15 to 0.24 ns after the
mean, but with that input edge on their clock pins, over the clock slew
limit. The early side adds to it: port 0's solver registers arrive 0.47 ns
before the mean, its store registers 0.23 ns.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Specification
     - release 1.0 (``frame_eco2``, ``release_1_0``)
     - ``gate_eco2`` of fa111c9's flow (``full_gate``)
     - ``gate_eco2`` of 453c2cf's flow (``full_tree``)
   * - Starting utilization (floorplan generator)
     - at most 53.0%
     - 55.3%, missed
     - 52.1%
     - 52.1%
   * - Routed utilization of the free core
     -
     - 65.1%
     - 64.2%
     - 63.9% (buffers and delay cells 10.9 points, ties 0.5)
   * - Logic cells, flip-flops (synthesis)
     - ceiling 93,000 logic cells
     - 73,694, 12,400
     - 68,815, 12,400
     - 68,815, 12,400
   * - Hold multiplexers, clock gates, gated flip-flops
     -
     - 6,130, 9, 6,514
     - 1,284, 73, 8,328
     - 1,284, 73, 8,328
   * - Setup WNS ``func`` slow / typical / fast (ns)
     - at least 0
     - +0.078 / +1.572 / +2.443
     - -0.045 / +1.498 / +2.399
     - +0.174 / +1.646 / +2.499
   * - Setup WNS ``shift`` slow / typical / fast (ns)
     - at least 0
     - +3.097 / +5.251 / +6.484
     - +3.675 / +5.595 / +6.692
     - +3.730 / +5.623 / +6.707
   * - Hold WNS ``func`` slow / typical / fast (ns)
     - at least 0
     - +0.115 / +0.083 / +0.051
     - +0.070 / +0.089 / +0.010
     - +0.080 / +0.091 / +0.060
   * - Clock slew at typical
     - at most 150 ps
     - 105 ps
     - 194 ps
     - 88.7 ps
   * - Tree step (estimates, slow): tree buffers, delay buffers, mean register arrival
     -
     - 2,434, 84, 2.769 ns
     - 3,264, 226, 4.266 ns
     - 3,264 and 2 drive buffers, 169, 3.633 ns
   * - Clock insertion routed, slow, mean at registers (range), from the
       integration tables
     -
     - 1.948 ns (0.594 to 2.416)
     - 3.338 ns (2.783 to 3.957)
     - 2.772 ns (2.155 to 3.476)
   * - Power on the workload (clock)
     -
     - 142.2 mW (61.8 mW)
     - 108.9 mW
     - 107.8 mW (45.0 mW)
   * - IR drop on the workload
     - 1.6% per rail
     - 0.50%
     - 0.49%
     - 0.45% (5.43 mV on VDD)
   * - Worst current density at 1.25 times the workload
     - under 70% of the DC limit
     - 76% of the target
     - 148%, missed
     - 96%
   * - Port registers
     - within 300 ps of the mean
     - worst 228 ps
     - 17 of 48 PHY over, worst 316 ps
     - 20 of 48 PHY over, worst 355 ps

Next
----

The port-register miss is the last item before release run ``release_1_1``.
The PHY registers have to come earlier; two ways are open, each to be judged
on sign-off's parasitics before a full run: in the ECO stage, a late port
register's leaf buffer taken one level up the tree, with a buffer where the
input edge needs one; or, at the tree step, the level-7 nets to the west
edge given a repeater, so that the estimates and the routed delays agree.
Delay on port 0's early solver branch alone does not serve: shifting its
2,096 registers by 0.4 ns raises the mean by 0.07 ns (the arrivals of
``full_tree``'s parasitics in an OpenSTA session, shifted by hand), and
the worst PHY register stays 0.32 ns after it. The snapshot tree's leaf
buffers (section above) go with the first way.
