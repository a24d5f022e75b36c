Possumhaw-USRX floorplan
========================

The block is placed flat in a rectangular die, 1.6 times as wide as it is
tall, with port 0 in the south half and port 1 in the north half as mirror
images. Ten SRAM macros line the south and north core edges and the center
line. Signals route on Metal1 to Metal5, and the supply grid uses Metal1,
Metal5 over the macros, TopMetal1 and TopMetal2. ``flow/floorplan.py`` holds
the die outline, places the macros, pins and supply taps, and checks that the
synthesized netlist fits. ``flow/pdn.tcl`` builds the grid.

The die figures below come from the synthesized netlist of the frozen RTL
(run ``base``). Figures marked as estimates come from vectorless power, and
the run records give the measured ones.

Die
---

The die is 2,514.72 x 1,583.82 um (3,982,864 um2). The outline was fixed at
RTL freeze, and the supply taps and the die area goal of the locked limits
(at most 3,990,000 um2) were set on it, so it no longer follows the netlist.
At the freeze the core was sized for a starting utilization of 53%, taken as
the standard-cell area after scan over the core area less the macros and their
halos:

    core area = macro and halo area + (cell area + scan allowance) / 0.53

The cell area leaves out the buffers that ABC inserts, since the floorplan
step removes them. The scan allowance is the area that every flip-flop gains
when it becomes its scan twin (14.5 um2 for ``sg13g2_dfrbpq_1``). Height and
width followed from the aspect ratio of 1.6, rounded up to the row height
(3.78 um) and the site width (0.48 um). The core sits 10.08 um inside the die
on the east and west and 11.34 um on the north and south, so that its corner
lies on both grids.

.. list-table::
   :header-rows: 1

   * - Figure (estimate)
     - Value
   * - standard cells, without ABC buffers
     - 1,267,610 um2
   * - scan allowance, 11,737 flip-flops
     - 170,365 um2
   * - macros and halos inside the core
     - 1,174,641 um2
   * - core
     - 2494.56 x 1561.14 um
   * - die
     - 2514.72 x 1583.82 um
   * - utilization as defined above
     - 52.9%

The tree, timing repair and tie cells took the frozen netlist from 52.9% to
64.1% of the free core once routed, a growth of about a fifth. A netlist that
needs more than 58% at the start would route at about 70%, so
``floorplan.py`` stops above 58%, and also when the die exceeds the area goal
of the limits or the macro rows no longer fit in the core.

The frame reference then added about 1,950 logic cells and 660 flip-flops in
the same outline, and release 1.0 started at 55.3%. Release 1.1 replaces 4,846
hold multiplexers by 64 clock gates (specification, section Clocks, resets and
modes) and starts at 52.1%: 1,237,059 um2 of standard cells and 179,988 um2 of
scan allowance for 12,400 flip-flops (run ``gate``).

Macros
------

Every macro has its pins on one long edge, which faces its logic. A halo of
20 um on the pin edge and 10 um on the other edges is held by a hard placement
blockage, and rows are cut 10 um from every macro. Row pieces narrower than
100 um are removed, because they would fall between TopMetal1 straps. Macros
are placed on the site and row grid and are found by master name and by the
``u_port<p>`` and ``_ram<n>`` parts of their instance paths.

.. list-table::
   :header-rows: 1

   * - Macros of port 0
     - Place
     - Orientation
   * - context banks 0 and 1
     - on the south core edge, east-justified, bank 1 at the east, 40 um apart
     - MX, pins north
   * - delay-line banks 0 and 1
     - below the center line, from 150 um east of the west core edge, 20 um apart
     - R0, pins south
   * - counter memory
     - below the center line, east-justified
     - R0, pins south

Port 1 mirrors port 0 about the center line: its context banks are R0 on the
north edge and its strip macros MX. The two strips are at least 20 um apart,
and their halo blockages meet at the center line.

The west channel is 150 um. The channel west of the counter memories takes the
rest of the width, about 700 um at the present size, where the plan expected
about 220 um. The logic came out about 1.8 times larger than planned, which
widened the die by about 500 um.

Pins
----

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Layer
     - Place
   * - ``phy0_*``
     - west
     - Metal3
     - south half
   * - ``phy1_*``
     - west
     - Metal3
     - north half
   * - ``clk``, ``rst_n``
     - west
     - Metal3
     - at the center line
   * - ``gem0_*``, ``dba0_*``
     - east
     - Metal3
     - between the context banks and the strip of port 0
   * - ``gem1_*``, ``dba1_*``
     - east
     - Metal3
     - between the strip and the context banks of port 1
   * - ``bwmap_*``, ``apb_*``, ``pclk``, ``presetn``
     - north
     - Metal2
     - west of the context banks, above the shared logic
   * - ``scan_*``, ``test_mode``
     - south
     - Metal2
     - west of the context banks

