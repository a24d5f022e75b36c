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

The routed layout `verdict_final` (RTL of commit 375b72c): context memories on the
north and south edges, delay-line and counter memories along the center line,
standard cells shaded by density, the red edge of each macro facing its logic.

## RTL of record

Commit 375b72c. Seven faults of the RTL of fa111c9 are repaired, and the
descriptor choice and the fragment verdicts are mended, each with a bench
case that fails on the RTL before it:

| Repair | Case |
|---|---|
| A descriptor waiting for its own port's full queue no longer holds the other port's intake | `intake_ports` |
| A window takes the first of the head and the two entries after it whose burst, at most L bytes late, can have raised it, else the first of two that matches; the entries ahead of it are counted as grants without a burst | `missing_burst`, `window_choice`, `window_lead` |
| A core write caught by `rst_n` ends with `apb_pslverr` within four `pclk` cycles | `core_reset_apb` |
| The APB handshake holds under a lone reset of either domain | `preset_handshake` and the crossing entries' reasons |
| An MBIST start clears both ports, so nothing of a burst in flight leaves | `mbist_traffic` |
| MAX_FRAME at the window's take travels with each burst | `max_frame_burst` |
| Every fragment left open in a codeword that fails later passes the failure to its frame | `fragment_codeword`, `fragment_frames` |

The choice is exact while a burst arrives at most L bytes late and its window
lies at most e bytes ahead of the latest legal point, with L + e at most 13
and R at least 18 + e. At FRAME_MATCH's reset values (R 24, L 8) e is 5 bytes
(specification, section Descriptor matching, and interface, section PHY). The
queue judges the head and the two entries after it a cycle ahead, from the
frame tracker's bounds of the next cycle, so that the choice starts from
registers. The tracker hands each bound over in 15 bits and a sign, and the
entry taken comes through one multiplexer. With that, and with the solver's
elements summing both products before one reduction, the RTL of 1e00f8d
started at 52.5% of the free core, against 54.9% before and the
specification's at most 53.0% (`runs/2026-12-23-area.rst`).

Each fragment that ends open in a codeword leaves its frame's context
pending on the codeword's verdict point. Each point's verdict is kept in a
bitmap of the last 4,095 points in both context banks, and the next header
of the Port-ID, or a scrub in quiet cycles, resolves the context by it
(specification, sections Overhead, GEM and counters, and Limitations;
review row S10).
With it the RTL of record starts at 52.9% (`runs/2026-12-23-verdict.rst`).
Two cases changed their expected outputs in the repairs: in `descriptors`
the ninth grant waits instead of being dropped after a frame, and in
`fragment_codeword` 5 words carry `gem<p>_error` that did not, for frames
whose fragment ended open in a failing codeword before another frame's.

## Layouts

The layout of record is `verdict_final`, of the RTL of record: run `verdict`
of `make layout` (12 threads) with the flow of commit ada4c1b, two ECO
rounds, the third stage and the closing stage, each on sign-off's extraction
of the layout before it (`runs/2026-12-23-verdict.rst`). Its whole sign-off
run `full_verdict` (`--record`, on the files of commit ac7cfe3) ends
SIGNOFF PASS with 30 checks passed and nothing pending. The hand-off views in
`views/` and the integration tables are of this layout. The figures below
come from run `full_verdict` and the project's checks on `verdict_final`
unless they say otherwise. The project's port-register check fails on it
(Status, Open).

The closing stage changed with this layout. It reads sign-off's parasitics
before its constraints, so that its port budgets count from sign-off's
reference register, and it clones clock drivers over the fanout limit. The
rounds before it (`flow/eco.tcl`, `flow/eco_final.tcl`) are as before.

The layout before it, `area_final` (RTL of commit 1e00f8d), passed its whole
sign-off run `full_area` (`runs/2026-12-23-area.rst`); `make layout
VARIANT=area` at commit 2b7f1d1 rebuilds it. `make layout VARIANT=repair` at
commit e6dd7ec rebuilds `repair_final`, and `make layout VARIANT=gate` at
commit f9be2e7 rebuilds `gate_eco2`. No ECO script or patch was specific to
a layout.

