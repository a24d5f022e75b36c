Fragment verdicts and the layout of run verdict
===============================================

This record covers the GEM unit's fragment verdicts (commit 375b72c), the
layout of that RTL (run ``verdict`` of ``make layout``, 12 threads) and its
whole sign-off run ``full_verdict``.

The RTL change
--------------

The GEM unit held one fragment per codeword, so where fragments of two or
more frames ended open in one failing codeword, only the last frame carried
``gem<p>_error``. Now every such fragment leaves its context pending on the
codeword's verdict point, each point's verdict is written into a bitmap of
the last 4,095 points in both context banks, and the next header of the
Port-ID, or a scrub in quiet cycles, resolves the context by it
(specification, sections Overhead, GEM and counters, and Limitations).

.. list-table::
   :header-rows: 1

   * - Figure
     - RTL 1e00f8d
     - RTL 375b72c
   * - GEM unit alone, standard cells (um2)
     - 30,608
     - 34,348
   * - Flip-flops, synthesis of the flow
     - 12,379
     - 12,409
   * - Logic cells, synthesis of the flow (ceiling 93,000)
     - 71,111
     - 72,059
   * - Hold multiplexers, clock gates, gated flip-flops
     - 1,316, 73, 8,356
     - 1,230, 73, 8,386
   * - Starting utilization (floorplan generator; at most 53.0%)
     - 52.5%
     - 52.9%
   * - Scan chains on the CI placement
     - 401, and 795 or 796
     - 401, and 797 or 798

The new extra bench case ``fragment_frames`` passes on the new RTL and fails
on the RTL before it (23 errors, the first on Port-ID 700, one of two
frames that end open in one failing codeword). The expected
output of ``fragment_codeword`` changes in 5 words (1 of ``gem0``, 4 of
``gem1``): frames whose fragment ended open in a failing codeword before
another frame's fragment did now carry the flag, as the interface requires.

Hand-made mutants of the new logic were run in Verilator against the whole
bench, and ``fragment_frames`` catches each of them but one. That one
resolves a context of the last point by a read of the bitmap instead of the
last-verdict register. The point's verdict is written before the header's
write-back in every case run, so both give the same output there, and no
input is known that separates them.

The CI run of commit 375b72c on a fresh clone (``make ci``):

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - bench
     - 16 of 16 items
   * - coverage
     - 99.5% of lines, 98.7% of branches (98.7% and 97.8% by the design's
       own bench alone)
   * - mutants
     - 27 of 30 and 19 of 20 (90% and 95%); by the design's own bench alone
       26 of 30 (86.7%) and 17 of 20 (85.0%)
   * - floorplan check on the CI placement
     - 0 items failed; starting utilization 52.9%, placed cells 55.9%
   * - ``make floorplan-bad``, early sign-off
     - every bad input fails on its items; 3 checks pass

Two branches of the GEM unit stay uncovered: the end of a burst right after
a GEM header while a frame is open (``usrx_gem.sv`` line 253), which the
reference model does not define, and the fix-up that such an end writes
alone (line 606).

The layout of run verdict
-------------------------

``make layout`` on commit 375b72c (12 threads, from synthesis), whose flow is
that of commit 2b7f1d1, with the closing stage of commit ada4c1b. Setup at
slow in ``func``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Notes
   * - detailed placement (ideal clocks)
     - -0.06 (TNS -0.18)
     -
   * - after the tree's repair
     - 0.00
     - hold +0.03
   * - global route
     - -0.05 (TNS -0.10)
     - no overflow; Metal2 62.2%, Metal3 63.6%
   * - detailed route, the flow's own extraction
     - +0.09
     - 0 violations, 0 antenna violations; 845 s
   * - round 1, on sign-off's extraction of ``verdict``
     - -0.23 (TNS -0.95) before the repair, +0.01 after it
     - 246 hold buffers
   * - round 2, on the extraction of ``verdict_eco``
     - -0.12 before, +0.02 after
     - 9 hold buffers
   * - third stage, on the extraction of ``verdict_eco2``
     - -0.10 before, +0.08 after
     - 180 hold buffers; output ``verdict_eco3``
   * - closing stage, on the extraction of ``verdict_eco3``
     - -0.02 before, +0.082 after
     - 6 clock driver clones, 16 cells sized up, 63 nets routed again;
       output ``verdict_final``
   * - sign-off's extraction of ``verdict_final``
     - +0.074
     - hold +0.0001 ns at fast in both modes (run ``slack_verdict3``)

The stages before the closing stage read their constraints before
sign-off's parasitics, as below, so their figures for the input paths are
about 0.12 ns better than sign-off's.

The closing stage's reference register
--------------------------------------

The first closing stage read +0.106 ns on the extraction of
``verdict_eco3``, and sign-off's extraction of its output read -0.015 ns on
two endpoints (run ``slack_verdict``)::

  fail setup/func/slow_1p08V_125C: -0.015421 ns (at least 0),
       bwmap_start[6] to u_port1/lost_sources[1]$_DFF_PN0_/D;
       2 of 26319 endpoints miss, by 0.02194 ns in all

