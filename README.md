# Possumhaw-USRX

Possumhaw-USRX is the two-port GPON upstream burst receiver of an OLT line
card. Each port aligns PHY bursts on their delimiter, checks BIP-8, decodes
shortened RS(255,239) codewords with a 25-element riBM solver, extracts PLOAMu
and DBRu for the DBA engine and delineates GEM frames, which leave at a fixed
latency of 237 cycles. Each port keeps the time of its upstream frame from the
PHY's frame pulse, and descriptors of the bandwidth map are matched to bursts
by frame number and start. The block (level `usrx`) is implemented flat in IHP
SG13G2 at 117.5 MHz with ten SRAM macros and a peak-load power grid.

![routed layout](runs/usrx_routed.png)

The routed layout of run `frame_eco2`: context memories on the north and
south edges, delay-line and counter memories along the center line, standard
cells shaded by density, the red edge of each macro facing its logic.

## Targets and results

The design is signed off: the whole sign-off run `full_frame` on `frame_eco2`
ends SIGNOFF PASS, with 29 checks passed and nothing pending. The figures come
from the RTL and flow of commit 356331e, with the ECO stage of commit 0a1958a,
built by `make layout` (run `frame`, mended by two ECO rounds into
`frame_eco2`) and judged by `full_frame`
(`runs/2026-12-20-closure.rst`), unless the table names another run. Of the
project's own checks, the scan check misses its chain length and the
port-register check misses on two registers (below).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Latency, fixed for every byte | at most 240 cycles | 237 in all 12 bench runs, and in all 48 runs on the final netlist | `full_frame`, `make latency-table` |
| Line rate per port in bursts | at least 1,244 Mb/s | 1,246.3 Mb/s | bench run `workload`, `full_frame` |
| Setup, every mode and corner | slack at least 0 | met, TNS 0; `func` slow +0.079, typical +1.573, fast +2.444 ns; `shift` slow +3.097, typical +5.251, fast +6.484 ns | `full_frame` |
| Hold, every mode and corner | slack at least 0 | met, TNS 0; `func` slow +0.116, typical +0.084, fast +0.045 ns; `shift` the same within 1 ps | `full_frame` |
| Slew, capacitance, fanout | Liberty's limits and 1.0 ns in the SDC | met (19 of 19 items) | `full_frame` |
| Clock slew at the typical corner | at most 150 ps | 105 ps | `full_frame` |
| Port registers | within 300 ps of the clock's mean arrival | missed on 2 GEM registers of port 1 at slow, worst 329 ps (`gem_valid[0]`); every other interface within 255 ps (open) | `make port-registers` on `frame_eco2` |
| Outline | die at most 3,990,000 um2 | 2,514.72 x 1,583.82 um, 3,982,864 um2 | `full_frame` |
| Starting utilization | 53% | 55.3% by the floorplan generator (65.1% of the free core area routed) | `frame` |
| Static IR drop at the workload | 1.6% per rail | 0.49% (5.94 mV) on VDD at the workload's 142.1 mW | `full_frame` |
| Supply current density, 1.25 times the workload current | under 70% of the DC limit | worst 76% of the target (a Metal1 rail of VDD); vias under 15% with the limit read per cut | `make power-report` on `full_frame` |
| Routing, DRC, LVS | clean, no overflow | no overflow, 0 router violations, 0 antenna; DRC (main deck) and LVS pass | `frame`, `full_frame` |
| Line and branch coverage | 90% | 99.3% of lines, 98.3% of branches | `full_frame` |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 | `full_frame` |
| Cells | planned 39,600, corrected to 72,000; ceiling 93,000 logic cells | 73,594 logic cells, 12,400 registers | `full_frame` |
| Scan | 16 chains of at most 760 flip-flops | 16 chains: 340 (`pclk`) and 15 of 798 to 802; over the length (open) | `make scan-shift` on `frame_eco2` |
| MBIST | a fault in any memory is named | each of the ten memories named by its bit with a stuck-at cell planted; clean run passes | `make mbist-fault` on `frame_eco2` |

## Status

RTL freeze: the RTL of commit 356331e, declared again after the frame
reference change (`runs/2026-12-20-frame-reference.rst`). From there an RTL
change needs a reason from a report, a review or a failing test.