| Figure | Specification | `verdict_final` (`full_verdict`) | `area_final` (`full_area`) |
|---|---|---|---|
| Starting utilization (floorplan generator) | at most 53.0% | 52.9%, met | 52.5%, met |
| Routed utilization of the free core | | 65.4% (buffers and delay cells 11.6 points, ties 0.5; `make port-registers`) | 64.9% (11.4 points, ties 0.5) |
| Logic cells, flip-flops (synthesis) | ceiling 93,000 logic cells | 72,059, 12,409 | 71,111, 12,379 |
| Hold multiplexers, clock gates, gated flip-flops (synthesis) | | 1,230, 73, 8,386 | 1,316, 73, 8,356 |
| Setup WNS, `func` slow / typical / fast | at least 0 | +0.074 / +1.772 / +2.643 ns | +0.035 / +1.825 / +2.679 ns |
| Setup WNS, `shift` slow / typical / fast | at least 0 | +3.963 / +5.730 / +6.725 ns | +4.363 / +5.983 / +6.880 ns |
| Hold WNS, `func` slow / typical / fast | at least 0 | +0.097 / +0.073 / +0.0001 ns; `shift` the same within 1 ps | +0.178 / +0.104 / +0.046 ns |
| Clock slew at the typical corner | at most 150 ps | 124.2 ps | 134.7 ps |
| Port skew of `clk` at slow (sign-off) | at most 0.5 ns | 0.429 ns | 0.371 ns |
| Clock insertion, routed, slow: mean at registers (range) | | 2.710 ns (2.183 to 3.126; `make handoff`) | 2.695 ns (2.170 to 3.005) |
| Power on the workload | | 109.9 mW | 109.3 mW |
| Static IR drop at the workload | 1.6% per rail | 0.43% (5.14 mV on VDD) | 0.40% (4.84 mV on VDD) |
| Supply current density, 1.25 times the workload | under 70% of the DC limit | worst 61% of the target, on a Metal1 rail of VDD (`make power-report`) | worst 56% of the target |
| Port registers (project) | within 300 ps of the clock's mean arrival | missed at slow: PHY 422 ps (10 of 48 over), bandwidth map 305 ps (2 of 1,074 over); met at fast and on the other interfaces (`make port-registers`) | met; worst 201 ps |
| Latency on the final netlist | at most 240 cycles, fixed | 237 in 48 runs (`make latency-table`) | 237 in 48 runs |
| Scan | 16 chains of at most 800, `clk` chains within one | 401 and 797 or 798; capture test passes (`make scan-shift`, 26 of 26) | 401 and 795 or 796 |
| MBIST | a fault in any memory is named | pass (`make mbist-fault`) | pass |
| Four-state reset check | no unknown control output | 17 of 17 (`make four-state`) | 17 of 17 |
| Coverage, mutants | 90%; 26 of 30, 14 of 20 | 99.5% / 98.7%; 27 of 30, 19 of 20 (by the design's own bench 26 and 17) | 99.5% / 98.8%; 26 of 30, 19 of 20 |
| RTL against the final netlist (sign-off's `rtl`) | every register matched | pass, 7 of 7 items; 97 of 39,700 points rest on random cycles | pass; 73 of 39,610 points |
| Routing, DRC, LVS | clean | 0 router violations, 0 antenna; DRC (main deck) and LVS pass | the same |
| Hand-off views | agree with flat timing | within 1.6 ps (`make handoff-check`) | within 2.2 ps |

## Release 1.1 (in progress)

Release 1.1 brings the starting utilization under the specification's
53.0% in the outline and with the ten supply taps of release 1.0
(`runs/2026-12-21-clock-gates.rst`). 64 clock gates replace the hold
multiplexers of register groups that load on one enable (specification,
section Clocks, resets and modes; design review, rows C1 to C5), and every
gate takes `scan_en` as its test enable. Its RTL is now the RTL of record,
which starts at 52.9%, and its layout `verdict_final` passes the whole
sign-off. The release bar on mutants, which counts the design's own bench
alone, reads 26 of 30 (86.7%) in run `full_verdict`, against 85%.
Sign-off's release run `release_1_1` has not been made and no tag is set,
since the project's port-register check fails on `verdict_final`.

## Release 1.0

Release 1.0 (tag `v1.0`) is signed off: sign-off's release run
`release_1_0` (`signoff run signoff/usrx.toml --release`) on commit 4315124
ends SIGNOFF PASS, with 31 checks passed and nothing pending
(`runs/2026-12-21-release.rst`), and it stays buildable from its commit.
Its layout `frame_eco2` starts at 55.3% utilization, which misses the
specification's at most 53.0%. Its record gives its figures.

## Status

RTL of record: commit 375b72c, the RTL of fa111c9 (declared frozen in
`runs/2026-12-21-clock-gates.rst`) with the seven repairs, the descriptor
choice and its area recovery, and the fragment verdicts. Release 1.0 was
built from the RTL of commit 356331e.

Closed: the seven repairs, the descriptor choice and the fragment verdicts,
each with its case, and their documents; the starting utilization (52.9%;
the CI floorplan check holds it with nothing pending); the layout
`verdict_final` of the RTL of record, whose whole sign-off run
`full_verdict` passes, with setup and hold in every mode and corner, clock
slew and port skew, fanout, power, IR drop, routing, DRC, LVS and sign-off's
`rtl`; on `verdict_final`, current density, scan shift, MBIST with a planted
fault, the latency of the final netlist and the hand-off views; four-state
on the RTL of record; the gating plan, its review rows C1 to C5 and findings
E1 to E5; the scan chain bound of 800 with balanced `clk` chains and the
capture test (review rows R13 and C4); review cases S1 to S10 and findings
A1 to A5.

Open:
- Port registers (`make port-registers`) on `verdict_final`, at slow on the
  flow's extraction: 10 of port 0's 48 PHY registers lie up to 422 ps after
  the `clk` registers' mean arrival, and 2 of the bandwidth map's 1,074 up
  to 305 ps, against the project's window of 300 ps. Sign-off's own port
  skew (0.429 ns against 0.5) and every port budget pass. The tree step
  judges port registers on the flow's estimates, which put these nearer the
  mean, and the ECO rounds move a late port register only one stage up. A
  tree step on an extraction, or an ECO stage that drives their leaf buffers
  from a level higher, changes the tree and its hold repair, and neither was
  run (`runs/2026-12-23-verdict.rst`).
- Hold at fast reads +0.0001 ns on `verdict_final`, on a scan input (`SCD`)
  of port 0's syndrome accumulator, in both modes: met, with no margin left
  beyond the limits' 50 ps of uncertainty.
- The fragment verdicts keep the last 4,095 verdict points of a port. A frame
  left open and unread for longer (about 6.7 ms of FEC bursts) could be
  judged by a later point's verdict only if the scrub were kept from running
  at three of every four points; no input is known to do so, but the bound
  is argued, not proven (specification, section Limitations).
- Mutants: run `full_verdict` catches 27 of 30 and 19 of 20, and the
  design's own twelve bench runs alone catch 26 of 30 (86.7%) and 17 of 20
  (85.0%), at the bars of 85% and 70%. The survivors take away the reset of
  a counter unit's staging register, clear a syndrome-queue pointer that
  only an overflow beyond the queue's depth reads, drop the functional side
  of `bist_hold`, and drop a DBRu byte of port 1; the verification document,
  section Mutants, explains each. Of the hand-made mutants of the fragment
  verdicts, one survives: resolving a context of the last point by a read of
  the bitmap instead of the last-verdict register gives the same output in
  every case run, since the point's verdict is written first.
- `flow/eco.tcl` and `flow/eco_final.tcl` source the SDC before reading
  sign-off's parasitics, so their port budgets count from another reference
  register (0.12 ns early on `verdict_final`'s input paths), and they repeat
  the set-up and finishing that `flow/eco_common.tcl` holds for the closing
  stage (`duplicates` lists the pairs). Changing them rebuilds the rounds,
  so it waits for the next layout.
- Fill, the kit's extra DRC rules and density rules: as in release 1.0 (run
  once on the earlier `frame_eco2`, not on a later layout; `make drc-extra`
  takes about four hours).
- Listed weaknesses: the port-register check uses the sign-off tool's
  internal `clock_arrival::measure`; the main bench does not run under Icarus
  because `apb_prdata` has no reset; the functional side of the `bist_hold`
  rule is held by an assertion that mutants cannot see; the flow's own final
  report reads its extraction unscaled; descriptors exactly at the
  match-range and late-margin boundaries are not tested, beyond the fit
  bound that `window_choice` reaches with ONUs up to 8 bytes late; the
  capture test covers one gated group (port 0's syndrome results); the end
  of a burst right after a GEM header while a frame is open, which the
  reference model does not define, and the fix-up that it writes alone are
  not reached by any case (`usrx_gem.sv` lines 253 and 606);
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
| `make synth`, `make place`, `make cts`, `make route`, `make final` | flow stages of run `verdict`, each saved as a database and rebuilt when the checksum of an input changes |
| `make layout` | the flow to GDS, two ECO rounds, the third stage and the closing stage, each on sign-off's extraction of the layout before it, and the extraction of the last; each kept while its inputs' checksums are unchanged |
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
| `flow/` | ORFS configuration, constraints, floorplan generator, power grid, scan stitching, hooks, ECO stages |
| `signoff/` | sign-off configuration, locked limits, open items |
| `scripts/` | cell report, floorplan, four-state, scan shift, current density, power, latency, MBIST-fault and port-register checks, RC correlation, layout picture; `scripts/handoff/` builds and checks the hand-off views |
| `mk/` | make rules for the hand-off views and the project's verification scripts |
| `views/` | hand-off LEF and Liberty models, written by `make views` from `make handoff` |
| `runs/` | run table, run records, layout picture |
