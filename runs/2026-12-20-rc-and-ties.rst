Layer RC against sign-off's extraction, and shared tie cells
============================================================

The flow's parasitics were compared net by net with sign-off's extraction of
the routed layout ``base_eco2`` (the slow SPEF of sign-off run ``full7``), and
checked again on ``base`` with its own extraction (output folder
``extraction``). The tie cells of the same layouts were counted by the pins
they drive. ``scripts/rc_correlation.py`` gives every figure of the first
part. The figures in the second part come from placement runs in a build
folder of their own, on the RTL of commit 8edecbd.

Parasitics
----------

The flow's own SPEF, which the final report extracts with OpenRCX, equals
sign-off's on every net in C and in R. Both read the same rules file, and
sign-off sets the via resistance (20 ohm a cut) that the flow's technology LEF
already gives. Sign-off then writes the one extraction three times and scales
only the capacitance in the header (``*C_UNIT 1.12 PF`` at slow, ``0.88 PF``
at fast). Sign-off's capacitance is therefore exactly 1.12 times the flow's at
slow and 0.88 times at fast, and setup read on the flow's SPEF at slow came
out 0.265 ns better than sign-off's. The same SPEF with the slow header gives
sign-off's worst slack exactly. The rules file should therefore stay as it is.
The flow should instead read its SPEF at each corner with sign-off's factor in
the header, as the ECO stage does when it is given sign-off's files.

The estimates that placement, the tree and repair use were not light by that
factor. The global-route estimate came out 5% light on long nets and heavy on
short ones, because global routing counts 1.84 times the routed Metal2 length
(2,394 mm against 1,298 mm). Its resistance rested on 2.5 ohm/um for Metal2
and 2 ohm a via, against 0.44 ohm/um and 20 ohm in sign-off, which cancel only
in the sum. The placement estimate's capacitance was within 2 to 4%, and its
resistance 35% high on long nets.

``flow/rc.tcl`` replaces the platform's ``setRC.tcl``. Its layer values are
fitted to the global-route estimate and its wire values to the placement
estimate, by least squares through the origin on each net's total C and R at
the slow corner. The fast corner gets 0.88/1.12 of the capacitance, as in
sign-off. ORFS reads the file as ``LAYER_PARASITICS_FILE``. The variable
``SET_RC_TCL`` is listed in the ORFS variables but no script reads it.

In the tables, the ratio is sign-off over the flow, the slope is that of a fit
through the origin, and the spread is the standard deviation of the per-net
ratio. Nets under 0.5 fF or 1 ohm are left out.

.. list-table:: Correlation on ``base_eco2``, all nets
   :header-rows: 1

   * - Parasitics
     - C slope
     - C mean ratio
     - C spread
     - R slope
     - R mean ratio
     - R spread
   * - flow's SPEF
     - 1.120
     - 1.120
     - 0.000
     - 1.000
     - 1.000
     - 0.000
   * - flow's SPEF, slow header
     - 1.000
     - 1.000
     - 0.000
     - 1.000
     - 1.000
     - 0.000
   * - global route, platform values
     - 1.052
     - 0.674
     - 0.311
     - 1.097
     - 1.486
     - 0.621
   * - global route, ``rc.tcl``
     - 1.000
     - 0.830
     - 0.320
     - 1.000
     - 0.880
     - 0.214
   * - placement, platform values
     - 1.019
     - 1.041
     - 0.267
     - 0.741
     - 3.159
     - 1.957
   * - placement, ``rc.tcl``
     - 1.000
     - 1.026
     - 0.264
     - 0.992
     - 1.543
     - 0.488

On ``base``, with the same values, the slopes came out 1.009 (C) and 1.000 (R)
for global routing and 1.008 and 0.990 for placement. The correlation
coefficient of C for global routing rose from 0.943 to 0.979, and that of R
from 0.920 to 0.987. Clock nets alone: global-route C slope 0.908 before and
0.964 after, placement C slope 1.119 before and 1.008 after.