Closed: review case S1 and findings A1 to A5 (frame reference and descriptor
matching, with their bench cases); two MBIST faults found on the way (an
access within a cycle of a change of `A_BIST_EN`, and a one-cycle rise of
`core_ready` before the sweep); the slew miss of the first freeze, fixed at
its cause by a 1.0 ns transition limit in the constraints; shared tie cells;
the flow's layer RC fitted to sign-off's extraction; the outline and taps
held from the locked limits; SIGNOFF PASS of the whole run `full_frame`.

Open:
- Port registers. Two GEM output registers of port 1 arrive up to 329 ps
  from the clock's mean at slow, against 300 ps (`make port-registers` on
  `frame_eco2`); the tree step had moved port registers to within 0.2 ns on
  its estimates, and the routed clock came out later. The next ECO round can
  move them to a nearer leaf net as the tree step does.
- Scan chain length. The 16 chains hold 798 to 802 `clk` flip-flops against
  the 760 of review row R13, because the frame reference added about 660
  flip-flops; every chain shifts (`make scan-shift`: 20 of 21, the length
  fails).
- The kit's extra DRC rules and the density rules were not run, as the
  sign-off tool leaves them out above 10,000 cells outside a release run.
- Release 1.0 is not made: sign-off's release run has not been run and no
  tag is set. The hand-off views are built and checked on `frame_eco2`
  (`make handoff handoff-check`: harness within 1.8 ps of flat timing, GDS
  against the LEF's 495 pins), but part of the integration notes' text still
  gives figures of the first freeze's layout `base_eco2`.
- Listed weaknesses: the port-register check uses the sign-off tool's
  internal `clock_arrival::measure`; the main bench does not run under Icarus
  because `apb_prdata` has no reset; the functional side of the `bist_hold`
  rule is held by an assertion that mutants cannot see; snapshot timing of
  the event counters against the ONU word is not defined in the interface
  document; the flow's own final report reads its extraction unscaled, so it
  reads slow-corner setup about 0.27 ns better than sign-off.

## Use

The test command is `make ci`, which `.ci/run` calls. It checks the locked
limits, runs the bench, coverage and the mutants under sign-off, runs the flow through
global placement with its constraint, supply and floorplan checks, and runs
the early sign-off on the placed database.

| Command | Does |
|---|---|
| `make bench`, `make mutants`, `make coverage` | function checks under sign-off |
| `make four-state` | four-state reset simulation in Icarus |
| `make scan-shift` | shift through every chain of the stitched netlist |
| `make power-report`, `make current-density` | static drop per rail and at each tap, and supply current density at 1.25 times the workload's power |
| `make port-registers`, `make latency-table` | port-register arrivals and utilization, and the latency of every gate-level run |
| `make mbist-fault` | MBIST on the final netlist, clean and with a stuck-at cell planted in each memory in turn |
| `make cases` | bench cases from the reference model |
| `make synth`, `make place`, `make cts`, `make route`, `make final` | flow stages of run `frame`, each saved as a database and rebuilt when the checksum of an input changes |
| `make layout` | the flow to GDS and two ECO rounds, each on sign-off's extraction of the layout before it |
| `make signoff` | `make layout`, the whole sign-off run and the project's own checks (`make checks`) |
| `make handoff`, `make handoff-check` | hand-off views of the layout of record and their checks |
| `make release` | `make layout`, sign-off's release run, the project's checks, `make mbist-fault` and the hand-off views |

Tools: the installed `signoff` command (sign-off; only its SIGNOFF PASS signs
the design off), OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3, and the
IHP SG13G2 PDK in `$PDK_ROOT`. `build/` holds every generated file and is not
committed.

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | specification, interface, unit interfaces, floorplan, verification, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | bench, four-state and scan benches, case files written by `model/generate.py` |
| `model/` | Python reference model and case generator |
| `flow/` | ORFS configuration, constraints, floorplan generator, power grid, scan stitching, hooks, ECO stage |
| `signoff/` | sign-off configuration, locked limits, open items |
| `scripts/` | cell report, floorplan, four-state, scan shift, current density, power, latency, MBIST-fault and port-register checks, RC correlation, layout picture; `scripts/handoff/` builds and checks the hand-off views |
| `mk/` | make rules for the hand-off views and the project's verification scripts |
| `runs/` | run table, run records, layout picture |
