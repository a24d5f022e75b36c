Third pass and RTL freeze
=========================

Run ``base`` was built again from synthesis to GDS on the RTL of commit
8edecbd, with two ECO rounds after it, each on sign-off's own extraction of
the layout before it. Three RTL changes came from the second and third
sign-off runs and from the second review.

RTL changes
-----------

The comparison of the final netlist with the RTL failed on 32 registers of
the two Chien units. A probe on the synthesized netlist (output folder
``rtlprobe``) gave the cause::

    fail registers: 52 of 11695 registers' next states differ from the RTL:
      u_port0.u_chien.term[1][0], ...
    note: 32 registers of the final netlist have no partner:
      u_port0.u_chien.term[0][10], ...

Synthesis had folded the unpacked arrays ``term`` (Chien terms) and ``chain``
(start-value powers) into a memory of two 64-bit words, so the netlist's
register ``term[0][8]`` held bit 0 of element 1. Both arrays are now packed,
which leaves the logic unchanged and gives the netlist the RTL's names. The
comparison then passed (7 of 7 items, 98 of 37,658 compare points on random
cycles).

The snapshot ONU register of the counter unit took the held handshake data in
every cycle, and the crossing was listed with scheme ``other``. It now loads
with the synchronized request, and the crossing falls under the handshake's
``qualified`` entry. Crossings pass 8 of 8.

Review case S2 is fixed by a drop rule at the intake buffer: a descriptor that
its port's full queue has not taken within 14,688 cycles is dropped and
counted as a descriptor without a burst. Bench run ``descriptors`` tests it on
both ports.

Flow changes
------------

After the tree, registers one stage from a port move to a net of their own
tree within 0.2 ns of the mean arrival (9 registers moved, among them
``u_port1/u_gem/gem_valid[1]``, which had been 349 ps ahead). The ECO stage
repairs hold to a margin of 0.06 ns and then puts a delay cell in front of
each endpoint that the repair left short where setup allows. A second ECO
round reads sign-off's extraction of the first round's layout.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time (8 threads)
   * - synthesis
     - 71,590 logic cells, 11,737 flip-flops
     - 5 min
   * - floorplan, global placement with scan stitching
     - die 2,514.72 x 1,583.82 um, starting utilization 52.9%, 16 chains
       (340 ``pclk`` flip-flops, 15 of 757 ``clk``)
     - 13 min
   * - resizing, detailed placement
     -
     - 8 min
   * - clock tree
     - setup +0.19 ns, hold +0.03 ns (flow's view); macro clock pins 0.60 to
       0.77 ns ahead of the mean register arrival of 2.88 ns
     - 6 min
   * - global route
     - setup +0.27 ns, no overflow, 0 antenna violations after repair
     - 19 min
   * - detailed route
     - 0 violations, 0 antenna violations
     - 74 min, beside a CI run
   * - ECO round 1 on ``base``
     - 101 hold buffers, 156 delay cells; 361 cells new or changed, 727 nets
       rerouted to 0 violations
     - 50 min
   * - ECO round 2 on ``base_eco``
     - 18 cells new or changed, 36 nets rerouted to 0 violations
     - 31 min

Sign-off
--------

Output folders: ``extraction`` (``base``, timing and electrical only),
``full5`` (``base_eco``), and ``full6`` and ``full7`` (``base_eco2``).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``base``
     - ``base_eco``
     - ``base_eco2``
   * - setup WNS, ``func`` slow / typical / fast (ns)
     - +0.224 / +1.822 / +2.610
     - +0.227 / +1.780 / +2.565
     - +0.227 / +1.783 / +2.568
   * - hold WNS, slow / typical / fast (ns)
     - -0.101 / -0.052 / -0.037
     - +0.078 / +0.085 / +0.049
     - +0.078 / +0.085 / +0.056
   * - slew misses, slow
     - 15 pins
     - 1 pin (``A_BIST_MEN`` of port 0's delay bank 1, 0.665 ns against
       0.595)
     - the same pin, unchanged
   * - capacitance misses, slow
     - 6 pins
     - 0
     - 0
   * - clock slew, typical
     - 92 ps
     - 90 ps
     - 90 ps
   * - verdict
     - (partial run)
     - FAIL on electrical, and on a pending row with nothing left under it
     - FAIL on electrical alone

In ``full5`` every other check passed: lock, design, bench, coverage,
mutants, gatesim, size (71,145 cells against 93,000), structure, crossings,
equiv, rtl, placement, macros, grid, routing (0 violations, 0 opens, 0
shorts), antenna, parasitics, corners, slack (every item met), clocks, sdc, constrained,
exceptions, power (135.5 mW on the workload), ir (0.47% on VDD and VSS, limit
1.6%), drc (main deck, 590 rules) and lvs (375,388 instances). The kit's extra
DRC rules and the density rules were not run, as the tool leaves them out
above 10,000 cells.

``full6`` passed 28 checks, the same as ``full5`` with slack now clean of
its stale pending row, and failed electrical on the same pin. The second
round's report listed the pin before its repair_design, which then left it
unchanged. A timing session on the ``full6`` parasitics found the cause::

       Cap     Slew    Delay     Time   Description
     0.253    1.590    1.351    5.490 ^ place39747/X (sg13g2_buf_1)
     0.018    0.409    0.587    6.077 v u_port0/u_delay/u_delay_ram1/u_collar/_032_/Y (sg13g2_nor2b_1)
              0.545    0.001    6.078 v u_port0/u_delay/u_delay_ram1/u_macro/A_BIST_MEN

The collar's ``sg13g2_nor2b_1`` lies 30 um from the macro pin, but it takes a
1.59 ns edge from a ``sg13g2_buf_1`` that drives 253 fF of the MBIST command
bus. That edge is within the cell's own limit of 2.5 ns less the repair's
35% margin, so repair_design mends neither net. Replacing the NOR with
``sg13g2_nor2b_2`` gave 0.435 ns at the pin in the same session (limit
0.595), without legalization or rerouting. The miss is listed in
``signoff/pending``, and run ``full7`` repeated the whole sign-off with that
list: SIGNOFF OPEN, 29 checks passed (record among them, against the figures
that ``full6`` wrote), electrical open. The next ECO round resizes the driver of each macro input that still
misses its slew limit, and a tighter slew limit in the flow's constraints
would keep nets like the command bus's from taking 1.6 ns edges.

Project checks on ``base_eco2``: four-state 17 of 17, scan shift 21 of 21
(16 chains, 11,695 flip-flops), port registers pass (largest distance from the
clock's mean arrival 121 ps, PHY, slow), current density pass on the currents
of ``full6`` (worst a Metal1 rail of VDD at 57% of the 70% target; straps and
vias under 14%).

RTL freeze
----------

No check of these runs calls for another RTL change, so the RTL of commit
8edecbd is frozen. From here an RTL change needs a reason from a report, a
review or a failing test, and coverage runs in CI.
