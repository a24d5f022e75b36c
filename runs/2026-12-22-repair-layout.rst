Layout of the repaired RTL
==========================

The seven RTL repairs (commits f49ee94 and 1fbd95f, record
``runs/2026-12-22-rtl-repairs.rst``) left one bench case failing and two
paths short at placement. This record covers the last RTL changes, the run
``repair`` built from them by ``make layout`` (12 threads), its two ECO
rounds into ``repair_eco2``, and the sign-off run on it.

RTL changes before the run
--------------------------

Held fragment. In ``fragment_codeword`` two fragments ended open in one
failing codeword, the second on the deferred byte (the payload byte after a
header that ends in lane 0). That byte is walked in the cycle in which the
header is decoded, while ``info_port`` and ``info_end`` still hold the
previous header. The held Port-ID was therefore the earlier fragment's, and
its frame-end flag the previous frame's, so a fragment after a finished frame
was not held at all. Both now come from the decode registers in that cycle
(``ending_port``, ``ending_end``). A fragment that ends on the deferred byte
while the current word closes the codeword takes that codeword's failure, and
its own fix-up no longer reads the next codeword's mark. Three more parts of
the case (a fragment on the deferred byte after a finished frame, early in the
codeword and next to its closing word, and fragments in two failing codewords
that meet) fail on the RTL of 4d1d8a2 in the first two and pass on both in
the third.

A first version also kept the held Port-ID in a second register while its
error bit waited for a memory cycle. Its placement (the first start of run
``repair``) had 12,004 ``clk`` scan flip-flops, and the CI floorplan check
failed on chain 1 with 801 flip-flops against at most 800. The wait lasts a
few cycles, and the next codeword's data follows its 16 parity bytes, so the
register was dropped (-20 flip-flops, 10 a port) and an assertion in ``usrx_gem`` holds
that no fragment to be held ends during the wait. With the write forced off
the assertion fires in ``fragment_codeword``.

Lost-descriptor count. The four sources of lost descriptors are summed into a
register before the pending count (+3 flip-flops a port). Run ``probe2`` had read
-0.30 ns at placement from ``bwmap_start`` through the intake's discard
compare into ``lost_pending``.

Mutants. Run ``ci3`` (``--only lock,design,bench,coverage,mutants``) left
four new survivors in the repaired logic: two in the look-ahead match of port
0's queue, ``held_valid`` stuck at 1 and a change of ``previous_end`` in port
1's GEM unit. ``missing_burst`` and ``fragment_codeword`` gained parts that
catch each of them (each applied by hand fails its case). In run ``ci4`` only
the four mutants that the verification document explains survive.

CI floorplan check on the placement of run ``repair``::

  MISS (listed in the pending file)  starting utilization at most 53.0% of the core less macros and halos: 53.1%, 1,444,258 um2 of cells over 2,719,717 um2
  pass  every flip-flop is a scan flop: 12385 of 12385
  pass  chains at most 800 flip-flops: chain 1 holds 799
  pass  clk chains within one flip-flop of each other: 798 to 799 flip-flops

Layout
------

``make layout`` (12 threads) built run ``repair`` from the RTL of 1c1a78b
with the flow of 23994bc, then the two ECO rounds. Timing is setup and hold at
slow in ``func``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - detailed placement (ideal clocks)
     - -0.19 ns on the look-ahead match of port 1's queue into
       ``waiting_any``; -0.51 ns on the counter memory's input path, which
       the tree step's macro clock advance serves; starting utilization
       53.1%
   * - tree step
     - +0.03 ns after the step's repair (10 setup endpoints repaired, 764
       hold buffers)
   * - global route
     - +0.023 ns, hold +0.030 ns after the stage's repair (419 hold
       buffers); no overflow (Metal2 61.2%, Metal3 63.2%)
   * - detailed route, finishing (the flow's own extraction, unscaled)
     - 0 violations, 0 antenna; setup +0.23 ns
   * - ECO round 1, on ``extraction``
     - read setup +0.01 ns, hold -0.08 ns at the start; 333 hold buffers,
       8 leaf buffers at port 0's snapshot registers, 22 of port 0's PHY
       registers moved one tree stage up (0.33 to 0.40 ns after the mean),
       200 endpoints given a delay cell; 717 cells new or changed, 1,507
       nets routed again; 0 router violations
   * - ECO round 2, on ``extraction_eco``
     - read setup -0.06 ns, hold +0.02 ns at the start; 18 hold buffers, 5
       leaf buffers, 20 PHY registers moved up again, 200 endpoints given a
       delay cell; 231 cells new or changed, 392 nets routed again; 0
       router violations
   * - final ECO stage, on ``extraction_eco2``
     - 3 buffers split one clock net, 1 leaf buffer, 38 hold buffers; 42
       cells new or changed, 78 nets routed again; 0 router violations

Final ECO stage
---------------

Sign-off's slack, clocks and electrical checks on ``repair_eco2`` (run
``timing_repair``) passed slack and failed two items::

  fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_5_0_0_clk_regs/X 24 (at most 8)
  fail slew/func/typ_1p20V_25C: 301.16 ps (at most 150), u_port0/u_counters/snap_word[47]$_DFF_P_/CLK; 1 of 12385 pins over

