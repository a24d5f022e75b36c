First placement at 117.5 MHz
============================

Run ``abc0`` took the RTL of commit 33bd3f8 through synthesis (default ABC
script), the floorplan of the specification, the power grid, scan replacement
and detailed placement, with both corners loaded.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 2,509.9 x 1,580.0 um (1.59 to 1)
   * - core
     - 2,489.8 x 1,557.4 um
   * - standard cells after placement
     - 92,905 instances, 1.587 mm2
   * - macros
     - 10, 0.985 mm2
   * - utilization of the free core (flow's figure)
     - 54.8%
   * - setup WNS and TNS, slow, ``func``
     - -0.10 ns, -0.10 ns (one endpoint)
   * - shortest ``clk`` period at this stage
     - 8.61 ns
   * - run time, synthesis to detailed placement, 4 threads
     - 7 min 24 s

The only failing endpoint is a delimiter-match register of the aligner::

    Startpoint: u_port0/u_align/delimiter[7]$_DFFE_PP_
    Endpoint: u_port0/u_align/match[10]$_DFF_PN0_
    Path Group: clk
      0.65 ^ delimiter[7]/Q (sg13g2_sdfrbpq_1)
      ...
      7.53 ^ u_port0/u_align/_5398_/Y (sg13g2_nor4_1)   slew 1.34
      7.99 ^ match[10]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
     -0.10   slack (VIOLATED)

The path is the XOR of the delimiter with the received bits, a population
count and the comparison with the threshold, mapped to minimum-size cells
with slews up to 1.3 ns. Placement repairs only slew and capacitance, so the
path is left to timing repair after the clock tree, where upsizing the
``nor4`` and the ``xnor2`` of the population count recovers well over
0.1 ns. The same RTL with ``ABC_AREA = 1`` met the period at this stage with
0.48 ns to spare, for 21,000 more cells.

Not judged at this stage: hold (the tree is not built), routing congestion,
IR drop and current density.
