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

The routed layout `gate_eco2` of release 1.1: context memories on the north
and south edges, delay-line and counter memories along the center line,
standard cells shaded by density, the red edge of each macro facing its
logic.

## Release 1.1 (in progress)

Release 1.1 brings the starting utilization under the specification's
53.0% in the outline and with the ten supply taps of release 1.0, with
ports, function, latency and throughput unchanged and the bench locked
(`runs/2026-12-21-clock-gates.rst`). 64 clock gates replace the hold
multiplexers of register groups that load on one enable (specification,
section Clocks, resets and modes; design review, rows C1 to C5), and every
gate takes `scan_en` as its test enable.

RTL freeze: the RTL of commit fa111c9. The layout is run `gate`, mended by
two ECO rounds into `gate_eco2` by `make layout` (12 threads), and judged by
the whole sign-off run `full_gate` (SIGNOFF FAIL: 28 checks pass, and slack, clocks and record fail). The hand-off views in
`views/` were built from it and pass `make handoff-check`. Sign-off's release run `release_1_1`
(`make release` from a clean checkout) has not been made, so release 1.1 is
not signed off, and no tag is set. The figures below name their runs; the
table's figures are those of commit 2321a2f unless it says otherwise.

| Figure | Specification | Release 1.0 (`frame_eco2`, `release_1_0`) | Release 1.1 layout `gate_eco2` (`full_gate`) |
|---|---|---|---|
| Starting utilization (floorplan generator) | at most 53.0% | 55.3%, missed | 52.1%, met (`make port-registers`) |
| Routed utilization of the free core | | 65.1% | 64.2% (buffers and delay cells 11.2 points, ties 0.5) |
| Logic cells, flip-flops (synthesis) | ceiling 93,000 logic cells | 73,694, 12,400 | 68,815, 12,400 |
| Hold multiplexers, clock gates, gated flip-flops (synthesis) | | 6,130, 9, 6,514 | 1,284, 73, 8,328 |
| Setup WNS, `func` slow / typical / fast | at least 0 | +0.078 / +1.572 / +2.443 ns | -0.045 (missed, 5 endpoints, TNS -0.125) / +1.498 / +2.399 ns |
| Setup WNS, `shift` slow / typical / fast | at least 0 | +3.097 / +5.251 / +6.484 ns | +3.675 / +5.595 / +6.692 ns |
| Hold WNS, `func` slow / typical / fast | at least 0 | +0.115 / +0.083 / +0.051 ns | +0.070 / +0.089 / +0.010 ns; `shift` the same within 1 ps |
| Clock slew at the typical corner | at most 150 ps | 105 ps | 194 ps at 7 of 12,358 clock pins (missed) |
| Clock tree at the tree step (estimates, slow): tree buffers, delay buffers, mean register arrival | | 2,434, 84, 2.769 ns (run `frame` rebuilt to the tree step) | 3,264, 235, 4.266 ns |
| Clock insertion, routed, slow: mean at registers (range) | | 1.948 ns (0.594 to 2.416) | 3.338 ns (2.783 to 3.957) |
| Power on the workload | | 142.2 mW | 108.9 mW |
| Static IR drop at the workload | 1.6% per rail | 0.50% | 0.49% (5.84 mV on VDD) |
| Supply current density, 1.25 times the workload | under 70% of the DC limit | worst 76% of the target | missed: 148% of the target on 4 Metal1 segments of VDD at (849, 945) um (`make power-report`) |
| Port registers | within 300 ps of the clock's mean arrival | met; worst 228 ps | missed: 17 of 48 PHY registers at slow, worst 316 ps late |
| Latency on the final netlist | at most 240 cycles, fixed | 237 in 48 runs | 237 in 48 runs (`make latency-table`) |
| Scan | 16 chains of at most 800, `clk` chains within one | 392 and 797 or 798 | 392 and 797 or 798; capture test passes (`make scan-shift`, 26 of 26) |
| MBIST | a fault in any memory is named | pass | pass (`make mbist-fault`) |
| Four-state reset check | no unknown control output | 17 of 17 | 17 of 17 (`make four-state`) |
| Coverage, mutants | 90%; 26 of 30, 14 of 20 | 99.3% / 98.3%; 27 of 30, 17 of 20 | 99.3% / 98.3%; 27 of 30, 18 of 20 |
| Routing, DRC, LVS | clean | 0, pass, pass | 0 router violations, 0 antenna; DRC (main deck) and LVS pass |
| Hand-off views | agree with flat timing | within 1.8 ps | within 2.1 ps (`make handoff-check`) |

## Release 1.0

