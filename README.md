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

The routed layout `repair_final` (RTL of commit 1c1a78b): context memories on the
north and south edges, delay-line and counter memories along the center line,
standard cells shaded by density, the red edge of each macro facing its logic.

## RTL of record

Commit 46c13d3. Seven faults of the RTL of fa111c9 are repaired, and the
descriptor choice is mended, each with a bench case that fails on the RTL
before it:

| Repair | Case |
|---|---|
| A descriptor waiting for its own port's full queue no longer holds the other port's intake | `intake_ports` |
| A window takes the first of the head and the two entries after it whose burst, at most L bytes late, can have raised it, else the first of two that matches; the entries ahead of it are counted as grants without a burst | `missing_burst`, `window_choice`, `window_lead` |
| A core write caught by `rst_n` ends with `apb_pslverr` within four `pclk` cycles | `core_reset_apb` |
| The APB handshake holds under a lone reset of either domain | `preset_handshake` and the crossing entries' reasons |
| An MBIST start clears both ports, so nothing of a burst in flight leaves | `mbist_traffic` |
| MAX_FRAME at the window's take travels with each burst | `max_frame_burst` |
| A fragment left open in a codeword that fails later passes the failure to its frame | `fragment_codeword` |

The choice is exact while a burst arrives at most L bytes late and its window
lies at most e bytes ahead of the latest legal point, with L + e at most 13
and R at least 18 + e. At FRAME_MATCH's reset values (R 24, L 8) e is 5 bytes
(specification, section Descriptor matching, and interface, section PHY). The
queue judges the head and the two entries after it a cycle ahead, from the
frame tracker's bounds of the next cycle, so that the choice starts from
registers. The frame tracker keeps each bound in the bits its range needs:
its copies of sign bits, which synthesis merged and the RTL kept, had made
sign-off's `rtl` check fail on `repair_final` (`runs/2026-12-22-choice.rst`).
One limit stays: the GEM unit holds one fragment per codeword, so where
fragments of two or more frames end open in one failing codeword, only the
last of them passes the failure on (specification, section Limitations;
review row S10). One case changed its expected outputs in the repairs: in
`descriptors` the ninth grant waits instead of being dropped after a frame.

## Layouts

The RTL of record has no signed-off layout yet. `make layout` builds it as
run `choice` (12 threads), mended by two ECO rounds and the final ECO stage
into `choice_final`, which `signoff/usrx.toml` names; how far that run got,
and its timing, are in `runs/2026-12-22-choice.rst` and under Status below.
Sign-off's `rtl` check, which failed on `repair_final`, passes on the placed
database of run `choice` of the RTL of commit c1782c0 (run `choicepl2`, 7 of
7 items; 104 of 39,610 points rest on random cycles), which differs from the
RTL of record only in adders of the fit bounds, with no register added; it
has not been run on the RTL of record itself.

The last complete layout, `repair_final`, is of the RTL of commit 1c1a78b:
run `repair` with the flow of commit c156ed9, two ECO rounds and the final
ECO stage, each on sign-off's extraction of the layout before it
(`runs/2026-12-22-repair-layout.rst`). Its whole sign-off run `full_repair`
(commit 54e399c) passed 29 checks and failed `rtl`, for the cause that the
RTL of record removes. The hand-off views in `views/` and the integration
tables are of this layout, and `make layout VARIANT=repair` at commit
e6dd7ec rebuilds it. The figures below come from run `full_repair` unless
they say otherwise; those of `gate_eco2` (RTL of fa111c9, flow of 453c2cf,
run `full_tree`) stand beside them. The routed layout `gate_eco2` is rebuilt
by `make layout VARIANT=gate` at commit f9be2e7; no ECO script or patch was
specific to either.

