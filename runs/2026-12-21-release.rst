Release 1.0
===========

Release 1.0 is tagged ``v1.0`` at the commit that holds this record. Its
design, flow, constraints and views are those of commit 4315124, on which
the release run was made; the later commits add records, documents and two
make targets (``release`` without ``--record``, and ``drc-extra``).

Layout ``frame_eco2`` was built again by ``make layout`` (12 threads) with the
ECO stage of commit 0be5a93: run ``frame`` of commit 356331e, unchanged and
kept by its checksums, mended by two ECO rounds into ``frame_eco`` and
``frame_eco2``, each on sign-off's extraction of the layout before it. The
hand-off views were built from sign-off's extraction of that layout
(``extraction_final``) and committed in ``views/`` at commit 4315124. Sign-off's
release run ``release_1_0`` (``signoff run signoff/usrx.toml --release -j 13``,
folder ``build/signoff/usrx``) on that commit judged the layout, and the
project's own checks ran on the same layout.

The steps of ``make release`` ran one by one in this checkout, not as one
command from a clean one: ``make layout``, ``make -j3 handoff``, ``make
handoff-doc views``, the commit of the views, the release run, and the
project's checks beside it. ``make layout`` kept run ``frame`` of the day
before, whose inputs had the same checksums, and rebuilt both ECO rounds and
the three extractions.

Port registers
--------------

``make port-registers`` on the earlier ``frame_eco2`` (layout of sign-off run
``full_frame``)::

  FAIL  GEM slow clk: port registers within 300 ps of the clock's mean arrival:
        66 registers, 2 over, arrival mean 2.122 ns, min 1.938, max 2.192,
        skew 255 ps; clock mean 2.266 ns, spread 329 ps at
        u_port1/u_gem/gem_valid[0]$_DFF_PN0_/CLK

Cause. Both registers over the window, ``gem_valid[0]`` and ``gem_data[15]``
of port 1, hung on upper nets of the GEM unit's gated tree
(``clknet_3_4__leaf`` and ``clknet_3_5__leaf``), beside the buffers of the
level below, so they were clocked one leaf stage ahead of their neighbours:
2.135 and 2.141 ns at slow on sign-off's parasitics, against 2.27 ns at the
leaf nets next to them. The tree step's move of port registers works on
estimates and did not see it. No leaf net within 200 um had room under the
fanout limit.