Release 1.0 (tag `v1.0`) is signed off: sign-off's release run
`release_1_0` (`signoff run signoff/usrx.toml --release`) on commit 4315124
ends SIGNOFF PASS, with 31 checks passed and nothing pending
(`runs/2026-12-21-release.rst`), and it stays buildable from its commit.
Its layout `frame_eco2` starts at 55.3% utilization, which
misses the specification's at most 53.0%; release 1.1 is made to close it.
The table above gives release 1.0's figures beside release 1.1's, and its
record gives the rest.

## Status

RTL freeze: the RTL of commit fa111c9 (release 1.1), declared in
`runs/2026-12-21-clock-gates.rst`. Release 1.0 was built from the RTL of
commit 356331e.

Closed: the starting utilization (52.1% against at most 53.0%, in release
1.0's outline and with its ten taps); the gating plan, its review rows C1 to
C5 and the group table's review findings E1 to E5 (design review, section
Review of the clock gates), each with its test or run; the scan chain bound
of 800 with balanced `clk` chains and the capture test (review rows R13 and
C4); review cases S1 to S5 and findings A1 to A5 as in release 1.0; the
hand-off views, now of `gate_eco2`, and their checks.

Open:
- Release 1.1 is not signed off. Layout `gate_eco2` misses in the whole
  sign-off run `full_gate` on two items, and two of the project's checks
  fail (`make port-registers`, `make power-report`):
  - setup at slow in `func`: -0.045 ns from the input `dba1_ready` to five
    DBA output registers of port 1. The second ECO round's hold repair put a
    0.64 ns delay cell at the root of that input's fanout for a hold
    endpoint elsewhere, on a path the round read at +0.12 ns;
  - clock slew at typical: 194 ps at 7 of the counter units' snapshot
    registers, under the ECO stage's leaf-buffer threshold of 0.25 ns at
    slow;
  - port registers: 17 of the 48 PHY registers are up to 316 ps later than
    the clock's mean arrival at slow, against 300 ps;
  - supply current density at 1.25 times the workload: 148% of the target
    on 4 Metal1 segments of VDD at (849, 945) um, where a leaf clock buffer
    (`sg13g2_buf_16`) and a clock gate stand (release 1.0: 76%).
  The first three follow from the clock tree (below); the cause of the
  current-density hot spot is not yet read. They are to be closed by a new
  layout from the tree step; release run `release_1_1`, the tag and the
  README's release table follow it. Sign-off's record check also fails,
  since `runs/signoff.csv` holds release 1.0's figures (power 142.15 mW,
  82,631 synthesized cells); it is written again by a run with `--record`
  on the layout of record. These items stand in `signoff/pending`, added
  after run `full_gate`, which ended SIGNOFF FAIL with the list empty.
- Clock tree. The mean register arrival at the tree step is 4.27 ns at slow
  (2.77 ns for release 1.0's RTL rebuilt to that step), and the tree has 830 more buffers and 151 more
  delay buffers. The tree builder roots the store gates' tree 844 um from
  the solver gate and leaves the gate to drive that wire unbuffered, and the
  latency balancing pads every other branch to it on estimates. After
  routing the store registers arrive 0.4 to 0.9 ns before the others (an
  OpenSTA session on sign-off's parasitics), which pulls the mean ahead of
  the PHY registers. Two fixes before the tree failed
  (the record says why); a buffer on the far branch after the tree, with the
  delay chains shortened by what it saves, is the next step.
- Mutant 16 survives at a new site (the queue's `clear` in the logic of
  `syndrome_entry`), since the store cannot fill at the specification's
  rates (verification document, section Mutants).
- Fill, the kit's extra DRC rules and density rules: as in release 1.0 (run
  once on the earlier `frame_eco2`, not on `gate_eco2`).
- Listed weaknesses: the port-register check uses the sign-off tool's
  internal `clock_arrival::measure`; the main bench does not run under Icarus
  because `apb_prdata` has no reset; the functional side of the `bist_hold`
  rule is held by an assertion that mutants cannot see; snapshot timing of
  the event counters against the ONU word is not defined in the interface
  document; the flow's own final report reads its extraction unscaled;
  descriptors exactly at the match-range and late-margin boundaries are not
  tested; the ECO stage repeats the tree step's search for port registers;
  the capture test covers one gated group (port 0's syndrome results);
  `scripts/group_slack.tcl` and the gate-placement figures are read in
  OpenSTA sessions of the project, whose worst slack differs from sign-off's
  by up to 0.05 ns.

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
| `make synth`, `make place`, `make cts`, `make route`, `make final` | flow stages of run `gate`, each saved as a database and rebuilt when the checksum of an input changes |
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
