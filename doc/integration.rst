Possumhaw-USRX integration
==========================

``usrx`` is delivered to the chip as a hardened block: a flat layout in IHP
SG13G2 with ten SRAM macros, routed on Metal1 to Metal5 under a supply grid on
TopMetal1 and TopMetal2. This manual gives what the chip's top level needs to
place, connect, time and test it. The function, ports and registers are given
in the specification and the interface document.

The views in ``views/``, the pin and clock tables and the supply table come
from layout ``verdict_final`` (RTL of commit 375b72c, the RTL of record, flow
of commit ada4c1b): the views from the parasitics of its sign-off run
``extraction_final``, the supply table from its whole sign-off run
``full_verdict``. The rest of the text's measured figures are
those of release 1.0 (layout ``frame_eco2``, release run ``release_1_0``)
unless they name another layout. The generated tables name the layout and
run they were written from. On ``verdict_final`` the harness read the LEF and
Liberty within 1.6 ps of flat timing at every corner (tolerance 10 ps), and
the GDS matched the LEF's outline and its 495 pins (``make handoff-check``).

Outline and pins
----------------

The cell's origin is its lower left corner, and its outline is the die. Signal
pins sit on the die's edges, on Metal3 at the east and west and on Metal2 at
the north and south. Each is 0.2 um wide and reaches 0.8 um into the block.
The LEF gives every pin's exact place, and the tables below give each bus by
edge, from the same LEF.

.. include:: integration_layout.inc

The block leaves the top no routing layer that is free over its whole area.
Metal1 to Metal5 carry cells and signal wires everywhere, so the LEF
obstructs them over the outline, except for an opening of one spacing around
each pin. TopMetal1 and TopMetal2 carry only the supply grid, and the LEF
obstructs exactly its shapes. The top can route on TopMetal1 between the
block's north-south straps and on TopMetal2 between its east-west straps, and
reach each tap there.

Supply
------

VDD and VSS each enter at the five TopMetal2 taps of the table above, which
are the supply sources of sign-off's drop analysis. Each tap is a 20 um square
pin on an edge strap, VDD on the outer strap and VSS on the inner one, 5 um
apart. The LEF leaves TopMetal1 free under part of every tap, from the tap to
the nearer die edge, so a VSS tap can be reached on TopMetal1 and TopVia2
under the VDD strap.

The drop analysis holds each tap at the supply voltage, so the static drop in
the supply table is the block's own, from its taps to the worst cell pin. It
takes the share given there of the 1.6% drop budget, and the chip grid may use
the rest. The top is judged at 1.25 times the workload's power, at which the
block's drop and the budget both grow by that factor.

The top must feed all ten taps, because the block's drop assumes all ten. At
1.25 times the workload's power each tap draws the current given in the tap
table, and the chip grid must hold every VDD tap at or above, and every VSS
tap at or below, the voltage given there. This leaves the chip grid the drop
in the last column.

.. include:: integration_supply.inc

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode ``func``
     - Mode ``shift``
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk``
     - 117.5 MHz (8.51 ns)
     - 25 MHz (40 ns)
     - 250 ps
     - 50 ps
   * - ``pclk``
     - 50 MHz (20 ns)
     - 25 MHz (40 ns)
     - 600 ps
     - 50 ps

The two clocks are asynchronous. Every crossing inside the block passes a
two-stage synchronizer or a handshake and is bounded to 8.5 ns, so the top
needs no constraint between them.

Each clock has its own tree inside the block. The insertion delay below runs
from the clock pin to the registers' clock pins. The mean at registers and
the SRAM arrivals are taken with an ideal edge at the pin and no derate, as
in the timing models. Sign-off's mean includes its ``sg13g2_buf_4`` driver at
the pin and is the midpoint of the 5% early and late derates. With that driver
on the heavy net behind ``clk`` the registers are clocked later by about the
difference between the two means (see Views). The model's tree path is the
``min_clock_tree_path`` and ``max_clock_tree_path`` of the Liberty view, for
a rising edge.

.. include:: integration_clocks.inc

The flow clocks the SRAMs ahead of the registers, because their inputs need
about 1 ns of hold at the slow corner. After the tree is built, each SRAM clock
pin is moved to the tree net whose arrival lies nearest the register mean less
``USRX_MACRO_CLOCK_ADVANCE`` (0.7 ns). The advance table gives what the routed
layout kept at each corner.

The top should bring its own launching and capturing registers of the block's
ports to the block's mean register arrival. The port budgets count from that
arrival, and the timing models hold the insertion delay in their arcs.

