Possumhaw-USRX floorplan
========================

The block is placed flat in a rectangular die, 1.6 times as wide as it is
tall, with port 0 in the south half and port 1 in the north half as mirror
images. Ten SRAM macros line the south and north core edges and the center
line. Signals route on Metal1 to Metal5, and the supply grid uses Metal1,
Metal5 over the macros, TopMetal1 and TopMetal2. ``flow/floorplan.py``
derives the die, the macro places and the pin places from the synthesized
netlist, and ``flow/pdn.tcl`` builds the grid.

The die figures below come from the synthesized netlist of the frozen RTL
(run ``base``). Figures marked as estimates come from vectorless power, and
the run records give the measured ones.

Die
---

The core is sized for a starting utilization of 53%, taken as the standard-cell
area after scan over the core area less the macros and their halos:

    core area = macro and halo area + (cell area + scan allowance) / 0.53

The cell area leaves out the buffers that ABC inserts, since the floorplan
step removes them. The scan allowance is the area that every flip-flop gains
when it becomes its scan twin (14.5 um2 for ``sg13g2_dfrbpq_1``). Height and
width follow from the aspect ratio, and are rounded up to the row height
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

If the logic were too small for the macro rows, the width would be set by the
double strip (about 2010 um) and the utilization would fall below 53%.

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

Pins are spaced two tracks apart (0.84 um on Metal3, 0.96 um on Metal2) and
centered in their stretch of edge. A port that matches no interface stops
``floorplan.py``.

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
straps: three on the north edge at 1/6, 1/2 and 5/6 of the die width and two
on the south edge at 1/3 and 2/3. Each VSS tap is 30 um east of its VDD tap.
The post-grid hook writes the tap centers as ``[power]`` sources for
sign-off into ``build/flow/floorplan/<variant>/usrx.power.toml``, and
``make -C flow sources`` copies that file to ``flow/usrx.power.toml``.
``make -C flow check`` fails while the committed file and the layout differ,
which happens whenever the die moves.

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
``flow/scan_stitch.tcl``. Chain 0 holds the 340 ``pclk`` flip-flops, and the
``clk`` flip-flops are cut by x into 15 strips of equal count (757
each), each ordered along a serpentine. The first stage of every synchronizer
is placed right ahead of its second stage, so no chain ends on one. The chain
lengths and order are written to ``scan_chains.txt`` in the results folder.
Scan ports of chain 0 are timed against ``pclk`` and the others against
``clk``, at half a ``clk`` period in ``func`` and at the scan budget of 10 ns
in ``shift``.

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
