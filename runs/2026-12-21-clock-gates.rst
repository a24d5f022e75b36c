Clock gates for release 1.1
===========================

Release 1.0 starts at 55.3% utilization by the floorplan generator against
the specification's at most 53.0%, in an outline and with ten supply taps
that the chip floorplan holds. The frame reference had added about 1,950
logic cells and 660 flip-flops after the outline was fixed, so the area has
to come out of the netlist. SG13G2 has no enable flip-flop: a register that
loads on an enable gets a multiplexer that feeds its own output back (a hold
multiplexer, ``sg13g2_mux2_1``, 18.1 um2). A clock gate
(``sg13g2_slgcp_1``, 30.8 um2) for a group that loads on one enable removes
the group's hold multiplexers and stops its clock while it holds.

This record covers the gating plan, its review, synthesis and placement of
run ``gate``, and the layout built from it.

Where the area is
-----------------

``scripts/hold_gates.py`` counts, per module of the synthesized netlist
(``1_2_yosys.v``), the flip-flops, the flip-flops behind a clock gate, the
gates, the hold multiplexers, and the groups of at least eight flip-flops
on one clock that hold on one select. Run ``frame`` is the synthesis of
release 1.0 (commit 4315124), run ``gate`` that of this release. Port 1
equals port 0 within 30 hold multiplexers.

.. list-table::
   :header-rows: 1

   * - Module (port 0)
     - Flip-flops
     - Hold multiplexers, ``frame`` / ``gate``
     - Gated flip-flops, ``frame`` / ``gate``
     - Gates, ``frame`` / ``gate``
     - Logic um2, ``frame`` / ``gate``
   * - ``u_kes`` (solver and its queue)
     - 2,096
     - 1,413 / 33
     - 2,096 / 2,096
     - 1 / 11
     - 250,602 / 226,429
   * - ``u_desc_queue``
     - 854
     - 763 / 0
     - 0 / 763
     - 0 / 19
     - 71,108 / 57,798
   * - ``u_counters``
     - 561
     - 267 / 103
     - 430 / 438
     - 1 / 3
     - 44,990 / 41,167
   * - ``u_syndrome``
     - 285
     - 136 / 0
     - 0 / 136
     - 0 / 1
     - 34,080 / 33,710
   * - ``u_gem``
     - 469
     - 166 / 167
     - 325 / 325
     - 1 / 1
     - 42,236 / 41,364
   * - ``u_burst``
     - 593
     - 128 / 128
     - 0 / 0
     - 0 / 0
     - 52,421 / 52,421
   * - ``u_chien``
     - 612
     - 7 / 7
     - 392 / 392
     - 1 / 1
     - 77,726 / 77,399
   * - ``u_align``
     - 205
     - 20 / 20
     - 0 / 0
     - 0 / 0
     - 48,024 / 48,024
   * - ``u_delay``, ``u_frame``
     - 236
     - 70 / 70
     - 0 / 0
     - 0 / 0
     - 19,332 / 19,332
   * - port 0
     - 5,915
     - 2,970 / 528
     - 3,243 / 4,150
     - 4 / 36
     - 641,321 / 598,444
   * - whole block
     - 12,400
     - 6,130 / 1,284
     - 6,514 / 8,328
     - 9 / 73
     - 1,324,531 / 1,237,059

The solver queue's ``store`` (ten slots of 136 flip-flops a port, each
written whole) and the descriptor queue's ``waiting`` and ``ring`` slots hold
most of the multiplexers; the syndrome results and the counter unit's
snapshot registers follow. What stays is small groups, port registers and
groups that the rules below keep.

Group table
-----------

Each group loads on one exact enable, taken from the RTL. The flip-flop
counts are those of the netlist of run ``gate``, gate by gate
(``scripts/hold_gates.py --gates``), and equal the RTL's. The slack columns
give the worst setup slack at slow in release 1.0 (sign-off's parasitics
of ``frame_eco2``) of a path ending at the group's D pins and of one
starting at its Q pins.

