# Possumhaw-USRX

Possumhaw-USRX is the two-port GPON upstream burst receiver of an OLT line
card. Each port aligns PHY bursts on their delimiter, checks BIP-8, decodes
shortened RS(255,239) codewords with a 25-element riBM solver, extracts PLOAMu
and DBRu for the DBA engine and delineates GEM frames, which leave at a fixed
latency of 237 cycles. The block (level `usrx`) is implemented flat in IHP
SG13G2 at 117.5 MHz with ten SRAM macros and a peak-load power grid.

![placed layout](runs/usrx_placed.png)

The picture shows the placed database of the run named in the table below:
context memories on the north and south edges, delay-line and counter memories
along the center line, standard cells shaded by density, and the red edge of
each macro facing its logic.

## Targets and results

Bench figures come from the RTL of commit 4358e4c and the cases of that
commit; placement figures from run `abc0` on the RTL of commit 33bd3f8, which
differs from the current RTL only in Icarus-compatible forms proven
equivalent. The run records are in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Latency, fixed for every byte | at most 240 cycles | 237 in all 12 bench runs | bench, `make bench` |
| Line rate per port in bursts | at least 1,244 Mb/s | 1,246.15 Mb/s | bench run `workload` |
| Setup at slow, `func`, after placement | WNS at least -0.43 ns (5% of 8.51 ns) | -0.10 ns (TNS -0.10 ns) | `runs/2026-12-20-first-placement.rst` |
| Setup and hold at slow and fast, extracted | slack at least 0 | not run yet | |
| Starting utilization | 53% | 55.7% after global placement, 54.8% after detailed placement | `runs/2026-12-20-first-placement.rst` |
| Static IR drop at 1.25 times peak power | 2% per rail | not run yet | |
| Supply current density at 1.25 times peak | under 70% of the DC limit | not run yet | |
| DRC and LVS | clean | not run yet | |
| Line and branch coverage | 90% | passed | `signoff run --only coverage` |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 | `signoff run --only mutants` |
| Cells, synthesized | planned 39,600; ceiling 93,000 logic cells | 71,527 logic cells; planned size corrected to 72,000 | `runs/2026-12-20-trial-synthesis.rst` |

## Status

Closed: the specification, interface and review documents; the RTL of every
unit at full size; the reference model and the twelve bench runs, which pass
on the RTL with the latency and line-rate goals met; coverage and mutants;
constraints for `func` and `shift`; the flow through detailed placement with
the floorplan and power grid of the specification.

Open: scan chain stitching, clock tree, routing, GDS and a whole sign-off run,
so no item is listed in `signoff/pending` yet; IR drop and current density at
the peak workload; the scan shift simulation; review cases S1 and S2 in
`doc/design_review.rst`. The cell count is 1.8 times the plan's estimate, and
the planned size is corrected in the specification (see `runs/`). The design
is not signed off.

## Use

The test command is `make ci`, which `.ci/run` calls. It checks the locked
limits, runs the bench under sign-off, runs the flow through global placement
with its constraint and supply checks, runs the early sign-off on the placed
database, and holds the placed design to the floorplan targets.

| Command | Does |
|---|---|
| `make bench` | bench runs on the RTL under sign-off |
| `make mutants`, `make coverage` | mutant and coverage checks |
| `make four-state` | four-state reset simulation in Icarus |
| `make cases` | bench cases from the reference model |
| `make synth`, `make place`, `make route`, `make final` | flow stages, each saved as a database |
| `make signoff` | the flow to GDS and a whole sign-off run |

Tools: the installed `signoff` command (sign-off; only its SIGNOFF PASS signs
the design off), OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, Python 3, and the IHP
SG13G2 PDK in `$PDK_ROOT`. `build/` holds every generated file and is not
committed.

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | specification, interface, unit interfaces, floorplan, verification, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | bench, four-state bench, case files written by `model/generate.py` |
| `model/` | Python reference model and case generator |
| `flow/` | ORFS configuration, constraints, floorplan generator, power grid, hooks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `scripts/` | cell report, floorplan check, four-state check, layout picture |
| `runs/` | run table, run records, report excerpts, layout picture |
