# Possumhaw-USRX

Possumhaw-USRX is the two-port GPON upstream burst receiver of an OLT line
card. Each port aligns PHY bursts on their delimiter, checks BIP-8, decodes
shortened RS(255,239) codewords with a 25-element riBM solver, extracts PLOAMu
and DBRu for the DBA engine and delineates GEM frames, which leave at a fixed
latency of 237 cycles. The block (level `usrx`) is implemented flat in IHP
SG13G2 at 117.5 MHz with ten SRAM macros and a peak-load power grid.

![routed layout](runs/usrx_routed.png)

The routed layout of run `base_eco2`: context memories on the north
and south edges, delay-line and counter memories along the center line,
standard cells shaded by density, the red edge of each macro facing its
logic, and the supply taps on the north and south edges.

## Targets and results

The design is not signed off. The whole sign-off run `full7` ends SIGNOFF OPEN: 29 checks pass, and electrical is open on one macro input that misses its slew limit at the slow corner, as listed in `signoff/pending`. The figures come from the RTL of commit
8edecbd (frozen) and the flow of commit 0d2b09f, built by run `base` and mended by two ECO rounds into
`base_eco2`, and judged by the whole sign-off run `full6`
(`runs/2026-12-20-rtl-freeze.rst`), unless the table names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Latency, fixed for every byte | at most 240 cycles | 237 in all 12 bench runs | `full6` |
| Line rate per port in bursts | at least 1,244 Mb/s | 1,246.2 Mb/s | bench run `workload`, `full6` |
| Setup, every mode and corner | slack at least 0 | met; worst +0.227 ns (`func`, slow), TNS 0 | `full6` |
| Hold, every mode and corner | slack at least 0 | met; worst +0.056 ns (fast), +0.078 ns at slow | `full6` |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | one pin over: `A_BIST_MEN` of port 0's delay bank 1, 0.665 ns against 0.595 at slow (open); capacitance and fanout met | `full6` |
| Clock slew at the typical corner | at most 150 ps | 90 ps | `full6` |
| Port registers | within 300 ps of the clock's mean arrival | worst 121 ps (PHY, slow) | `make port-registers` on `base_eco2` |
| Starting utilization | 53% | 52.9% (64.1% routed, with tree, repair and tie cells) | `base` |
| Static IR drop at the workload | 1.6% per rail | 0.47% on VDD and on VSS at the workload's 135.5 mW | `full6` |
| Supply current density, 1.25 times the workload current | under 70% of the DC limit | worst 57% of that target (a Metal1 rail of VDD); straps and vias under 14% | `make current-density` on `full6` |
| Routing, DRC, LVS | clean, no overflow | no overflow, 0 router violations, 0 antenna; DRC (main deck) and LVS pass | `base`, `full6` |
| Line and branch coverage | 90% | 99.1% of lines, 98.1% of branches | `full6` |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 | `full6` |
| Cells, synthesized | planned 39,600, corrected to 72,000; ceiling 93,000 logic cells | 71,590 logic cells, 11,737 flip-flops | `base` |
| Scan | 16 chains, at most 760 flip-flops | 340 (`pclk`) and 15 of 757; shift passes through all 16 | `base`, `make scan-shift` on `base_eco2` |

## Status

RTL freeze: the RTL of commit 8edecbd. From there an RTL change needs a reason
from a report, a review or a failing test, and coverage runs in CI.

Closed: the specification, interface and review documents; the RTL of every
unit at full size; the reference model and the twelve bench runs, which pass
on the RTL and on both netlists; coverage and mutants, with the remaining
survivors explained in `doc/verification.rst`; constraints for `func` and
`shift`; the flow to GDS with the floorplan and power grid of the
specification, scan chains stitched by location, and two ECO rounds on
sign-off's own parasitics; review cases S2 to S5.

Open: the slew miss at `A_BIST_MEN` of port 0's delay bank 1, which both ECO rounds left (`signoff/pending`). Its driver takes a 1.59 ns edge from the MBIST command bus, and the next ECO round resizes it. The kit's extra DRC rules and the density rules were not run, as the
sign-off tool leaves them out above 10,000 cells. Review case S1 (descriptor
pairing after a core reset or MBIST run) is open in `doc/design_review.rst`,
because its fix needs a frame-time reference at the block's ports.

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
| `make current-density`, `make port-registers` | supply current density, port-register arrivals and utilization |
| `make cases` | bench cases from the reference model |
| `make synth`, `make place`, `make cts`, `make route`, `make final` | flow stages, each saved as a database |
| `make -C flow eco` | ECO stage on the routed database |
| `make signoff` | the flow to GDS, two ECO rounds on sign-off's extraction, the whole sign-off run and the project's own checks |

Tools: the installed `signoff` command (sign-off; only its SIGNOFF PASS signs
the design off), OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3, and the
IHP SG13G2 PDK in `$PDK_ROOT`. `build/` holds every generated file and is not
committed.

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | specification, interface, unit interfaces, floorplan, verification, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | bench, four-state and scan benches, case files written by `model/generate.py` |
| `model/` | Python reference model and case generator |
| `flow/` | ORFS configuration, constraints, floorplan generator, power grid, scan stitching, hooks, ECO stage |
| `signoff/` | sign-off configuration, locked limits, open items |
| `scripts/` | cell report, floorplan, four-state, scan shift, current density and port-register checks, layout picture |
| `runs/` | run table, run records, layout picture |
