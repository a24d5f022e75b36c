Descriptor choice and the rtl check
===================================

This record covers the descriptor choice among the head and the two entries
after it (commits d5d3a22 to 46c13d3), the cause of sign-off's failing
``rtl`` check on ``repair_final``, and the starts of ``make layout`` (12
threads, run ``choice``) that judged the choice's timing. None of them
reached the ECO rounds, so no layout of this RTL is signed off.

The rtl check
-------------

Run ``full_repair`` had left 119 registers of the descriptor path unmatched.
Keeping the aligner's state encoding through synthesis (an FSM attribute,
commit d5d3a22) did not change it. A synthesis and floorplan of that RTL
(run ``rtlfix``, ``--only rtl`` on its floorplan database) gave::

  FAIL  rtl          5 of 6 items passed, 209 s
        fail registers: 121 of 12383 registers' next states differ from the RTL: u_port1.lost_sources, u_bwmap.bwmap_ready, ...
        note: 21 registers of the RTL have no partner: u_port1.lost_sources[1], u_port1.u_desc_queue.wrap_reach[15], u_port1.reach[3], ...
        note: 5 registers of the final netlist have no partner: u_bwmap.held[0], u_bwmap.held[1], u_port1.lost_sources[0], u_port1.lost_sources[1], u_port1.lost_sources[2]

A second try that gave the intake buffer a reset added one line::

        note: every difference comes through those registers: rebuild if the RTL changed; if synthesis moved or recoded them, keep their names or list them in [[retimed]] (signoff help logic)

``held`` and ``lost_sources`` kept their names and their logic: a Yosys
equivalence of ``usrx_bwmap`` against its synthesized module proved all 192
points. Both registers, however, take the intake's stale test, which reads
``late_floor``. The other registers that the RTL held alone were
``late_floor[17:16]``, ``wrap_reach[17]``, ``wrap_reach[15]`` and
``reach[3:0]``: the frame tracker registered three copies of each bound's
sign bit, and ``reach[3:0]`` equalled ``wrap_reach[3:0]``, since 19,440 is a
multiple of 16. Synthesis merged the copies. The check's random runs start
the RTL's copies at values of their own, so the stale test, and through it
``held`` and ``lost_sources``, took other values than in the netlist, and the
registers that they feed followed.

The tracker now keeps each bound in the bits its range needs (16 bits for
``late_floor``, 15 for ``reach``, 12 for the high part of ``wrap_reach`` with
the low four taken from ``reach``). With only that change (run ``rtlexp``)::

  PASS  rtl          7 of 7 items passed, 306 s
        note: not a full proof: 101 of 39736 compare points rest on 20000 random cycles (u_port0.u_align.match[0], ...)

and on a synthesis of commit 1445279 (run ``choicefp``, 84 of 39,610 points
on random cycles). The FSM attribute stays, so that the state bits keep the
RTL's names.

Timing of the choice
--------------------

The choice compares three entries with the bounds, picks one, and the
aligner's take then moves the read pointer and the count in the same cycle.
Setup at slow in ``func`` (ideal clocks at placement, the flow's repair after
the tree):

.. list-table::
   :header-rows: 1

   * - RTL
     - Result
     - Path
   * - d5d3a22 (three entries multiplexed, then compared)
     - -0.86 ns after the tree's repair, 27 endpoints
     - ``waiting_read``, four buffers of fanout (1.2 ns), the entry
       multiplexers, the compares, the choice, the take, ``waiting_count``
   * - every slot compared (not committed)
     - -0.84 ns at placement, -0.60 ns after the tree's repair
     - ``bwmap_start`` through the intake's stale test into the count, and
       ``late_floor`` through four fanout buffers to eight compares
   * - 1445279 (judgements registered a cycle ahead)
     - -1.08 ns at placement
     - the tracker's ``up`` through the next index and the bound adders
   * - ab30366 (bounds for each next position beside the selection)
     - -1.19 ns at placement
     - synthesis shared one adder behind the position multiplexer, 4.2 ns
       in the tracker
   * - 1e3a637 (stepped bounds add 2 to the held ones)
     - -1.30 ns at placement
     - ``bwmap_start`` through the intake's judgement and two slot
       multiplexers, and through the stale test into ``lost_sources``
   * - 70acb9f (intake judgement placed last)
     - -0.80 ns at placement; -0.378 ns after the tree's repair (12
       endpoints, TNS -1.2 ns); -0.413 ns at global route, no overflow
       (Metal2 62.6%, Metal3 63.9%)
     - ``bwmap_start`` through the bwmap multiplexer and the stale test into
       ``lost_sources``, then the head judgements
   * - c1782c0 (inputs and buffer judged apart)
     - -1.55 ns at placement; -0.361 ns after the tree's repair (6
       endpoints, TNS -1.2 ns), the worst at port 1's ``third_judgement``;
       -0.440 ns at global route (9 endpoints, TNS -2.0 ns), no overflow
       (Metal2 62.8%, Metal3 64.0%)
     - ``cfg_late_margin`` through the tracker's bound adders (3.7 ns) and a
       compare into ``second_judgement``
   * - 46c13d3 (fit bounds from an offset of the configuration)
     - met after the tree's repair (WNS 0.000 ns, TNS 0); -0.094 ns at global
       route (2 endpoints, TNS -0.2 ns), no overflow (Metal2 62.8%, Metal3
       64.0%)
     - port 1's ``third_judgement``

The judgement of each slot (waits, stale, matches, fits; two bits) is now
formed from the next cycle's bounds and the entry the slot will hold, and
only the judgements of the next head and the two entries after it are
registered (6 flip-flops a port). The read pointer selects the six slots from
the head first, and the number of leaving entries, which comes from the
choice, selects last. The count and the pointer after 0 to 3 leaving entries
are formed ahead of the choice, and the intake's push selects last.

Area: the compares of every slot raised the starting utilization from 53.1%
(run ``repair``) to 54.9% (run ``choice``); the CI floorplan check prints it
as the listed miss.

Checks of the RTL
-----------------

On commit 46c13d3 the 21 bench cases pass in Verilator and ``make
four-state`` passes 17 of 17. On commit c1782c0, which differs from it only
in the adders of the fit bounds:

- the 21 bench cases pass in Verilator (the twelve of the design's bench
  entry and the nine extra runs), and ``window_choice`` fails on the RTL of
  e6dd7ec with 24 error lines, from its first silent grants on;
- ``make four-state`` passes 17 of 17;
- run ``ci6`` (``--only lock,design,bench,coverage,mutants``) passes: the
  bench 16 of 16 items, coverage 99.5% of lines and 98.8% of branches,
  mutants 26 of 30 and 19 of 20;
- sign-off's ``rtl`` check on the placed database of run ``choice`` (run
  ``choicepl2``) passes 7 of 7 items; 104 of 39,610 compare points rest on
  random cycles, all in the aligner's Hamming search and the decoder.

Open
----

After the fit bounds took one adder from registers, run ``choice`` met setup
after the tree's repair and read -0.094 ns at global route on two endpoints.
The run was stopped in detailed routing at the end of the session, and no start of
this RTL reached the ECO rounds, so the routed figures, the sign-off run and
the hand-off views are still to come.
