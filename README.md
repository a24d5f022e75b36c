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

The routed layout `frame_eco2`: context memories on the north and south
edges, delay-line and counter memories along the center line, standard cells
shaded by density, the red edge of each macro facing its logic.

## Release 1.0

Release 1.0 (tag `v1.0`) is signed off: sign-off's release run
`release_1_0` (`signoff run signoff/usrx.toml --release`) on commit 4315124
ends SIGNOFF PASS, with 31 checks passed and nothing pending
(`runs/2026-12-21-release.rst`). The layout is run `frame` (RTL of commit
356331e) mended by two ECO rounds into `frame_eco2` with the ECO stage of
commit 0be5a93, built by `make layout`; the hand-off views in `views/` are
held to the views rebuilt from it. The tagged commit adds to 4315124 only
records, documents and two make targets: the release target's sign-off call
no longer asks to write the record file, which a release may not, and
`make drc-extra` runs the kit's extra and density rules. The steps of
`make release` ran one by one in this checkout, not as one command from a
clean checkout. The table gives the release run's figures unless it names
another. One of the project's own checks misses: the starting utilization is
above the specification's (below).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Latency, fixed for every byte | at most 240 cycles | 237 in all 12 bench runs, and in all 48 runs on the final netlist | `release_1_0`, `make latency-table` |
| Line rate per port in bursts | at least 1,244 Mb/s | 1,246.3 Mb/s | bench run `workload` |
| Setup, every mode and corner | slack at least 0 | met, TNS 0; `func` slow +0.078, typical +1.572, fast +2.443 ns; `shift` slow +3.097, typical +5.251, fast +6.484 ns | `release_1_0` |
| Hold, every mode and corner | slack at least 0 | met, TNS 0; `func` slow +0.115, typical +0.083, fast +0.051 ns; `shift` the same within 1 ps | `release_1_0` |
| Slew, capacitance, fanout | Liberty's limits and 1.0 ns in the SDC | met (19 of 19 items) | `release_1_0` |
| Clock slew at the typical corner | at most 150 ps | 105 ps | `release_1_0` |
| Port registers | within 300 ps of the clock's mean arrival | met; worst 228 ps (PHY, slow); GEM skew 141 ps | `make port-registers` on `frame_eco2` |
| Outline | die at most 3,990,000 um2 | 2,514.72 x 1,583.82 um, 3,982,864 um2 | `release_1_0` |
| Starting utilization | at most 53.0% | 55.3% by the floorplan generator, missed (open until release 1.1); 65.1% of the free core area routed | `frame`, `make port-registers` |
| Static IR drop at the workload | 1.6% per rail | 0.50% (5.94 mV) on VDD at the workload's 142.2 mW | `release_1_0` |
| Supply current density, 1.25 times the workload current | under 70% of the DC limit | worst 76% of the target (a Metal1 rail of VDD); vias under 15% with the limit read per cut | `make power-report` on `release_1_0` |
| Routing, DRC, LVS | clean, no overflow | 0 router violations, 0 antenna; DRC (main deck) and LVS pass | `release_1_0` |
| Line and branch coverage | 90% | 99.3% of lines, 98.3% of branches | `release_1_0` |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 | `release_1_0` |
| Cells | planned 39,600, corrected to 72,000; ceiling 93,000 logic cells | 73,594 logic cells, 12,400 registers | `release_1_0` |
| Scan | 16 chains of at most 800 flip-flops, `clk` chains within one (corrected bound, review row R13) | 16 chains: 392 (`pclk`) and 15 of 797 or 798 | `make scan-shift` on `frame_eco2` |
| MBIST | a fault in any memory is named | each of the ten memories named by its bit with a stuck-at cell planted; clean run passes | `make mbist-fault` on `frame_eco2` |
| Hand-off views | agree with flat timing | LEF and Liberty within 1.8 ps of flat timing at every corner (tolerance 10 ps); GDS against the LEF's 495 pins; SDCs read back | `make handoff-check` on `frame_eco2` |

## Status

RTL freeze: the RTL of commit 356331e, declared after the frame reference
change (`runs/2026-12-20-frame-reference.rst`).

Closed: review case S1 and findings A1 to A5 (frame reference and descriptor
matching, with their bench cases); the port registers, by a leaf buffer in
the ECO stage for a port register hung on an upper clock net; the hand-off
views, their checks, the integration notes (`doc/integration.rst`) and the
committed LEF and Liberty files; the peak-workload drop and current-density
report with the current at each tap; release 1.0 by sign-off's release run;
the scan chain length, whose bound is 800 flip-flops a chain (a corrected
bound, see the design review, row R13).

Open:
- Starting utilization. Release 1.0 starts at 55.3% against the
  specification's at most 53.0% and misses it. The frame reference added
  about 1,950 logic cells and 660 flip-flops after the outline was fixed,
  and the outline and the ten supply taps are held by the chip floorplan.
  It stays open until release 1.1 closes it. `make port-registers` fails on
  it, so `make signoff` and `make release` end with a failed project check.
- Fill. The GDS holds no metal or Activ fill. The kit's density rules,
  run once on the earlier layout of the same name (run `drc_extra`), fail
  on global Activ, Metal1 to Metal5 and TopMetal1 and TopMetal2 density and
  on Metal2 to Metal5 in 800 um windows; fill is left to the chip, and the
  timing was extracted without it.
- The kit's extra DRC rules, which the tool leaves out above 10,000 cells,
  also at a release, were run once on the earlier layout of the same name
  (run `drc_extra`, 3 h 53 min): no marker in any of their six parts, but
  not on the released layout.
- Listed weaknesses: the port-register check uses the sign-off tool's
  internal `clock_arrival::measure`; the main bench does not run under Icarus
  because `apb_prdata` has no reset; the functional side of the `bist_hold`
  rule is held by an assertion that mutants cannot see; snapshot timing of
  the event counters against the ONU word is not defined in the interface
  document; the flow's own final report reads its extraction unscaled, so it
  reads slow-corner setup about 0.27 ns better than sign-off; descriptors
  exactly at the match-range and late-margin boundaries are not tested; the
  ECO stage repeats the tree step's search for port registers instead of
  sharing it, since a change to the tree step would rebuild the layout from
  the tree onward.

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
| `make layout` | the flow to GDS and two ECO rounds, each on sign-off's extraction of the layout before it, and the extraction of the last; each kept while its inputs' checksums are unchanged |
| `make signoff` | `make layout`, the hand-off views, the whole sign-off run and the project's own checks (`make checks`) |
| `make handoff`, `make handoff-check` | hand-off views of the layout of record and their checks |
| `make views`, `make handoff-doc`, `make power-doc` | copy the LEF and Liberty views to `views/`, and write the integration notes' pin, clock and supply tables |
| `make drc-extra` | the kit's extra DRC rules and density rules on the layout of record, which sign-off leaves out above 10,000 cells (about four hours) |
| `make release` | `make layout`, the hand-off views, sign-off's release run, the project's checks, `make mbist-fault` and `make handoff-check` |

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
| `views/` | hand-off LEF and Liberty models, written by `make views` from `make handoff` |
| `runs/` | run table, run records, layout picture |
