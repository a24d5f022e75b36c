Area recovery and the layout of run area
=========================================

This record covers the area recovery of the descriptor choice (commit
1e00f8d) and ``make layout`` of that RTL (12 threads, run ``area``).

Where the area went
-------------------

The project's synthesis and floorplan generator (``make -C flow
floorplan-files``, 4 threads) counts standard-cell area by module. Against
the RTL of e6dd7ec, the choice of 46c13d3 added 20,900 um2 to each port's
descriptor queue and 4,400 um2 to each frame tracker. The other modules moved
by up to 2,600 um2 either way, which is the spread of ABC's mapping between
runs. In the queue, the judgements of all eight slots a cycle ahead took about
1,300 um2 a slot, and the chosen entry came through three entry multiplexers
and a selection. The tracker formed five bounds of 18 bits for the held, the
stepped and the first position, and the hierarchical synthesis kept the
logic of the bits that the queue never read, since the two are separate
modules. The queue recovery alone could not reach 53.0%, so the largest
module was searched too. Each of the solver's 50 elements reduced both of
its products in the multiples of its operands, which costs more XOR gates
than summing the products unreduced and reducing once.

Changes
-------

- The chosen entry is ``waiting[waiting_read + choice]``, one multiplexer.
- The tracker hands the queue each bound in 15 bits and a sign, which the
  range of the position allows (at most 19,438 bytes, plus at most 255), and
  of the bounds past the frame's end only whether each lies below 19,440.
  Their low bits follow from the reach and the fit floor, since 19,440 is a
  multiple of 16 and 0xf0 modulo 256. The registered reach and wrapped reach,
  which nothing read, are gone (27 flip-flops a port).
- Each solver element sums both 15-bit products and reduces once.

Floorplan generator figures (4 threads):

.. list-table::
   :header-rows: 1

   * - RTL
     - Standard cells (um2)
     - Scan allowance (um2, flip-flops)
     - Starting utilization
   * - e6dd7ec (before the choice)
     - 1,263,877
     - 180,380 (12,427)
     - 53.1%
   * - 46c13d3 (the choice)
     - 1,318,387
     - 180,467 (12,433)
     - 55.1%
   * - queue and tracker changes (not committed alone)
     - 1,296,285
     - 179,684 (12,379)
     - 54.3%
   * - 1e00f8d (with the solver elements)
     - 1,249,455
     - 179,684 (12,379)
     - 52.5%

An OpenSTA run on the unplaced netlists, without wires, puts the worst path
into an element's ``delta`` at 3.77 ns against 3.57 ns before. The element
paths had 1.87 ns of slack on the placed database of run ``choice``.

Two further savings were measured and not taken, since the target was met
without them: comparing the context memories' unread bits at the macro
output during MBIST, in place of capture registers (51.9% with the above),
and dropping the FEC flag from the in-flight list, which only the aligner
reads.

Checks of the RTL
-----------------

On commit 1e00f8d:

- the 21 bench cases pass in Verilator, and ``window_lead`` (commit dfefdb4)
  as the 22nd;