.. list-table::
   :header-rows: 1

   * - Group (each port)
     - Gates
     - Flip-flops a gate
     - Enable
     - Gate clock, and why it covers the enable
     - Slack D / Q in release 1.0 (ns)
   * - ``u_syndrome`` ``syn_values``, ``syn_length``
     - 1
     - 136
     - ``closed``
     - ``clk``
     - 4.84 / 5.76
   * - ``u_kes/u_queue`` ``store`` slot
     - 10
     - 136
     - ``store_write`` and the slot's ``write_slot`` bit
     - the solver gate, whose enable holds ``syn_valid``; ``store_write``
       is ``syn_valid`` itself
     - 1.89 / 3.50
   * - ``u_desc_queue`` ``waiting`` slot
     - 8
     - 61
     - ``push_valid``, room (``waiting_count[3]`` low), and
       ``waiting_write`` at the slot
     - ``clk``
     - 3.61 / 1.44
   * - ``u_desc_queue`` ``ring`` slot
     - 11
     - 25
     - ``ring_push`` and ``ring_write`` at the slot
     - ``clk``
     - 2.33 / 4.83
   * - ``u_counters`` ``snap_word``, ``snap_events``
     - 1
     - 208
     - ``read_stage2`` is a snapshot access
     - the counter unit's gate, whose enable holds ``read_stage2`` non-zero
     - 3.23 / 5.34
   * - ``u_counters`` ``staged_snap_onu``
     - 1
     - 8
     - ``snap_request``
     - ``clk``, since the counter unit's enable leaves ``snap_request`` out
       (review row C1)
     - 6.43 / 6.52

That is 32 gates and 2,475 flip-flops a port. With the five unit gates
(solver, Chien unit, GEM unit and counter unit of each port, and MBIST) the
block has 73 gates over 8,328 of its 12,400 flip-flops.

Kept on their hold multiplexers, with the reason:

- the DBA queue's byte positions and the Chien terms, which do not load on
  one enable (C2), and the DBA output register, a port register;
- the aligner's delimiter, threshold and history registers, which the plan
  names for C3, though their worst slack in release 1.0 is 1.36 ns: the
  area is met without them;
- port registers, synchronizers, reset synchronizers, MBIST collars, and the
  registers that feed a memory's pins;
- the crossing unit's ``cfg_*`` registers, the APB registers, the burst
  unit's and the delay line's groups, and the groups of under eight
  flip-flops: the area is met without them.

No flip-flop was added (C5): 12,400 before and after. The worst setup path
of release 1.0 (+0.078 ns) runs from the input ``dba0_ready`` to
``u_port0/u_burst/slot_count[1]``; the lowest slack at which any flip-flop
launches is 0.34 ns (``waiting_read``, not gated). Slack per register was
read by an OpenSTA session on ``frame_eco2`` with sign-off's parasitics at
slow, whose worst (+0.0777 ns) equals sign-off's.

Every gate, the five unit gates included, takes ``scan_en`` as its test
enable (C4). ``test_mode`` keeps only the reset synchronizer bypass.

Routed, the groups keep their margins. ``scripts/group_slack.tcl`` on
``gate_eco2`` with sign-off's slow parasitics (``extraction_final``) and the
``func`` constraints, in an OpenSTA session whose worst slack lies within
0.05 ns of sign-off's::

  group                         flops    D slack    Q slack          clock arrival
  syndrome results                272      5.760      5.272      3.838 to   4.025
  solver store slots             2720      5.329      3.604      3.126 to   3.389
  descriptor waiting slots        976      5.238      1.823      3.783 to   4.035
  descriptor ring slots           528      5.320      2.404      3.975 to   4.180
  snapshot registers              398      4.994      5.541      3.168 to   3.746
  snapshot ONU register            16      6.379      5.822      4.087 to   4.089
  aligner (not gated)             410      0.394      0.394      3.888 to   4.270

The store registers are clocked 0.4 to 0.9 ns ahead of the others (see Clock
tree below). The snapshot registers' name pattern finds 199 of the 208
flip-flops a port behind their gate.

Review rows
-----------

Rows C1 to C5 and the findings of the review of the group table (E1 to E5)
are in the design review document, section Review of the clock gates, each
with its test or run.