None of the nine cells that the stage resized lay on that path. The port
budgets count from the register nearest the mean clock arrival, which the
SDC finds when it is sourced, and the stage sourced it before it read the
parasitics. A session on ``verdict_final`` in that order put the input
external delay at 6.84 ns and read +0.11 ns; with the parasitics read first
it put it at 6.96 ns, as sign-off does, and read -0.02 ns. The closing stage
(``flow/eco_common.tcl``) now reads the parasitics, sources the SDC and
reads them again, since a load set by the SDC is timed only from the next
read. Run again from ``verdict_eco3`` it read -0.02 ns before the repair,
sized 16 cells up to +0.082 ns, and sign-off read +0.085 ns.

That run's whole sign-off failed one check besides, ``electrical``, on four
clock drivers over the fanout limit of 8::

  clkbuf_1_0_0_u_port0/u_desc_queue/waiting_clk[0]/X      8     22
  clkbuf_1_0_0_u_port0/u_desc_queue/waiting_clk[1]/X      8     19
  clkbuf_1_1_0_u_port0/u_desc_queue/waiting_clk[0]/X      8     12
  clkbuf_7_2_0_clk_regs/X                                  8     11

The ECO rounds move a port register more than 0.25 ns after the mean one
stage up the tree, and give a port register more than 0.2 ns before the
mean on an upper net a leaf buffer of its own on that net. The third stage
splits only the registers of a net over the limit, so the leaf buffers
stayed beside the tree buffers: 8 tree buffers, 11 leaf buffers and 3 split
buffers on the first net. The closing stage now gives each driver over the
limit clones on its own input net, each driving at most 8 of its loads
grouped by position, so that no load gains a tree stage. It cloned 6
drivers for the four nets, and sign-off's ``electrical`` passes on the
result.

``flow/eco.tcl`` and ``flow/eco_final.tcl`` keep the old order. Changing them
rebuilds the three rounds, so that waits for the next layout, with the
sharing of their set-up through ``flow/eco_common.tcl``.

Sign-off of verdict_final
-------------------------

The hand-off views were built first (``make handoff``, ``make views``,
``make handoff-doc``), then the whole run ``signoff run signoff/usrx.toml
--record --out build/signoff/usrx`` on the files of commit ac7cfe3. Its
folder is kept as ``build/signoff/full_verdict``, the name of the run in
these records::

  SIGNOFF PASS usrx: 30 passed; not applicable: frozen, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup, ``func`` slow / typical / fast
     - +0.074 / +1.772 / +2.643 ns
   * - hold, ``func`` slow / typical / fast
     - +0.097 / +0.073 / +0.0001 ns
   * - clock slew at typical, port skew of ``clk`` at slow
     - 124.2 ps, 0.429 ns
   * - power on the workload, static drop on VDD and VSS
     - 109.9 mW, 0.43% and 0.41%
   * - coverage, mutants
     - 99.5% of lines, 98.7% of branches; 27 of 30 and 19 of 20
   * - ``rtl``
     - 7 of 7 items, 12,268 of 12,365 registers proved, 97 of 39,700 points
       on random cycles
   * - routing, DRC (main deck), LVS
     - 0 violations, pass, pass

The worst hold path at fast, in both modes, runs from a syndrome-store
entry of port 0 through a hold delay cell into the scan input of the
syndrome accumulator::

  hold/func/fast_1p32V_m40C: 0.000143 ns (at least 0),
       u_port0/u_kes/u_queue/g_store[5].entry[12]$_DFF_P_/Q to
       u_port0/u_syndrome/accumulator[3]$_DFF_P_/SCD

The project's checks
--------------------

On ``verdict_final``: ``make scan-shift`` 26 of 26, ``make mbist-fault``
pass (10 planted faults named), ``make latency-table`` 237 cycles in all 48
runs, ``make power-report`` pass (worst current density 61% of the target,
on a Metal1 rail of VDD), ``make handoff-check`` pass (within 1.6 ps of flat
timing), ``make four-state`` 17 of 17 on the RTL. ``make port-registers``
fails, as below; its utilization items pass (52.9% at the floorplan, 65.4%
routed, of which buffers and delay cells 11.6 points).

Open
----

``make port-registers`` fails on ``verdict_final`` at the slow corner, on the
flow's extraction::

  FAIL  PHY slow clk: port registers within 300 ps of the clock's mean
        arrival: 48 registers, 10 over, arrival mean 3.201 ns, min 3.049,
        max 3.362, skew 313 ps; clock mean 2.940 ns, spread 422 ps at
        u_port0/u_align/line_data[15]$_DFF_P_/CLK
  FAIL  bandwidth map slow clk: port registers within 300 ps of the clock's
        mean arrival: 1074 registers, 2 over, arrival mean 2.996 ns,
        min 2.789, max 3.244, skew 455 ps; clock mean 2.940 ns, spread
        305 ps at u_port0/u_desc_queue/g_waiting[0].entry[5]$_DFF_P_/CLK

The GEM, DBA and APB registers pass (at most 223 ps), and every interface
passes at fast. The tree step moves port registers more than 0.2 ns from the
mean on the flow's estimates, which put these registers nearer the mean
than the extraction does. The ECO rounds move a port register more than
0.25 ns after the mean one stage up the tree (140 moves in the two rounds
of this layout), which was not enough for these. Sign-off's own port skew
of ``clk`` (0.429 ns against 0.5) and every port budget pass. Bringing the
late registers in needs the tree step to judge them on an extraction, or an
ECO stage that drives their leaf buffers from a higher level; either
changes the tree and its hold repair, and neither was run.