- ``make four-state`` passes 17 of 17;
- run ``ci_area`` (``--only lock,design,bench,coverage,mutants``) passes:
  bench 16 of 16 items, coverage 99.5% of lines and 98.8% of branches (99.0%
  and 97.9% by the design's own bench alone), mutants 26 of 30 and 19 of 20 (86.7% and 95%), and by
  the design's own bench alone 83.3% and 80.0%.

The layout of run area
----------------------

``make layout`` on commit 1e00f8d, 12 threads, from synthesis. Setup at slow
in ``func``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Notes
   * - detailed placement (ideal clocks)
     - -0.50 (TNS -4.9)
     -
   * - after the tree's repair
     - -0.063 on 2 endpoints
     - hold met at its margin of 0.03 ns
   * - global route, after its repair
     - -0.099 on 5 endpoints (TNS -0.2)
     - no overflow; Metal2 61.9%, Metal3 63.2%
   * - detailed route, the flow's own extraction
     - -0.00
     - 0 violations, 0 antenna violations
   * - round 1, on sign-off's extraction of ``area``
     - -0.12 (TNS -0.57) before the repair, +0.09 after it
     - hold -0.04 before, +0.04 after
   * - round 2, on the extraction of ``area_eco``
     - -0.05 before, +0.10 after
     -
   * - third stage, on the extraction of ``area_eco2``
     - -0.04 before, +0.10 after
     - output ``area_eco3``
   * - sign-off's extraction of ``area_eco3``
     - -0.039 on 1 of 26,172 endpoints
     - ``u_cdc/cfg_late_margin[3]`` through port 1's bound adders into
       ``second_judgement[1]``

Each stage after routing repaired the worst path to about +0.10 ns by its own
reckoning, and the next extraction read about 0.14 ns less, so the rounds
stayed near -0.04 ns. The stages insert hold buffers, and after the repair on
sign-off's parasitics they repair again on placement estimates for every
net, which moves some hundred nets. The closing stage (``flow/eco_close.tcl``,
output ``area_final``) repairs setup alone, on the extraction of
``area_eco3``, to a margin of 0.1 ns. Its first version also swapped pins:
it read +0.024 ns, rerouted 76 nets, and the next extraction read -0.036 ns
on the same path, since a swapped pin keeps the extracted node of the net it
left. Without pin swaps and with the footprint free, it sized 24 cells up,
read +0.017 ns, rerouted 43 nets, and sign-off's extraction of
``area_final`` reads +0.035 ns of setup and +0.046 ns of hold (run
``slack_final2``).

Sign-off of area_final
----------------------

The hand-off views were built first (``make handoff``, ``make views``,
``make handoff-doc``), then the whole run ``signoff run signoff/usrx.toml
--record --out build/signoff/full_area`` on the tree of commit af08f46::

  SIGNOFF PASS usrx: 30 passed; not applicable: frozen, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup, ``func`` slow / typical / fast
     - +0.035 / +1.825 / +2.679 ns
   * - hold, ``func`` slow / typical / fast
     - +0.178 / +0.104 / +0.046 ns
   * - clock slew at typical, port skew of ``clk`` at slow
     - 134.7 ps, 0.371 ns
   * - power on the workload, static drop on VDD and VSS
     - 109.3 mW, 0.40% and 0.37%
   * - coverage, mutants
     - 99.5% of lines, 98.8% of branches; 26 of 30 and 19 of 20
   * - ``rtl``
     - 7 of 7 items, 12,262 of 12,335 registers proved, 73 of 39,610 points
       on random cycles
   * - routing, DRC (main deck), LVS
     - 0 violations, pass, pass

The project's checks on ``area_final``: ``make scan-shift`` 26 of 26, ``make
mbist-fault`` pass (10 planted faults named), ``make port-registers`` pass
(worst 201 ps, PHY at slow; routed utilization 64.9%), ``make
latency-table`` 237 cycles in all 48 runs, ``make power-report`` pass (worst
current density 56% of the target, on a Metal1 rail of VSS), ``make
handoff-check`` pass (within 2.2 ps of flat timing).

Open
----

Mutant 31 of run ``full_area`` survived every run. It holds bit 1 of port
1's waiting count at 1 in the count formed for a push while three entries
leave, so it shows only when a window takes the third of 4 or 5 waiting
entries in the cycle of a push. ``window_lead`` was moved to port 1, whose
choice no other case drives. On the RTL of record it passes and on the RTL
of e6dd7ec it ends with 21 errors (Verilator, one run each). It does not
catch mutant 31: the CI run of commit 25b32bd lists it again, and the
mutated bench of that run passes ``window_lead`` and ``window_choice`` with
it selected. A hand-made mutant that raised the count after every push did
fail ``window_lead`` (21 errors), which is a stronger change than mutant 31.
``window_lead`` then gained twelve windows that each take the third of five
waiting entries while a later grant is offered 0 to 11 cycles after the
rise. In the mutated bench of that CI run, with mutant 31 selected, the case
fails (an EVENT read differs and 193 of 997 GEM words are missing of port 1),
and with no mutant selected it passes; in Verilator on the RTL of record it
passes too.

The fragment limit (review row S10) and the release bar on mutants by the
design's own bench (25 of 30, 83.3%, against 85%) stand, as the README lists.