| Figure | Specification | `repair_final` (`full_repair`) | `gate_eco2` (`full_tree`) |
|---|---|---|---|
| Starting utilization (floorplan generator) | at most 53.0% | 53.1%, missed (listed) | 52.1%, met |
| Routed utilization of the free core | | 64.8% (buffers and delay cells 10.8 points, ties 0.5; `make port-registers`) | 63.9% (10.9 points, ties 0.5) |
| Logic cells, flip-flops (synthesis) | ceiling 93,000 logic cells | 71,151, 12,427 | 68,815, 12,400 |
| Hold multiplexers, clock gates, gated flip-flops (synthesis) | | 1,424, 73, 8,356 | 1,284, 73, 8,328 |
| Setup WNS, `func` slow / typical / fast | at least 0 | +0.034 / +1.761 / +2.561 ns | +0.174 / +1.646 / +2.499 ns |
| Setup WNS, `shift` slow / typical / fast | at least 0 | +4.219 / +5.910 / +6.848 ns | +3.730 / +5.623 / +6.707 ns |
| Hold WNS, `func` slow / typical / fast | at least 0 | +0.068 / +0.077 / +0.060 ns; `shift` the same within 1 ps | +0.080 / +0.091 / +0.060 ns |
| Clock slew at the typical corner | at most 150 ps | 130.3 ps | 88.7 ps |
| Port skew of `clk` at slow (sign-off) | at most 0.5 ns | 0.482 ns | 0.476 ns |
| Clock insertion, routed, slow: mean at registers (range) | | 2.697 ns (2.215 to 3.317; `make handoff`) | 2.772 ns (2.155 to 3.476) |
| Power on the workload | | 108.7 mW | 107.8 mW |
| Static IR drop at the workload | 1.6% per rail | 0.44% (5.32 mV on VDD) | 0.45% (5.43 mV on VDD) |
| Supply current density, 1.25 times the workload | under 70% of the DC limit | worst 83% of the target, on a Metal1 rail of VSS (`make power-report`) | worst 96% of the target |
| Port registers (project) | within 300 ps of the clock's mean arrival | met; worst 254 ps, PHY at slow (`make port-registers`) | missed; 355 ps |
| Latency on the final netlist | at most 240 cycles, fixed | 237 in 48 runs (`make latency-table`) | 237 in 48 runs |
| Scan | 16 chains of at most 800, `clk` chains within one | 401 and 798 or 799; capture test passes (`make scan-shift`, 26 of 26) | 392 and 797 or 798 |
| MBIST | a fault in any memory is named | pass (`make mbist-fault`) | pass |
| Four-state reset check | no unknown control output | 17 of 17 (`make four-state`) | 17 of 17 |
| Coverage, mutants | 90%; 26 of 30, 14 of 20 | 99.5% / 98.7%; 27 of 30, 19 of 20 | 99.3% / 98.3%; 27 of 30, 18 of 20 |
| RTL against the final netlist (sign-off's `rtl`) | every register matched | fails: 119 registers of the descriptor path (cause removed in the RTL of record) | pass |
| Routing, DRC, LVS | clean | 0 router violations, 0 antenna; DRC (main deck) and LVS pass | the same |
| Hand-off views | agree with flat timing | within 1.8 ps (`make handoff-check`) | within 2.2 ps |

## Release 1.1 (in progress)

Release 1.1 brings the starting utilization under the specification's
53.0% in the outline and with the ten supply taps of release 1.0
(`runs/2026-12-21-clock-gates.rst`). 64 clock gates replace the hold
multiplexers of register groups that load on one enable (specification,
section Clocks, resets and modes; design review, rows C1 to C5), and every
gate takes `scan_en` as its test enable. Its RTL is now the RTL of record,
whose starting utilization of 54.9% misses that bar, so release 1.1 is not
signed off: sign-off's release run `release_1_1` has not been made, and no
tag is set.

## Release 1.0

Release 1.0 (tag `v1.0`) is signed off: sign-off's release run
`release_1_0` (`signoff run signoff/usrx.toml --release`) on commit 4315124
ends SIGNOFF PASS, with 31 checks passed and nothing pending
(`runs/2026-12-21-release.rst`), and it stays buildable from its commit.
Its layout `frame_eco2` starts at 55.3% utilization, which misses the
specification's at most 53.0%. Its record gives its figures.

## Status

RTL of record: commit 46c13d3, the RTL of fa111c9 (declared frozen in
`runs/2026-12-21-clock-gates.rst`) with the seven repairs and the descriptor
choice. Release 1.0 was built from the RTL of commit 356331e.

Closed: the seven repairs and the descriptor choice, each with its case,
and their documents; the cause of the `rtl` check's failure on
`repair_final`, removed in the RTL (run `choicepl2` passes on c1782c0); on the layout
`repair_final`, setup and hold in every mode and corner, clock slew and port
skew, power, IR drop and current density, routing, DRC and LVS, the
project's port-register bound, scan shift, four-state, MBIST with a planted
fault, the latency of the final netlist and the hand-off views; the gating
plan, its review rows C1 to C5 and findings E1 to E5; the scan chain bound
of 800 with balanced `clk` chains and the capture test (review rows R13 and
C4); review cases S1 to S9 and findings A1 to A5.

Open:
- No layout of the RTL of record is signed off. Run `choice` meets setup
  at slow after the tree step's repair (WNS 0.000 ns) and misses it by
  0.094 ns at global route on 2 endpoints (TNS -0.2 ns; no overflow), at
  port 1's descriptor judgement registers (`runs/2026-12-22-choice.rst`).
  The run was stopped in detailed routing at the end of the session, so the routed
  figures, the ECO rounds, the whole sign-off run and the hand-off views of
  this RTL are still to come.
- Starting utilization: 54.9% of the free core for the RTL of record
  (run `choice`, floorplan generator), against the specification's at most
  53.0%; the repaired RTL of 1c1a78b started at 53.1%. The compares of every
  waiting slot, which keep the descriptor choice within the clock, are most
  of the growth. The CI floorplan check prints it as a miss listed in
  `signoff/pending` (`project:starting-utilization`) and fails on any other;
  `make port-registers`, which holds the same bar, fails on it, and so does
  `make checks`. Area recovery is still to come.
- One fragment is held per codeword (review row S10): where fragments of two
  or more frames end open in one failing codeword, only the last frame
  carries `gem<p>_error`. Holding every such fragment needs a list of up to
  40 Port-IDs a port, or a pass over the context memory, and the flip-flop
  budget of the chains (at most 800 each) leaves room for about 20 more.
- Mutants on the RTL of c1782c0 (run `ci6`, with the extra runs): 26 of 30
  and 19 of 20, at the bars of 85% and 70%; the CI run of the landing commit
  draws them again on the RTL of record. At a release only the design's
  own twelve bench runs count; on the repaired RTL of 1c1a78b they caught 25
  of 30, against 26 (run `ci4`; verification document, section Mutants), and
  they have not been counted alone on the RTL of record.
- The ECO rounds move a port register more than 0.25 ns late one tree stage
  up, which can take an upper clock net over the fanout limit; the final
  ECO stage splits such a net. `flow/eco_final.tcl` repeats the set-up and
  finishing of `flow/eco.tcl` so that the rounds keep their checksums
  (`duplicates` lists the pair).
- Fill, the kit's extra DRC rules and density rules: as in release 1.0 (run
  once on the earlier `frame_eco2`, not on a later layout).
