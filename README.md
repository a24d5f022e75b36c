# Possumhaw-USRX

Possumhaw-USRX is the two-port GPON upstream burst receiver of an OLT line
card. Each port aligns PHY bursts on their delimiter, checks BIP-8, decodes
shortened RS(255,239) codewords with a 25-element riBM solver, extracts PLOAMu
and DBRu for the DBA engine and delineates GEM frames, which leave at a fixed
latency of 237 cycles. The block (level `usrx`) is implemented flat in IHP
SG13G2 at 117.5 MHz with ten SRAM macros and a peak-load power grid.

![routed layout](runs/usrx_routed.png)

The routed layout of run `base`: context memories on the north
and south edges, delay-line and counter memories along the center line,
standard cells shaded by density, the red edge of each macro facing its
logic, and the supply taps on the north and south edges.

## Targets and results

The design is not signed off. The figures come from run `base` of the RTL
of commit cb6ca3f and the flow of commit b8e8eb1, judged by the whole
sign-off run `full2` (`runs/2026-12-20-second-signoff.rst`), and from the
same layout after the ECO stage, judged by `full4`
(`runs/2026-12-20-eco.rst`), as the table says.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Latency, fixed for every byte | at most 240 cycles | 237 in all 12 bench runs | bench, `full2` |
| Line rate per port in bursts | at least 1,244 Mb/s | 1,246.2 Mb/s | bench run `workload` |
| Setup, slow, `func` | slack at least 0 | +0.235 ns | `full4` |
| Setup, every mode and corner | slack at least 0 | met (worst +0.235 ns) | `full4` |
| Hold, slow and fast | slack at least 0 | +0.037 ns at slow; -0.031 ns at fast on 2 SRAM BIST inputs | `full4`, open |
| Starting utilization | 53% | 52.9% (59.8% routed) | `base` |
| Static IR drop, 1.25 times peak power | 2% per rail (1.6% at the workload) | 0.47% on VDD, 0.49% on VSS at the workload's 136 mW | `full2` |
| Supply current density, 1.25 times peak | under 70% of the DC limit | worst 79% of that target (a Metal1 rail of VSS); grid straps and vias under 15% | `make current-density` on `full2` |
| Routing, DRC, LVS | clean, no overflow | no overflow, 0 router violations, 0 antenna; DRC (main rules) and LVS pass | `base`, `full2` |
| Line and branch coverage | 90% | passed | `full2` |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 | `full2` |
| Cells, synthesized | planned 39,600, corrected to 72,000; ceiling 93,000 logic cells | 71,661 logic cells | `base` |
| Scan | 16 chains, at most 760 flip-flops | 340 (`pclk`) and 15 of 755 or 756 | `base`, scan shift check |

## Status

Closed: the specification, interface and review documents; the RTL of every
unit at full size; the reference model and the twelve bench runs, which pass
on the RTL and on both netlists with the latency and line-rate goals met;
coverage and mutants; constraints for `func` and `shift`; the flow to GDS with
the floorplan and power grid of the specification, scan chains stitched by
location, and an ECO stage; setup in every mode and corner.

Open, each listed in `signoff/pending` with its figure: hold at the fast
corner on two SRAM BIST inputs, clock slew on two pins of the MBIST branch, 32 registers of the two Chien units
that the comparison of the final netlist with the RTL finds different while
the bench passes on both netlists, and one GEM port register 349 ps ahead of
the mean clock arrival. The kit's extra DRC rules and the density rules were
not run. Review cases S1 and S2 in
`doc/design_review.rst` are open. RTL freeze is not declared, because the
crossing at the counter unit's snapshot register calls for one more RTL
change.

## Use

The test command is `make ci`, which `.ci/run` calls. It checks the locked
limits, runs the bench and the mutants under sign-off, runs the flow through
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
| `make signoff` | the flow to GDS and a whole sign-off run |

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