Fix. In each ECO round, on sign-off's parasitics, a port register more than
0.2 ns ahead of its clock's mean arrival on a net that also drives tree
buffers gets a leaf buffer of its own beside it (``sg13g2_buf_16``, as the
tree's leaves), the step that already serves registers with a slow clock
edge. Round 1 found exactly the two::

  [INFO FLW-0925] mean clk register clock arrival 2.454 ns at slow
  [INFO FLW-0926] u_port0/u_gem/u_context_ram0/read_data[5]$_DFFE_PP_/CLK: a clock slew of 0.296 ns
  [INFO FLW-0926] u_port1/u_gem/gem_data[15]$_DFF_PN0_/CLK: a port register 0.335 ns ahead of the mean on an upper net
  [INFO FLW-0926] u_port1/u_gem/gem_valid[0]$_DFF_PN0_/CLK: a port register 0.341 ns ahead of the mean on an upper net
  [INFO FLW-0924] 3 register clock pins given a leaf buffer

After (``make port-registers`` on the new ``frame_eco2``)::

  pass  GEM slow clk: port registers within 300 ps of the clock's mean arrival:
        66 registers, 0 over, arrival mean 2.133 ns, min 2.052, max 2.192,
        skew 141 ps; clock mean 2.267 ns, spread 215 ps at
        u_port1/u_gem/gem_port_id[7]$_DFF_PN0_/CLK
  pass  port registers and utilization: 0 checks failed

The GEM skew fell from 255 to 141 ps at slow and from 131 to 87 ps at fast.
The other interfaces are unchanged: PHY 228 ps from the mean at worst, DBA
61, bandwidth map 31, APB 141 (``pclk``).

ECO rounds
----------

.. list-table::
   :header-rows: 1

   * - Round
     - Read on sign-off's extraction of the layout before it
     - Changes
     - Routing
     - Time
   * - ``frame_eco``
     - setup +0.09 ns, hold -0.03 ns
     - 95 delay cells, 3 leaf buffers, 1 gate upsized for slew at a macro
       input; 482 cells new or changed, 1,005 nets routed again
     - 0 router violations, 0 antenna after one antenna round
     - 72 min with the final report and GDS
   * - ``frame_eco2``
     - setup +0.09 ns, hold +0.06 ns
     - 2 delay cells; 13 cells new or changed, 26 nets routed again
     - 0 router violations, 0 antenna
     - 36 min

The ECO stage finds the port registers with the same loop as the tree step
(``flow/hooks/post_cts.tcl``). The loop was copied rather than shared,
because a change to the tree step's script would have rebuilt the layout
from the tree onward; it is to be shared at the next rebuild from the tree.

``make layout`` now keeps an ECO round, and sign-off's extraction of a
layout, while the checksums of their inputs are those recorded beside them,
so that ``make release`` after ``make layout`` starts at the views.

Release run
-----------

::

  PASS  rebuilt      4 of 4 items passed, 2 s
  PASS  bench        16 of 16 items passed, 38 s
  PASS  gatesim      24 of 24 items passed, 511 s
  PASS  slack        39 of 39 items passed, 515 s
  PASS  electrical   19 of 19 items passed, 503 s
  PASS  ir           2 of 2 items passed, 1614 s
  PASS  drc          3 of 3 items passed, 2627 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS usrx: 31 passed; not applicable: frozen, levels, faults

The run took 44 minutes, DRC the longest. Its figures lie within the 2% of
``runs/signoff.csv`` that the record check allows, so the file, written by
``full_frame``, stands; a release cannot rewrite it.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``full_frame`` (earlier ``frame_eco2``)
     - ``release_1_0``
   * - setup WNS, ``func`` slow / typical / fast
     - +0.079 / +1.573 / +2.444 ns
     - +0.078 / +1.572 / +2.443 ns
   * - setup WNS, ``shift`` slow / typical / fast
     - +3.097 / +5.251 / +6.484 ns
     - +3.097 / +5.251 / +6.484 ns
   * - hold WNS, ``func`` slow / typical / fast
     - +0.116 / +0.084 / +0.045 ns
     - +0.115 / +0.083 / +0.051 ns
   * - TNS, setup and hold
     - 0
     - 0
   * - port skew (sign-off)
     - not recorded here
     - 0.246 ns
   * - power on the workload
     - 142.1 mW
     - 142.2 mW
   * - IR drop, VDD
     - 0.49% (5.94 mV)
     - 0.50% (5.94 mV)
   * - clock slew at typical
     - 105 ps
     - 105 ps
   * - logic cells, registers
     - 73,594, 12,400
     - 73,594, 12,400
   * - placed cells
     - not recorded here
     - 92,872
   * - coverage, lines and branches
     - 99.3%, 98.3%
     - 99.3%, 98.3%
   * - mutants, all and control
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20
   * - router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass

Project checks on the same layout
---------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make four-state``
     - 17 of 17 pass
   * - ``make scan-shift``
     - 20 of 21: every chain shifts (392 ``pclk`` flip-flops on chain 0, 797
       or 798 ``clk`` flip-flops on chains 1 to 15, 12,358 in all); the
       length fails against 760 (below)
   * - ``make port-registers``
     - pass (above); starting utilization 55.3%, routed 65.1% of the free
       core, of which buffers and delay cells 9.0 points and ties 0.6
   * - ``make mbist-fault``
     - pass: the clean run passes and each of the ten memories is named by
       its bit with a stuck-at cell planted
   * - ``make power-report``
     - pass: worst drop 5.94 mV on VDD and 5.26 mV on VSS, the block's
       share of the 19.2 mV budget 30.9% and 27.4%; on the workload the
       taps draw 19.9 to 26.6 mA (VDD) and 19.1 to 27.6 mA (VSS), at 1.25
       times 24.9 to 33.3 and 23.9 to 34.5 mA; worst current density 76% of the target on a Metal1 rail of
       VDD, vias under 15% read per cut (``doc/integration_supply.inc``,
       ``runs/usrx_ir_drop.png``)
   * - ``make latency-table``
     - 237 cycles in all 48 runs on the final netlist (12 bench runs, 4 seeds)
   * - ``make handoff-check``
     - pass: ``check_sdc`` on both modes; harness within 1.8 ps of flat
       timing at slow (``gem0_sof``), 1.5 ps at typical and fast, 1,920
       values a corner; ``check_gds``: outline, 495 pins with 503 shapes and
       labels, 10 taps; the integration tables equal

Scan chain length
-----------------

The plan asks for 16 chains of at most 650 flip-flops, and review row R13
derived at most 760 from the first synthesis. Since the frame reference the
layout holds 11,966 ``clk`` flip-flops. The port list fixes 16 chains, and
chain 0 holds the 392 ``pclk`` flip-flops alone, since no chain mixes the
two clocks, so 15 chains hold the ``clk`` flip-flops and the longest cannot
be shorter than 798. The chains are stitched at that bound. The check keeps
its 760 and fails, and the miss is listed in the README: meeting it needs
more scan ports or fewer flip-flops, both outside this release.

Kit's extra and density rules
-----------------------------

The tool leaves the kit's extra DRC rules out above 10,000 cells, at a
release too, and runs the density rules only when asked. Both were run once
on the earlier ``frame_eco2`` (the layout of ``full_frame``) in run
``drc_extra``, a copy of the configuration with ``extra_rules = true`` and
``density = true`` (``--only drc``), which ``make drc-extra`` now writes and
runs:

.. list-table::
   :header-rows: 1

   * - Part
     - Rules
     - Markers
   * - main deck (front end, back end, wells)
     - as in every sign-off run
     - 0
   * - extra rules, parts 1 to 4
     - latch-up (LU), split over four parts; the longest 2 h 55 min
     - 0
   * - extra rules, part 5
     - Metal1 to Metal5, vias, slits and metal fill shapes (M, V, Slt, MFil)
     - 0
   * - extra rules, part 0
     - front end (NW, Act, Cnt, CntB, EXTB, AFil, GFil, Gat, pSD and others);
       3 h 37 min alone
     - 0
   * - density
     - AFil.g, M1.j to M5.j (global minimum 35%), TM1.c and TM2.c (global
       minimum 25%), M2Fil.h to M5Fil.h (25% in any 800 um window, 18
       windows each)
     - 80, all from the missing fill

The whole run took 13,954 s (3 h 53 min) beside the layout runs and ended::

  FAIL  drc          3 of 15 items passed, 13954 s
        fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
        fail rule/M2Fil.h: 18 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio
             for any 800.0 x 800.0 µm2 chip area [%]: 25.00'
        fail rule/TM1.c: 1 of '5.22. TM1.c: Min. global TopMetal1 density [%]: 25.00.'

with the same for M1.j to M5.j, M3Fil.h to M5Fil.h and TM2.c.

The block has no metal or Activ fill, and the density markers are all of
that kind. Fill is left to the chip, and the integration notes say so; the
timing was extracted without it.