- Listed weaknesses: the port-register check uses the sign-off tool's
  internal `clock_arrival::measure`; the main bench does not run under Icarus
  because `apb_prdata` has no reset; the functional side of the `bist_hold`
  rule is held by an assertion that mutants cannot see; the flow's own final
  report reads its extraction unscaled; descriptors exactly at the
  match-range and late-margin boundaries are not tested, beyond the fit
  bound that `window_choice` reaches with ONUs up to 8 bytes late; the
  capture test covers one gated group (port 0's syndrome results);
  `scripts/group_slack.tcl` and the gate-placement figures are read in
  OpenSTA sessions of the project, whose worst slack differs from sign-off's
  by up to 0.05 ns; the tree step's chain shortening reads the flow's
  estimates, which put port 0's PHY registers early against sign-off's
  parasitics; the preset handshake case cannot show metastability, so the
  lone-reset repair rests on the crossing check, run on a synthesized
  netlist; the exactness of the descriptor choice rests on the condition in
  the interface (windows at most e bytes early and bursts at most L bytes
  late, with L + e at most 13 and R at least 18 + e, and e = 5 bytes at the
  reset values), which the block cannot check. The bench keeps to it except
  in `offsets`, whose early and late bursts lie outside it on purpose.

## Use

The test command is `make ci`, which `.ci/run` calls. It checks the locked
limits, runs the bench, coverage and the mutants under sign-off, runs the flow through
global placement with its constraint, supply and floorplan checks, and runs
the early sign-off on the placed database. The floorplan check holds the
starting utilization to 53.0% and the scan chains to the specification's
count, length and balance, and `make floorplan-bad` shows it failing on a bad
input of each kind (verification, section Placed design).

| Command | Does |
|---|---|
| `make bench`, `make mutants`, `make coverage` | function checks under sign-off |
| `make four-state` | four-state reset simulation in Icarus |
| `make scan-shift` | shift through every chain of the stitched netlist |
| `make floorplan-bad` | the floorplan check of CI on its bad inputs, each of which it must fail |
| `make power-report`, `make current-density` | static drop per rail and at each tap, and supply current density at 1.25 times the workload's power |
| `make port-registers`, `make latency-table` | port-register arrivals and utilization, and the latency of every gate-level run |
| `make mbist-fault` | MBIST on the final netlist, clean and with a stuck-at cell planted in each memory in turn |
| `make cases` | bench cases from the reference model |
| `make synth`, `make place`, `make cts`, `make route`, `make final` | flow stages of run `choice`, each saved as a database and rebuilt when the checksum of an input changes |
| `make layout` | the flow to GDS, two ECO rounds and the final ECO stage, each on sign-off's extraction of the layout before it, and the extraction of the last; each kept while its inputs' checksums are unchanged |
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