.. list-table:: Per layer on ``base_eco2`` (C in fF/um, R in ohm/um)
   :header-rows: 1

   * - Layer
     - Routed
     - Global route
     - Sign-off C
     - Platform C
     - ``rc.tcl`` C
     - Sign-off R
     - Platform R
     - ``rc.tcl`` R
   * - Metal2
     - 1,298 mm
     - 2,394 mm
     - 0.151
     - 0.169
     - 0.114
     - 0.439
     - 2.535
     - 0.625
   * - Metal3
     - 2,024 mm
     - 2,045 mm
     - 0.175
     - 0.183
     - 0.177
     - 0.442
     - 1.543
     - 0.530
   * - Metal4
     - 577 mm
     - 580 mm
     - 0.152
     - 0.166
     - 0.152
     - 0.434
     - 0.631
     - 0.514
   * - Metal5
     - 907 mm
     - 911 mm
     - 0.172
     - 0.086
     - 0.171
     - 0.441
     - 0.684
     - 0.485

Sign-off's values per routed micron and per via come from a fit of its net
totals on the routed lengths and via counts of the layout. Its vias came out
at 20.0 to 20.1 ohm, the platform's are 2 ohm and ``rc.tcl`` takes 14.4 ohm.
Metal1 carries no routing.

Setup at slow in ``func`` was read with the committed SDC on each set of
parasitics, clocks propagated. The last column compares the slack of
sign-off's 1,000 worst endpoints.

.. list-table:: Setup at slow on ``base_eco2``
   :header-rows: 1

   * - Parasitics
     - WNS
     - Endpoint slack against sign-off (mean, spread)
   * - sign-off's SPEF
     - +0.227 ns
     -
   * - flow's SPEF
     - +0.492 ns
     - +0.179 ns, 0.177 ns
   * - flow's SPEF, slow header
     - +0.227 ns
     - -0.018 ns, 0.064 ns
   * - global route, platform values
     - +0.225 ns
     - +0.005 ns, 0.293 ns
   * - global route, ``rc.tcl``
     - +0.384 ns
     - +0.015 ns, 0.154 ns
   * - placement, platform values
     - +0.435 ns
     - +0.027 ns, 0.135 ns
   * - placement, ``rc.tcl``
     - +0.435 ns
     - +0.023 ns, 0.130 ns

On ``base`` sign-off's SPEF gave +0.224 ns, the flow's SPEF +0.586 ns, global
route +0.265 ns before and +0.384 ns after (endpoint spread 0.400 and 0.170
ns), and placement +0.435 and +0.436 ns. The new values halve the spread of
endpoint slack at global route, but its worst slack reads 0.16 ns better than
sign-off's on both layouts, where the platform's values happened to land
within 0.05 ns. Sign-off's worst path in ``u_port0/u_align`` shows why. Its
gates are 1x cells with input edges up to 1.1 ns, and the estimate puts 7 to
11% less capacitance on their nets, so the data path from the clock pin is
0.21 ns shorter. On sign-off's SPEF::

       0.084    1.101    1.072    4.331 ^ u_port0/u_align/_4097_/X (sg13g2_xor2_1)
                                 10.287   data arrival time
                                  0.227   slack (MET)

On the global-route estimate with ``rc.tcl``::

       0.078    1.022    1.024    4.496 ^ u_port0/u_align/_4097_/X (sg13g2_xor2_1)
                                 10.271   data arrival time
                                  0.461   slack (MET)

The platform's values came within 0.04 ns there (+0.265 ns) because they make
short nets heavy. Sign-off's capacitance over theirs is 0.42 (median) for nets
of 0.5 to 2 fF and 0.91 for nets of 20 to 50 fF. Even the flow's own SPEF with
the slow header, identical to sign-off's in every net total, leaves 0.064 ns
of endpoint spread, which is the floor of any comparison of this kind.

Tie cells
---------

The routed layout holds 10,913 tie cells (79,202 um2, 2.72 points of the core
outside the macros). Synthesis leaves one tie cell of each kind in each module
(96 in the netlist), and the floorplan's ``repair_tie_fanout`` then gives
every constant pin a tie of its own: this OpenROAD accepts its ``-max_fanout``
and ignores it. Most of the pins are ``RESET_B`` of flip-flops whose registers
have no reset in the RTL (2,936 in the KES queues, 1,314 in the descriptor
queues, 880 in the burst units and so on). The kit has no flip-flop without a
reset, so each keeps a tied ``RESET_B``. Giving these registers a reset would
change the RTL's function, and sharing the ties serves as well.