Resets
------

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Both
are active low, asserted asynchronously and released through a two-stage
synchronizer of their own domain, so the top need not align the release with
either clock. The block bounds each assertion to 8.5 ns from the pin with no
hold relation. The timing models also carry the recovery and removal checks of
the first synchronizer stage, which the top may leave untimed.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``rst_n``
     - bursts in flight are lost, outputs are idle, ``bwmap_ready`` is low and
       windows are ignored until the memory sweep ends and the configuration
       is loaded again; APB accesses that need the core end with
       ``apb_pslverr`` until then, within four ``pclk`` cycles for one that
       is waiting as ``rst_n`` falls; counters restart at zero; both ports
       are down until their next frame pulse; an MBIST run ends without done
       or result
   * - ``presetn``
     - ``apb_pready`` is low; the registers return to their reset values; a
       request that the core has taken is carried out and its response is
       dropped; after the release and the end of that request the
       configuration is loaded again, and APB accesses wait until the load is
       acknowledged; the core applies it from the next burst of each port; an
       MBIST run goes on, and STATUS and MBIST_RESULT show its end after the
       release

In the ``shift`` mode ``test_mode`` bypasses both synchronizers, so each
reset then reaches every register of its domain directly.

Port budgets
------------

Each budget is the external delay of a port, counted from the rising edge of
its clock as it reaches the block's registers on average (the mean register
arrival above), not from the edge at the clock pin. An input must be valid at
most the maximum after that edge and may change at the minimum after it. An
output is valid at the maximum after that edge and holds until the minimum.
Sign-off drives each input with an ``sg13g2_buf_4`` and loads each output as
given below.

.. list-table:: Port budgets (sign-off limits)
   :header-rows: 1

   * - Ports
     - Clock
     - Mode
     - Input (min, max)
     - Output (min, max)
     - Load
   * - ``phy<p>_*``
     - ``clk``
     - both
     - 0, 3.4 ns
     -
     - 10 fF
   * - ``bwmap_*``
     - ``clk``
     - both
     - 0, 3.8 ns
     - 0, 3.8 ns
     - 10 fF
   * - ``gem<p>_*``
     - ``clk``
     - both
     -
     - 0, 4.3 ns
     - 20 fF
   * - ``dba<p>_*``
     - ``clk``
     - both
     - 0, 4.3 ns
     - 0, 4.3 ns
     - 20 fF
   * - ``apb_*``
     - ``pclk``
     - both
     - 0, 9.0 ns
     - 0, 9.0 ns
     - 10 fF
   * - ``scan_in[0]``, ``scan_out[0]``
     - ``pclk``
     - ``func``
     - 0, 4.0 ns
     - 0, 4.0 ns
     - 10 fF
   * - ``scan_in[15:1]``, ``scan_out[15:1]``
     - ``clk``
     - ``func``
     - 0, 4.0 ns
     - 0, 4.0 ns
     - 10 fF
   * - ``scan_*``, ``scan_en``
     - as above
     - ``shift``
     - 0, 10.0 ns
     - 0, 10.0 ns
     - 10 fF

The frame inputs are timed with the other ``phy<p>_*`` and ``bwmap_*``
inputs. ``test_mode`` and ``scan_en`` are held at 0 in ``func`` and at 1 in
``shift``, and are not timed. The unread inputs ``apb_pwdata[31:24]`` have no
timing arcs.

Frame pulse and bandwidth map
-----------------------------