- C1: extra bench run ``snapshots`` (case ``tests/cases/snapshots``) selects
  ONUs on an idle port, one right after another. It passes on the gated
  RTL. With ``staged_snap_onu``'s gate moved under the counter unit's gate,
  it fails on 20 reads, and the locked runs ``bip`` (20 reads) and ``dba``
  (2) fail too.
- C2: bench runs ``dba``, ``workload`` and ``uncorrectable`` pass on the
  gated RTL in the sign-off run below, with the rest of the bench.
- C3: placed and routed timing below.
- C4: capture test of ``make scan-shift``, below.
- C5: no flip-flop added.

Synthesis and placement
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``frame`` (release 1.0)
     - ``gate``
   * - logic cells (synthesis)
     - 73,694
     - 68,815
   * - ``sg13g2_mux2_1``
     - 7,802
     - 2,850
   * - logic area
     - 1,324,531 um2
     - 1,237,059 um2
   * - starting utilization (``flow/floorplan.py``)
     - 55.3%
     - 52.1%
   * - setup WNS at detailed placement, slow (flow)
     - +0.37 ns
     - +0.29 ns

Placed at slow with the flow's estimates, 5% OCV and 250 ps of setup
uncertainty (ideal clocks), the flow's worst setup path is the input
``dba1_ready`` to the burst unit (+0.29 ns), as in release 1.0 (+0.37 ns).
The enable pins of the 73 gates are timed as clock-gating checks; an OpenSTA
session on the placed database with the flow's constraints and estimates
gives their worst setup slack as +3.44 ns (port 1's GEM gate) and their worst
hold slack as +0.45 ns. The aligner's groups are not gated, so the worst
path keeps its clocks.

Clock tree
----------

The tree step (``flow/hooks/post_cts.tcl`` after the tree builder, the
flow's estimates at slow) of run ``gate``, against run ``frame`` (the RTL and
flow of release 1.0) built again to the tree step at 3 threads in a separate
checkout. That rebuild gives the hold buffers and slacks that the release 1.0
record gives for the step (548 hold buffers, setup +0.11 ns, hold +0.03 ns).
Buffers are counted in an OpenSTA session on the step's database.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``frame``
     - ``gate``
   * - tree buffers, of which drive registers
     - 2,434, 1,829
     - 3,264, 2,361
   * - delay buffers of the latency balancing
     - 84
     - 235
   * - mean register clock arrival (``clk``)
     - 2.769 ns
     - 4.266 ns
   * - hold buffers of the step's repair
     - 548
     - 1,264
   * - setup, hold after the step's repair
     - +0.11 ns, +0.03 ns
     - 0.00 ns, +0.03 ns
   * - global route (flow)
     - +0.07 ns; no overflow (Metal2 61%, Metal3 62%)
     - +0.20 ns; 322 more hold buffers; no overflow (Metal2 60.4%, Metal3
       61.8%)

Each of the 64 new gates has a tree of its own, whose leaf clusters are
partly filled, so the tree has 830 more buffers.

The mean arrival is 1.5 ns later than in release 1.0, and most of it comes
from one branch. The tree builder
gives the store gates behind the solver gate a tree of their own, rooted at
their centroid, and lets the solver gate (``sg13g2_slgcp_1``) drive the wire
there unbuffered: in port 0 the gate sits among the solver's registers,
844 um from the store gates, and drives 0.16 pF with a 1.0 ns slew at slow
(0.82 ns in the gate and 0.55 ns in the buffer after it). The solver
branch then has no delay buffer, and the latency balancing brings every other
branch to it with chains of up to 23 delay buffers of 0.1 ns each. Two fixes
before the tree were tried on the placed database and failed:

- a buffer beside the solver gate driving the store gates: the tree builder
  then skips both nets, since they already hold a clock buffer (CTS-0105),
  and the unbuffered registers took 2,039 delay buffers;
- the solver gate moved to the store gates' centroid before the tree: after
  the tree step it stands where it stood without the move (1,108, 295 um;
  at placement 833, 457 um), and the tree came out unchanged.

A fix after the tree (a buffer on the far branch, and the delay chains
shortened by the time it saves) is left for a later layout; timing met at
global route with the tree as built.

RTL freeze
----------

The RTL of commit fa111c9 is frozen for release 1.1. It holds the 64 new
gates and the test enables on ``scan_en``, and nothing else: ports, function,
latency (237 cycles) and throughput are those of release 1.0. Sign-off's
functional checks on it (run ``fn_gate``: lock, design, bench, coverage,
mutants) pass: design 14 of 14, bench 16 of 16 (the twelve locked runs and
the extra run ``snapshots``), coverage 3 of 3, mutants 2 of 2 (27 of 30, and
18 of 20 in control).

Five mutants survive: 3, 23, 90 and 106 at the sites of release 1.0's
survivors, and 16, a new site: the queue's ``clear`` stuck at 1 in the logic
of ``syndrome_entry``, which only picks the schedule entry marked lost when
the store is full, and the store cannot fill at the specification's rates.
The verification document's mutant table gives each reason.

Layout and sign-off
-------------------

``make layout`` (12 threads) built run ``gate`` from the RTL of fa111c9 and
mended it by two ECO rounds, each on sign-off's extraction of the layout
before it, into ``gate_eco2``. The whole sign-off run ``full_gate``
(``signoff run signoff/usrx.toml -j 13``) judged it after ``make handoff``
and ``make views``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at slow (ns)
     - Hold WNS (ns)
     - Notes
   * - ``gate``, sign-off's extraction (ECO round 1 reads it)
     - +0.37
     - -0.04
     - route 0 violations after one antenna round (9 antenna violations
       repaired)
   * - ECO round 1 into ``gate_eco``
     -
     -
     - 35 register clock pins with a slow clock edge given a leaf buffer
       (most of them snapshot registers), 201 hold endpoints given a delay
       cell; 803 cells new or changed, 1,635 nets routed again; 0 router
       violations after one antenna round; about 52 min
   * - ``gate_eco``, sign-off's extraction (ECO round 2 reads it)
     - +0.12
     - -0.09
     - the leaf buffers of round 1 moved the clocks of their registers
   * - ECO round 2 into ``gate_eco2``
     -
     -
     - 5 more leaf buffers, 176 hold endpoints given a delay cell
   * - ``gate_eco2``, whole sign-off run ``full_gate``
     - -0.045
     - +0.010 (fast)
     - SIGNOFF FAIL: setup at slow, clock slew and the record check fail

Sign-off run ``full_gate``::

  N/A   frozen       the configuration freezes nothing
  PASS  rebuilt      4 of 4 items passed, 1 s
  PASS  lock         3 of 3 items passed, 3 s
  PASS  design       14 of 14 items passed, 6 s
  PASS  bench        16 of 16 items passed, 36 s
  PASS  size         2 of 2 items passed, 43 s
  PASS  structure    7 of 7 items passed, 97 s
  PASS  coverage     3 of 3 items passed, 163 s
  PASS  placement    3 of 3 items passed, 164 s
  PASS  antenna      1 of 1 items passed, 241 s
  PASS  grid         7 of 7 items passed, 241 s
  PASS  crossings    8 of 8 items passed, 341 s
  PASS  equiv        6 of 6 items passed, 358 s
  PASS  macros       15 of 15 items passed, 451 s
  PASS  gatesim      24 of 24 items passed, 606 s
  PASS  parasitics   3 of 3 items passed, 610 s
  PASS  electrical   19 of 19 items passed, 612 s
  FAIL  slack        38 of 39 items passed, 648 s
          fail setup/func/slow_1p08V_125C: -0.04495 ns (at least 0), dba1_ready to u_port1/u_burst/dba_data[81]$_DFFE_PN0P_/D; 5 of 26214 endpoints miss
  PASS  corners      12 of 12 items passed, 652 s
  PASS  mutants      2 of 2 items passed, 763 s
  FAIL  clocks       14 of 16 items passed, 1000 s
          fail slew/func/typ_1p20V_25C: 193.75 ps (at most 150), u_port0/u_counters/snap_word[38]$_DFF_P_/CLK; 7 of 12358 pins over
          fail slew/shift/typ_1p20V_25C: 193.75 ps (at most 150), u_port0/u_counters/snap_word[38]$_DFF_P_/CLK; 7 of 12358 pins over
  PASS  constrained  19 of 19 items passed, 1000 s
  PASS  exceptions   3 of 3 items passed, 1000 s
  PASS  sdc          23 of 23 items passed, 1128 s
  PASS  power        4 of 4 items passed, 1380 s
  PASS  routing      6 of 6 items passed, 1644 s
  PASS  ir           2 of 2 items passed, 1736 s
  PASS  rtl          7 of 7 items passed, 2207 s
  PASS  lvs          12 of 12 items passed, 2411 s
  PASS  drc          3 of 3 items passed, 2658 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  FAIL  record       13 of 17 items passed, 0 s
          fail excepted_endpoints: 5396, recorded as 5398 (within 0.02)
          fail power_mw: 108.93, recorded as 142.15 (within 2.84)
          fail synth_cells: 76385, recorded as 82631 (within 1.65e+03)
          fail wire_length_um: 4.8787e+06, recorded as 4.9888e+06 (within 9.98e+04)
  SIGNOFF FAIL usrx (not signed off): 28 passed; failed: slack, clocks, record; not applicable: frozen, levels, faults

The setup miss: the second round's hold repair put a delay cell of 0.64 ns
(``sg13g2_dlygate4sd3_1``) right after the input ``dba1_ready``, ahead of the
buffer tree that feeds the DBA output registers of port 1, for a hold
endpoint of that fanout; the round read its setup on estimates for the new
nets. The clock slew miss: 7 snapshot registers of the counter units sit on
leaf nets of the snapshot gate's tree with a slew of 194 ps at typical,
under the ECO stage's threshold (0.25 ns at slow) for a leaf buffer of their
own.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Specification
     - release 1.0 (``frame_eco2``, ``release_1_0``)
     - ``gate_eco2`` (``full_gate``)
   * - Starting utilization (floorplan generator)
     - at most 53.0%
     - 55.3%, missed
     - 52.1%, met (``make port-registers``)
   * - Routed utilization of the free core
     -  
     - 65.1%
     - 64.2% (buffers and delay cells 11.2 points, ties 0.5)
   * - Logic cells, flip-flops (synthesis)
     - ceiling 93,000 logic cells
     - 73,694, 12,400
     - 68,815, 12,400
   * - Hold multiplexers, clock gates, gated flip-flops (synthesis)
     -  
     - 6,130, 9, 6,514
     - 1,284, 73, 8,328
   * - Setup WNS, ``func`` slow / typical / fast
     - at least 0
     - +0.078 / +1.572 / +2.443 ns
     - -0.045 (missed, 5 endpoints, TNS -0.125) / +1.498 / +2.399 ns
   * - Setup WNS, ``shift`` slow / typical / fast
     - at least 0
     - +3.097 / +5.251 / +6.484 ns
     - +3.675 / +5.595 / +6.692 ns
   * - Hold WNS, ``func`` slow / typical / fast
     - at least 0
     - +0.115 / +0.083 / +0.051 ns
     - +0.070 / +0.089 / +0.010 ns; ``shift`` the same within 1 ps
   * - Clock slew at the typical corner
     - at most 150 ps
     - 105 ps
     - 194 ps at 7 of 12,358 clock pins (missed)
   * - Clock tree at the tree step (estimates, slow): tree buffers, delay buffers, mean register arrival
     -  
     - 2,434, 84, 2.769 ns (run ``frame`` rebuilt to the tree step)
     - 3,264, 235, 4.266 ns
   * - Clock insertion, routed, slow: mean at registers (range)
     -  
     - 1.948 ns (0.594 to 2.416)
     - 3.338 ns (2.783 to 3.957)
   * - Power on the workload
     -  
     - 142.2 mW
     - 108.9 mW
   * - Static IR drop at the workload
     - 1.6% per rail
     - 0.50%
     - 0.49% (5.84 mV on VDD)
   * - Supply current density, 1.25 times the workload
     - under 70% of the DC limit
     - worst 76% of the target
     - missed: 148% of the target on 4 Metal1 segments of VDD at (849, 945) um (``make power-report``)
   * - Port registers
     - within 300 ps of the clock's mean arrival
     - met; worst 228 ps
     - missed: 17 of 48 PHY registers at slow, worst 316 ps late
   * - Latency on the final netlist
     - at most 240 cycles, fixed
     - 237 in 48 runs
     - 237 in 48 runs (``make latency-table``)
   * - Scan
     - 16 chains of at most 800, ``clk`` chains within one
     - 392 and 797 or 798
     - 392 and 797 or 798; capture test passes (``make scan-shift``, 26 of 26)
   * - MBIST
     - a fault in any memory is named
     - pass
     - pass (``make mbist-fault``)
   * - Four-state reset check
     - no unknown control output
     - 17 of 17
     - 17 of 17 (``make four-state``)
   * - Coverage, mutants
     - 90%; 26 of 30, 14 of 20
     - 99.3% / 98.3%; 27 of 30, 17 of 20
     - 99.3% / 98.3%; 27 of 30, 18 of 20
   * - Routing, DRC, LVS
     - clean
     - 0, pass, pass
     - 0 router violations, 0 antenna; DRC (main deck) and LVS pass
   * - Hand-off views
     - agree with flat timing
     - within 1.8 ps
     - within 2.1 ps (``make handoff-check``)

The workload power falls by 23%, and the clock tree takes more of it: in
``full_gate`` the tree buffers (4,681 with the ECO's leaf buffers) draw
45.9 mW and the flip-flops 37.4 mW, summed from sign-off's power per
instance. Release 1.0's sign-off output is not kept, so the same split is
not given for it.

Project checks on ``gate_eco2``
-------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make four-state`` (RTL)
     - 17 of 17 pass
   * - ``make scan-shift``
     - 26 of 26 pass: 392 ``pclk`` flip-flops on chain 0, 797 or 798 ``clk``
       flip-flops on chains 1 to 15, every chain shifts, and the capture
       test holds and loads all 136 syndrome result flip-flops of port 0
   * - ``make port-registers``
     - fails on one item. Starting utilization 52.1% (at most 53.0%),
       routed 64.2% (buffers and delay cells 11.2 points, ties 0.5). PHY at
       slow: 17 of 48 registers over the 300 ps window, arrival mean 3.791
       ns (3.711 to 3.882) against the clock's mean of 3.566 ns, worst 316
       ps at ``u_port0/u_align/line_data[7]``. PHY at fast and every other
       interface pass (GEM 131 ps, DBA 209 ps, bandwidth map 193 ps, APB 137
       ps from the mean at slow).
   * - ``make mbist-fault``
     - pass: the clean run passes, and each of the ten memories is named by
       its bit with a stuck-at cell planted
   * - ``make latency-table``
     - 237 cycles in all 48 runs on the final netlist of ``full_gate``
   * - ``make power-report``
     - fails on current density. 108.9 mW on the workload; worst drop 5.84
       mV on VDD and 4.46 mV on VSS (30.4% and 23.2% of the 19.2 mV
       budget); taps 16.7 to 20.2 mA (VDD) and 16.3 to 20.2 mA (VSS). At
       1.25 times the workload, 4 Metal1 segments of VDD, 0.26 um wide at
       (849, 945) um, carry 148% of the target, where a leaf clock buffer
       and a clock gate stand; VSS Metal1 65%, every via and upper layer
       under 50%.
   * - ``make handoff-check``
     - pass: ``check_sdc`` on both modes; harness within 1.8 ps of flat
       timing at slow and fast and 2.1 ps at typical (1,920 values a
       corner); ``check_gds``: 495 pins with 503 shapes and labels, 10 taps;
       the integration tables equal

Next
----

The three timing misses and the port-register miss came from the tree: the
solver gate's unbuffered wire to the store gates set the balancing target on
estimates, so every other branch carried chains of delay buffers, and after
routing the store registers arrived 0.4 to 0.9 ns ahead of the rest. The
fix at the tree step, the ECO stage's two fixes and the layout built again
from the tree step are in ``runs/2026-12-21-tree-step.rst``.