Pins are spaced two tracks apart (0.84 um on Metal3, 0.96 um on Metal2). The
order of the pins along each stretch of edge was fixed at RTL freeze, and the
frozen pins are centered in their stretch as they were then. Ports added since
go next to a pin of their interface, and only the frozen pins beyond them, on
that side, move by the room they take.

.. list-table::
   :header-rows: 1

   * - Added ports
     - Place
     - Frozen pins moved
   * - ``phy0_frame``, ``phy0_frame_number[3:0]``
     - north of ``phy0_window``
     - none
   * - ``phy1_frame``, ``phy1_frame_number[3:0]``
     - north of ``phy1_window``
     - none
   * - ``bwmap_frame[3:0]``
     - west of ``bwmap_valid``
     - ``pclk`` and ``presetn``, 3.84 um west

The generator accepts the netlist with or without the added ports. It stops on
a port that is neither in the frozen order nor among the added ports, on a
frozen port whose width changed, and on any port that it has not placed.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width and pitch
     - Use
   * - TopMetal2
     - east-west
     - 20 um, 5 um apart
     - one VDD and one VSS edge strap along each of the south and north core edges
   * - TopMetal2
     - east-west
     - 10 um, 6 um apart, 120 um pitch
     - straps across the core, clear of the edge straps by at least 10 um
   * - TopMetal1
     - north-south
     - 10 um, 4 um apart, 90 um pitch
     - straps over the full height, across the macros
   * - Metal5
     - east-west
     - 2 um, 2 um apart, 16 um pitch
     - straps over each macro, crossing its Metal4 pins ``VDD!``, ``VDDARRAY!`` and ``VSS!``
   * - Metal1
     - east-west
     - 0.44 um
     - standard-cell rails, joined to TopMetal1 by stacks of at most four cuts a level

VDD and VSS each enter at five TopMetal2 block pins, 20 um long, on the edge
straps: three on the north edge and two on the south edge, each VSS tap 30 um
east of its VDD tap. Their centers are the ``[power]`` sources of the locked
limits, which sign-off feeds in its drop analysis.

.. list-table::
   :header-rows: 1

   * - Net
     - North edge (x at y)
     - South edge (x at y)
   * - VDD
     - 419.04, 1257.12, 2095.20 at 1561.48 um
     - 838.08, 1676.16 at 22.34 um
   * - VSS
     - 449.04, 1287.12, 2125.20 at 1536.48 um
     - 868.08, 1706.16 at 47.34 um

The taps were placed at one sixth, one half and five sixths (north) and one
third and two thirds (south) of the die as it stood before the frozen netlist
widened it by 0.48 um (2,514.24 um), and they stay where they were locked.
``floorplan.py`` reads them from the limits and writes the grid step's hook,
which puts a pin under each point and stops if the point is not on the center
line of its net's edge strap. ``scripts/check_floorplan.py`` compares the supply pins of
the layout with the limits.

The straps are sized for the peak current first. The power is an estimate:
OpenROAD gives 285 mW at the typical corner with vectorless activity of 0.2
at the inputs, of which 36 mW is SRAM. The grid is sized for 300 mW
(250 mA), and for current density at 1.25 times that, 312 mA.

A resistive model of the TopMetal mesh, loaded evenly over the core and fed
at the ten taps, gives the figures below. Taps are assumed ideal.

.. list-table::
   :header-rows: 1

   * - Figure (estimate, 1.25 x 300 mW)
     - Current
     - Per um of width
     - 70% of the DC limit
   * - south tap, each
     - 71 mA
     -
     -
   * - north tap, each
     - 57 to 59 mA
     -
     -
   * - edge strap beside a south tap
     - 45 mA
     - 2.3 mA/um
     - 11.2 mA/um
   * - TopMetal1 strap, worst
     - 13.8 mA
     - 1.4 mA/um
     - 10.5 mA/um
   * - Metal1 rail to one stack
     - 0.04 mA
     - 0.1 mA/um
     - 0.7 mA/um

A south tap carries about a quarter more than a north one, since two taps
serve the south half against three. Its edge strap needs 4 um to stay under
70% of the limit, so the width of 20 um is set by the drop. The static drop
at 300 mW is 7.3 mV in the TopMetal mesh, of which most lies along the
TopMetal1 straps, and about 0.8 mV in the stacks and rails, so 8.1 mV in all
against the budget of 19.2 mV (1.6% of 1.2 V). TopMetal straps of 6 um gave
10.3 mV in the mesh, which left too little room for a power that is not yet
measured.

Each SRAM draws at most 10 mA at the fast corner when accessed in every cycle.
Its Metal5 straps each carry about 1 mA (0.5 mA/um against 1.4 mA/um), and
every crossing with a Metal4 pin has several Via4 cuts.