Each port keeps the time of its upstream frame from the PHY, and takes a
descriptor from the bandwidth map only for the burst that it belongs to. The
rules below bind the chip's PHY and map source. The specification gives the
tracker and the match in full (sections "Frame reference" and "Descriptor
matching"), and the interface document the outcomes at the ports.

.. list-table::
   :header-rows: 1

   * - Input
     - Rule
   * - ``phy<p>_frame``
     - high for one cycle, together with ``phy<p>_valid``, on the word that
       carries byte 0 of each upstream frame (every 9,720 valid words);
       ignored while ``phy<p>_valid`` is low
   * - ``phy<p>_frame_number[3:0]``
     - the low four bits of that frame's number, read with the pulse
   * - ``bwmap_frame[3:0]``
     - the low four bits of the number of the upstream frame in which the
       allocation starts
   * - ``bwmap_start[15:0]``
     - the allocation's first byte, the one after the burst's PLOu, counted
       from byte 0 of frame ``bwmap_frame``

A port is up from its first pulse after a ``clk`` reset and down after 64
cycles without a valid word. A single pulse away from the expected word is
counted as a frame slip (EVENT_SLIP) and moves nothing. A new frame time is
taken only when a second pulse confirms it one frame later.

A rising window takes the first of the three oldest descriptors in its
port's queue whose frame and start match the port's frame and position,
within the match range R and the late margin L of FRAME_MATCH (reset values
24 and 8 bytes), and whose burst, at most L bytes late, can have raised it,
or else the first of the two oldest that matches. Every burst takes its own
descriptor while its window lies at most e bytes ahead of the latest point
that the interface allows and it arrives at most L bytes late, with L + e at
most 13 and R at least 18 + e. At the reset values e is 5 bytes. A head
whose burst has passed, or any descriptor of a port that is down, is
discarded and counted, so a down port never holds ``bwmap_ready``. The map
source must keep to these rules:

- the descriptors of a port are offered in order of frame and start;
- they are offered at most 7 frames ahead of the port's bursts;
- each burst carries exactly one allocation, so an ONU's allocations are
  granted in bursts of their own;
- a port is offered at most 9 descriptors ahead of its windows, 8 for its
  queue and 1 for the intake buffer, and a tenth is dropped and counted.

Test
----

Every flip-flop is a scan flip-flop on one of 16 chains, from ``scan_in[i]``
to ``scan_out[i]``. On ``verdict_final``, chain 0 holds the 401 ``pclk``
flip-flops and chains 1 to 15 hold 797 or 798 ``clk`` flip-flops each, 12,367
in all, as stitched at placement, and ``make scan-shift`` shifts through
every one.
No chain mixes the clocks or ends on the first stage of a synchronizer.

The chains are within the specification's bound of 800 flip-flops a chain,
and chains 1 to 15 differ by at most one flip-flop. At 25 MHz a pattern is
shifted in 32 us.

To shift, ``test_mode`` and ``scan_en`` are held at 1, which opens every
clock gate through its test enable and bypasses the reset synchronizers, and
both clocks run at up to 25 MHz. Capture with ``scan_en`` at 0 and
``test_mode`` at 1 is not a signed-off mode. The order of the flip-flops in
each chain is not part of these views.

The ten SRAMs are tested by the block's own MBIST (March C-), run from APB.
A write of 1 to MBIST_CONTROL (0x014) starts it while the core is ready.
STATUS (0x010) shows MBIST running in bit 1, done in bit 2 and failed in bit
3, and MBIST_RESULT (0x018) gives the fail bit of each memory. A run takes
10,246 ``clk`` cycles, after which the ports are swept and made ready as after
a ``clk`` reset, with the configuration kept. The macros' own BIST pins are
driven by the MBIST controller and are not brought out.

Views
-----

``make handoff`` writes the views into ``build/handoff`` from the variant's
``6_final.odb`` and ``6_final.gds`` and the parasitics of a sign-off run
(make variables ``HANDOFF_VARIANT`` and ``HANDOFF_SPEF``). It first checks
that the run read this variant's database with the same contents, and takes
the mode constraints as the run read them. ``make handoff-check`` then runs
the checks below, and ``make handoff-doc`` copies the generated tables of
this manual into ``doc/``. ``make power-doc`` writes the supply tables into
``doc/`` from the sign-off run given by ``SIGNOFF_RUN``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``usrx.gds``
     - the layout as streamed for sign-off, with filler cells and the SRAMs
   * - ``usrx.lef``
     - abstract: outline, pins at their places, VDD and VSS on the ten taps,
       obstructions as above, antenna gate and diffusion areas of each pin
   * - ``usrx_slow.lib``, ``usrx_typ.lib``, ``usrx_fast.lib``
     - timing models of mode ``func`` at 1.08 V 125 C, 1.20 V 25 C and
       1.32 V -40 C, one corner a session
   * - ``usrx.v``, ``usrx_pg.v``
     - netlist of the layout, without and with supply pins
   * - ``usrx_slow_1p08V_125C.spef``, ``usrx_typ_1p20V_25C.spef``,
       ``usrx_fast_1p32V_m40C.spef``
     - sign-off's extraction at each corner
   * - ``usrx_func.sdc``, ``usrx_shift.sdc``
     - the mode constraints, written out on the built tree with every corner
       loaded; they source nothing
   * - ``manifest.json``
     - the variant, the sign-off run and a hash of every source file

The timing models are written by OpenROAD's ``write_timing_model`` from the
routed netlist with the sign-off parasitics and propagated clocks, and
``scripts/handoff/model.py`` then sets the cell area to the outline and turns
VDD and VSS into supply pins. Every input with a timed path has a setup and a
hold check to its clock, the resets included (the recovery and removal of
their first synchronizer stage), every output has a clock-to-output arc, and
every pin has its capacitance. The insertion delay lies inside the arcs, and
``clk`` and ``pclk`` carry their shortest and longest tree paths. The models
are written from the ``func`` constraints without the port environment, so
that no driver at a clock pin adds to every arc. ``write_timing_model``
applies no derate and no clock uncertainty, so the top applies its own to the
block's arcs, as to its own cells.

The models take a sharp edge at the clock pins, while the nets behind them
are heavy, as the pin capacitance of ``clk`` and ``pclk`` in the Liberty
views shows. The top must drive each clock pin from a strong buffer close to
it, or time the block's ports flat with ``usrx.v`` and the SPEF. A weak
driver slows the block's first tree stage in a way that the scalar arcs do
not follow. With
sign-off's ``sg13g2_buf_4`` at both clock pins, the flat netlist's ``clk``
arcs move by about the difference between the sign-off mean and the mean at
registers, and the models with the same driver read less at the slow
corner (125 ps less on the earlier layout ``base_eco2``; not measured on this
one). Setup at the inputs and hold at the outputs then
read pessimistic, while hold at the inputs and setup at the outputs read
optimistic by that much. ``make handoff-check`` does not measure this.

The port budgets in the hand-off SDCs count from one reference register of
each clock, chosen as in sign-off with every corner loaded and named in the
SDCs by ``-reference_pin``. Its arrival lies within 2.1 ps of its
clock's mean arrival at every corner.

Checks
~~~~~~

Each check is a script of the project and fails on a bad input. The results
are from ``make handoff-check`` on layout ``frame_eco2`` with the
parasitics of sign-off run ``extraction_final``.

.. list-table::
   :header-rows: 1

   * - Check
     - What it compares
     - Result
   * - ``scripts/handoff/check_sdc.py``
     - each hand-off SDC sources and names no helper, reads back into the
       layout without a warning, and is written again unchanged
     - ``func`` and ``shift`` pass
   * - ``scripts/handoff/harness.py``
     - a top netlist that holds ``usrx`` with its ports brought out, read
       from the LEF and one Liberty view, against the routed netlist with the
       sign-off SPEF at the same corner: the same ports and directions in
       layout, LEF and Liberty, an arc for each check that the netlist times
       and no other, and the setup and hold requirement of every input and the
       clock-to-output time of every output, for both data edges, with no
       external delay and the sign-off loads, within 10 ps
     - 1,920 values a corner pass, the worst 1.8 ps from
       flat timing (``gem0_sof`` rising, clock-to-output at slow)
   * - ``scripts/handoff/check_gds.py``
     - the GDS's top cell and bounding box against the LEF's name and SIZE,
       each LEF pin shape against the pin shapes and labels of its layer in
       the GDS and each GDS label against the LEF, and each supply source of
       the sign-off limits against the LEF's supply pins
     - the outline, 495 pins with 503 shapes and as many
       labels, and 10 taps pass
   * - the generated tables
     - ``doc/integration_layout.inc`` and ``doc/integration_clocks.inc``
       against the tables written from the views
     - equal

The output tables take the net inside the block as one lumped load, which
leaves out that net's resistance to the load outside. An output with a long
net inside, such as a scan output, therefore reads its clock-to-output a few
picoseconds early in the models, and the tolerance of 10 ps is set for that.

Not covered
~~~~~~~~~~~

- The GDS holds filler cells but no metal or Activ fill, and the timing
  was extracted without fill. The kit's density rules, run once on the
  earlier layout ``frame_eco2`` (sign-off with ``density = true``, run
  ``drc_extra``), fail for that reason: global Activ and Metal1 to Metal5
  density under 35%, TopMetal1 and TopMetal2 under 25%, and Metal2 to
  Metal5 under 25% in 18 windows of 800 um each. The chip's fill step must
  bring the block's area to these densities, and the top's timing should
  allow for the coupling that fill adds.
- Of the kit's DRC rules, the release run ran the main deck only, since the
  tool leaves the extra rules out above 10,000 cells, also at a release.
  The extra rules, run once on the earlier layout of the same name in the
  same run ``drc_extra``, gave no marker, but were not run on the released
  layout.
- The LEF gives each pin's antenna gate and diffusion area but no metal area
  inside the block, so the top's antenna check sees only its own wires.
- No model is written for ``shift``, and capture in test mode is not timed.
- The LEF was not used by a router, and no DRC or LVS of a top with these
  views was run. ``usrx_pg.v`` was not compared with the GDS by LVS here.
  Sign-off's LVS of run ``release_1_0`` compared its own netlist of the
  layout.
- The SPEF files are byte copies of sign-off's extraction and were not read
  into the harness.
- The order of the scan chains is not part of the views.