The first came from the rounds' port-register move. Port 0's PHY registers
hang on leaf buffers at the ends of long tree wires near the west edge, and
the first move (to the net above the leaf buffer) gained only 17 ps, since
that net's wire runs the same way. The second move put 20 of them on the net
of ``clkbuf_5_0_0_clk_regs``, beside its four buffers, and brought them within
200 ps of the mean. The second item is a leaf net that the second round's
rerouting lengthened after its edge had been read.

``flow/eco_final.tcl``, a third stage of ``make layout`` on sign-off's
extraction of ``repair_eco2``, splits the registers of a clock net over 8
loads into groups of at most 8 behind a buffer at each group's centroid, and
gives a clock pin from 0.17 ns of slew at slow a leaf buffer. Run
``timing_final`` then passed slack (39 of 39), clocks (16 of 16) and
electrical (19 of 19), and ``make port-registers`` put the 48 PHY registers
within 254 ps of the mean at slow, against 300 ps (355 ps on ``gate_eco2``).
The move rule in ``flow/eco.tcl`` still ignores the fanout limit; it was left
as it is so that the two rounds keep their checksums, and the final stage
repeats that script's set-up and finishing for the same reason.

Sign-off
--------

With the views built first (``make views``, ``make handoff-doc``), the whole
run ``signoff run signoff/usrx.toml --record --out build/signoff/full_repair
-j 10`` on commit 54e399c gave::

  FAIL  rtl          5 of 6 items passed, 939 s
        fail registers: 119 of 12369 registers' next states differ from the RTL: u_port1.lost_sources, u_bwmap.bwmap_ready, u_port0.lost_sources[0], u_port0.lost_sources[1], u_port0.lost_sources[2] and 114 more
  SIGNOFF FAIL usrx (not signed off): 29 passed; failed: rtl; not applicable: frozen, levels, faults, record

A first start of the run had also failed the structure check on the GEM
outputs' Port-ID bits 11 and 10, which the repairs left tied to 0; they are
allowed with their reason (commit 54e399c).

The registers that ``rtl`` leaves unmatched all lie in the descriptor path:
the aligner's state of both ports, which synthesis recoded from 2 to 4
flip-flops, the descriptor loaded in its idle state (``current_*``), the
queue's counts and pointers, the intake's ``held`` and ``bwmap_ready``, and
the lost-descriptor registers. 690 more points are undecided, mostly in the
solver and the Chien search, and rest on the check's random runs. The cause
was not found. What was measured against it:

- ``equiv`` (synthesis to final netlist) passes 6 of 6;
- ``gatesim`` passes 24 of 24 on the final netlist;
- the nine extra runs that drive the descriptor path (``intake_ports``,
  ``missing_burst``, ``descriptors``, ``mbist_traffic``, ``max_frame_burst``,
  ``fragment_codeword``, ``core_reset_apb``, ``preset_handshake``,
  ``snapshots``) pass on the binary of that gate-level build, with random
  initial values.

The item is listed in ``signoff/pending`` (``usrx:rtl:registers``), and run
``rtl_pending`` (``--only rtl``) reads it as open.

Setup and hold WNS (ns, TNS 0 everywhere):

.. list-table::
   :header-rows: 1

   * - Mode
     - slow setup / hold
     - typical setup / hold
     - fast setup / hold
   * - ``func``
     - +0.034 / +0.068
     - +1.761 / +0.077
     - +2.561 / +0.060
   * - ``shift``
     - +4.219 / +0.068
     - +5.910 / +0.077
     - +6.848 / +0.060

The worst setup path runs from ``waiting_read`` of port 1's queue through the
look-ahead match to ``waiting_count``. Clock slew 130.3 ps at typical (limit
150 ps); port skew of ``clk`` 0.482 ns at slow against 0.5 ns, at
``u_port0/u_gem/u_context_ram0/read_data[21]``. Power 108.7 mW on the
workload; IR drop 0.44% (5.32 mV on VDD, 4.83 mV on VSS). Coverage 99.5% of
lines and 98.7% of branches; mutants 27 of 30 and 19 of 20. DRC (main deck),
LVS, routing and antenna pass. The record file ``runs/signoff.csv`` holds this
run's figures.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result on ``repair_final``
   * - ``make four-state``
     - 17 of 17 pass
   * - ``make scan-shift``
     - 26 of 26 pass; chain 0 holds 401 flip-flops, ``clk`` chains 798 to 799
   * - ``make mbist-fault``
     - pass: the clean run passes, and each of the ten memories is named
   * - ``make latency-table``
     - 237 cycles in all 48 runs on the final netlist of ``full_repair``
   * - ``make power-report``
     - pass: worst current density 83% of the target at 1.25 times the
       workload, on a Metal1 rail of VSS (VDD 79%); taps 16.5 to 20.4 mA
   * - ``make handoff-check``
     - pass: ``check_sdc`` on both modes; harness within 1.8 ps of flat
       timing; ``check_gds`` 495 pins and 10 taps; the integration tables
       equal
   * - ``make port-registers``
     - fails on the starting utilization alone (53.1%, listed); every port
       group passes, the PHY registers within 254 ps of the mean at slow

Not done: the kit's extra DRC rules and density rules on ``repair_final``,
and a release run.