The grid is built at the floorplan, before placement, and is not reduced
later.

Scan
----

``scan_replace`` swaps every flip-flop for its scan twin in the floorplan
hook, before the grid, because it crashes on IHP once the grid exists. The
same hook joins every scan enable to ``scan_en``. After global placement,
``flow/hooks/scan_chains.tcl`` stitches 16 chains by location with
``flow/scan_stitch.tcl``. Chain 0 holds the 392 ``pclk`` flip-flops, and the
``clk`` flip-flops are cut by x into 15 strips of equal count (797 or 798
each), each ordered along a serpentine. The first stage of every synchronizer
is placed right ahead of its second stage, so no chain ends on one. The chain
lengths and order are written to ``scan_chains.txt`` in the results folder.
Scan ports of chain 0 are timed against ``pclk`` and the others against
``clk``, at half a ``clk`` period in ``func`` and at the scan budget of 10 ns
in ``shift``.

Transition limit
----------------

Every net is held to edges of 1.0 ns by ``set_max_transition`` in the
``func`` and ``shift`` constraints, which the flow reads through its own
constraints. With the repair margin of 35%, the flow aims at 0.65 ns. Pins
with a tighter Liberty limit keep it.

The SRAM inputs accept edges of 0.595 ns at slow, the end of their
characterized range. The gate in front of such a pin is often a 1x gate of the
collar or the wrapper, and repair sizes it for its own net only. At slow, the
output edge of a 1x NOR, NAND or AOI gate loaded with 10 to 30 fF grows by
0.16 to 0.23 ns for every nanosecond of its input edge, so the limit for every
other net is the input edge that such a gate still turns into 0.595 ns at the
pin. The worst such pin at RTL freeze was ``A_BIST_MEN`` of port 0's delay
bank 1. Its ``sg13g2_nor2b_1`` took an edge of 1.59 ns from the MBIST command
bus and gave 0.50 ns, which the wire to the pin turned into 0.665 ns. By the
gate's Liberty table, an input edge of about 1.15 ns would have given 0.595 ns
at the pin, and one of 1.0 ns gives about 0.57 ns. The period does not bind
tighter: 1.0 ns is 12% of 8.51 ns, and a 1x gate at slow is 0.13 to 0.16 ns
slower behind a 1.0 ns edge than behind a 0.3 ns one. The limit is the same in
``shift``, since the SRAM pins are.

Flow
----

``make -C flow <target>`` runs OpenROAD-flow-scripts with ``flow/config.mk``
and writes everything under ``build/flow``.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``synth``
     - hierarchical netlist, flip-flops named after their registers
   * - ``cells``
     - cell count and area by module (``scripts/cell_report.py``)
   * - ``floorplan``
     - die, macros, pins, rows, grid and scan flops
   * - ``place``
     - global placement, repair and detailed placement, each saved
   * - ``check``
     - ``scripts/check_floorplan.py`` on the placed database
   * - ``cts``, ``route``, ``final``
     - clock tree with repair on the built tree, routing, finishing
   * - ``ci``
     - a variant placed without timing, then the checks of constraints,
       supplies, grid, macros and pins

The tree step's hook (``flow/hooks/post_cts.tcl``, with the procedures of
``flow/clock_tree.tcl``) works on the tree builder's result, on the flow's
estimates at slow, in this order:

- a clock gate whose output loads lie more than 300 um away gets a
  ``sg13g2_buf_16`` beside it that drives them. The tree builder gives a gate's
  far sinks a tree rooted at their centroid and leaves the gate to drive the
  wire there; for the solver gates that wire is about 840 um to the ten store
  gates;
- the latency balancing's chains of delay buffers are shortened, from the root
  down, so that the sinks below each chain come at the mean arrival of the
  driven gates' sinks; the balancing had padded every branch to the gate's
  unbuffered wire;
- registers hung on upper tree nets far from their driver, and port registers
  more than 0.2 ns from the mean arrival, move to a leaf net of their own tree
  near the mean;
- the SRAM clock pins move to nets that reach them 0.7 ns ahead of the mean,
  for hold at their inputs;
- setup and hold repair on the built tree, with the constraints read again.

A stage is built again when the content of what it reads has changed, not its
date, so a fresh checkout reuses every result. Beside each result the flow
keeps the checksums of the result before it, of ``config.mk``, of the files
that ``config.mk`` names for that stage (RTL, SDC, hooks, floorplan files) and
of the files that the hooks source. A stage whose checksums differ is removed
with every stage after it, and the results left are dated after their inputs
so that ORFS, which compares dates, keeps them. A change to ``config.mk``
rebuilds from synthesis. The copy of the flow's SDC that ORFS makes at
synthesis is refreshed, so a changed constraint rebuilds from the netlist's
database (``1_synth.odb``) without a new synthesis.