The new hook ``flow/hooks/share_ties.tcl``, run before detailed placement,
groups the pins of each constant in the order of a Hilbert curve, at most 8 to
a tie (the Liberty fanout limit) and within 60 um of half perimeter. Each
group keeps one of its ties at the middle of its pins, and the others are
removed before legalisation.

.. list-table:: Tie cells by the pins they drive (pins, ties)
   :header-rows: 1

   * - Pins
     - ``base``
     - With the hook
     - With the hook and ``SYNTH_OPT_HIER``
   * - flip-flop ``RESET_B``, tied high
     - 9,765 on 9,765
     - 9,765 on 1,786
     - 9,751 on 1,757
   * - flip-flop ``D``, tied high
     - 2 on 2
     - 2 on 2
     - 2 on 2
   * - SRAM ``A_BIST_BM``, tied high
     - 512 on 512
     - 512 on 133
     - 512 on 134
   * - SRAM ``A_BM``, tied high
     - 132 on 132
     - 132 on 45
     - 132 on 44
   * - SRAM ``A_DLY``, tied high
     - 10 on 10
     - 10 on 10
     - 10 on 10
   * - SRAM ``A_DIN``, tied low
     - 208 on 208
     - 208 on 44
     - 208 on 44
   * - logic inputs, 402 of them in ``u_kes/u_element[16]`` to ``[24]``
     - 406 on 284
     - 406 on 97
     - 0
   * - tie cells in all
     - 10,913
     - 2,024
     - 1,905

A tie can serve two kinds of pin, so the columns do not add up to the totals.
The ``base`` column is counted on its placement and equals the routed
layout's. Apart from two ``D`` inputs, ``RESET_B`` is the only flip-flop pin
tied. ``SET_B`` does not occur, and scan pins are joined to ``scan_en`` or
stitched. The other 4 logic inputs are ``B_N`` of NOR gates in the SRAM
wrappers of the delay banks.

.. list-table:: Placement (detailed placement, core 3,894,357 um2 of which 984,725 um2 macros)
   :header-rows: 1

   * - Figure
     - ``base``
     - With the hook
   * - tie cells
     - 10,913
     - 2,024
   * - tie cell area
     - 79,202 um2
     - 14,689 um2
   * - standard-cell area
     - 1,600,624 um2
     - 1,536,111 um2
   * - utilization of the core outside the macros
     - 55.01%
     - 52.79%
   * - utilization of the core, macros included
     - 66.39%
     - 64.73%
   * - largest tie fanout, largest half perimeter
     - 15, 165 um
     - 8, 87 um
   * - HPWL after detailed placement
     - 3,861,190 um
     - 3,871,692 um
   * - setup WNS, flow's report
     - +0.54 ns
     - +0.54 ns

The hook was run on ``base``'s resized placement, which a run from the start
with the hook gives unchanged, since nothing before detailed placement sees
it. Its log::

    [INFO FLW-0940] sg13g2_tiehi: 10429 pins on 1891 ties, 8538 removed
    [INFO FLW-0940] sg13g2_tielo: 606 pins on 133 ties, 352 removed

The logic inputs are constants that cross a kept module boundary. The KES
elements past the syndrome load 0 (the last one 1), and the top element's
``delta_next`` is 0, but the elements are kept as modules, so ABC never sees
the constant. ``SYNTH_OPT_HIER = 1`` (``synth -hieropt``) propagates them: a
run from synthesis on gave 78,803 cells against 79,984 and 2,323,124 um2
against 2,338,484 um2 at synthesis, with no tied logic input left. It also
removed 56 registers, and 494 others came out under generated names
(``u_align/a_burst_last[0]`` among them). The comparison with the RTL matches
registers by name, so the option is not proposed until that comparison has
passed on such a netlist.

Not checked
-----------

Neither change has been taken through the clock tree, routing or sign-off. The
fit is from two layouts of one netlist, and its values hold for the
global-route and placement estimates of this design only. The clock tree's and
repair's response to the new values, the router's time with the longer tie
nets (HPWL +0.3%) and the fast-corner hold on the scaled values were not run.
The run with ``SYNTH_OPT_HIER`` read the floorplan's core size from its own
netlist (3,859,093 um2), so its placement figures are not in the table.
``detail_place.tcl`` of ORFS sources the platform's ``setRC.tcl`` itself, so
the detailed placement step reports on the platform's values whatever the
configuration says.