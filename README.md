# Mussel-HPT

Mussel-HPT (`mussel_hpt`) is the hashed-page-table translation prefetcher of one
server CPU core. It turns effective addresses into translations through a
32-entry segment buffer and a two-way cache of 128 page-table groups, reads
missing groups from the L2 with eight probe slots, prefetches the next pages of
sequential streams into a 16-entry prefetch buffer, and keeps all of it ordered
against global invalidation broadcasts. It is one flat block on ASAP7 at 1.0 GHz
(SS, 0.63 V, 100 C) with 12 SRAM macros, staggered scan shift over four group
clocks and a March C- memory BIST.

![Routed layout](runs/images/final.png)

The picture shows the routed database of run 015, the release run
(`build/flow/6_final.odb`, drawn by `scripts/layout_image.tcl` with the
command of `make image-final`) with the signal and clock wires and without
the power grid: the second-doubleword macros in a 2x2 block beside the west
band, the first-doubleword macros around the compare channel, the tag macros
at the channel's south mouth and the VSID macros in the west band.

## Status

**Release 1.0** (`doc/release_1.0.rst`) is commit 935104f. Its release run,
run 015, is `make signoff` from a clean clone of that commit into an empty
build folder: every stage from synthesis to the GDS rebuilt from the
committed files, then the whole `signoff run`, which ends `SIGNOFF PASS
mussel_hpt: 29 passed` (frozen, antenna, rebuilt, levels and faults not
applicable), with `signoff/pending` empty, in func, bist, shift and capture
at SS, TT and FF, and every own check, netlist simulation and view of `make
signoff` passed. The run took 5 hours 43 minutes (runs/015). The commits
after 935104f change no RTL, constraint, flow or script: they add the run's
record, the release notes and the hand-off files of run 015.

Setup at SS is +8.5 ps (the credit counter into a response-entry clock
gate), hold +2.1 ps at FF (a `core_rsp_ready` port path in shift),
port-register skew 45.2 ps against 50, clock-pin slew 53.0 ps against 60,
static drop 1.30% against 2.4%.

Run 015's final netlist and DEF are the same bytes as run 014's (the
committed flow's final ECO from make on run 013's earlier stages); its
SPEF differs only in its date line, and KLayout's `strmcmp` finds no
difference between the two GDS files (they differ in bytes). Run
013, signed off before it, differs in its first round's hold cells (it used
run 012's hold listings through a variable clash fixed in commit 88669a9;
runs/013).

Open, with reasons in `doc/release_1.0.rst`:

- The margins are thin: +8.5 ps of setup and +2.1 ps of hold.
- Capture through the group clocks is simulated on the RTL only; the
  netlist simulations cover shift, BIST and the four-state reset.
- One mutant survives the bench (29 of 30 caught): bit 19 of a held
  event counter, which no bench run counts up to.
- The SRAM macros have typical views only, so their timing arcs and
  power at SS and FF are estimates.

The RTL is frozen. The outline is a 1.6:1 core of 238.518 x 149.040 um,
derived in section 12.1 of `doc/specification.rst` from the placed area of
run 005 (19,134 um2 of cells, taps and macros at 54%), and fixed as numbers in
`flow/floorplan.tcl`. After the freeze an RTL change needs a reason from a
report, a review finding or a failing test, given in its commit and in
`runs/`; the registered `hrdata` of run 009 is the one such change so far.

The block is one flat level, so no flat-timing script across levels is
needed.

## Targets and results

The table gives each target of the specification against what was measured,
with the run and commit that measured it. Every figure is from run 015, the
release run made by `make signoff` on commit 935104f: bench figures from its
whole `signoff run` on the RTL, layout figures from that run and the own
checks on its final database, and the netlist simulations from its final
netlist.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Requests accepted, prefetch window | 1000 per 1000 cycles | 1000 | signoff bench test=workload, run 015 | 935104f |
| Groups compared, hit window | 1000 per 1000 cycles | 1000 | signoff bench test=workload, run 015 | 935104f |
| Hit latency, both buffers | 9 cycles at most | 8 | signoff bench test=workload, run 015 | 935104f |
| BIST, all 12 macros | under 50,000 cycles | 29,827 (RTL), 29,792 (final netlist) | signoff bench test=bist and check-netlist-bist, run 015 | 935104f |
| Mutants caught, all modules | 85% of 30 | 29 of 30 (96.7%) | signoff mutants, run 015 | 935104f |
| Mutants caught, control logic | 70% of 20 | 20 of 20 | signoff mutants, run 015 | 935104f |
| Line and branch coverage | 90% | 98.8% and 98.4% | signoff coverage, run 015 | 935104f |
| Cells (STREAMS = 8) | near 50,000, ceiling 100,000 | 57,026 after synthesis (Yosys' count; synthesis of run 009, not rerun), 57,014 in sign-off's count | run 009, signoff size run 015 | 935104f |
| Outline | 1.6:1 at 54% | 238.518 x 149.040 um core, die 37,241.6 um2 (goal passes), 53.0% after synthesis, 58.4% routed | signoff goals and check-layout, run 015 | 935104f |
| Scan chains | balanced within 2%, at most 27% a group | 16 chains of 800 to 829 flops, each group within 2%, 25.5% largest group, no chain ending on a synchronizer first stage | check-layout, run 015 | 935104f |
| SLVT share | 35% of cells at most | 9.5% (6,820 of 71,855 cells without taps, fill and decap) | check-layout, run 015 | 935104f |
| Hold-buffer area | under 8% of cell area | 6.99% (9,367 delay cells, 789.5 of 11,288.5 um2, the HB delay cells that the flow inserts by name after routing included), 6.97% in run 013, 9.72% in run 009 | check-layout, run 015 | 935104f |
| Static IR, signoff | 2.4% per rail | 1.30% (9.08 mV), the workload with the bench's activity | signoff ir, run 015 | 935104f |
| Static IR, 1.25 x larger load | 3% per rail | the workload is larger: 11.35 mV VDD and 9.60 mV VSS at 1.25 times sign-off's figure (9.08 and 7.68 mV); shift load 1.92 and 2.00 mV at 1.25 times, with the activity of an alternating shift through all 16 chains of the final netlist; limit 18.9 mV | signoff ir and check-ir, run 015 | 935104f |
| Setup and hold, all modes, SS and FF | met with extracted parasitics | met (signoff slack, 72 of 72 items): func and bist setup +8.5 ps at SS, +97.1 ps at TT, +141.7 ps at FF; hold +7.5 ps at SS, +5.1 ps at TT, +4.4 ps at FF; shift and capture setup +919.5 ps at SS; shift hold +7.5, +5.1 and +2.1 ps, capture hold +7.5, +5.1 and +2.4 ps at SS, TT and FF; run 013: +6.9 ps of setup and +2.3 ps of hold | signoff, run 015 | 935104f |
| Clocks | slew 60 ps at TT, port skew 50 ps | met (signoff clocks): port skew 45.2 ps at SS (0 of 661 over; the response registers that the final ECO clocks later), clock-pin slew 53.0 ps at TT | signoff clocks, run 015 | 935104f |
| DRC, LVS, routing | no class beyond a stock block's | pass (signoff): no routing miss, no DRC marker beyond the classes stock blocks break, LVS traced to the cells' pins (no ASAP7 device deck) | signoff, run 015 | 935104f |
| Data-pin slew, load | Liberty limits (320 ps) at every corner | met (signoff electrical, 25 of 25 items) | signoff, run 015 | 935104f |
| Scan shift, every chain, final netlist | every bit | pass: 12,974 flops, 13,698 bits compared, longest chain 829 | check-netlist-scan, run 015 | 935104f |
| Four-state reset, final netlist | no control output unknown | pass: 1,643 checks, 7 control outputs, 4 resets | check-netlist-four-state, run 015 | 935104f |

## Build and test

The test command, which `.ci/run` calls, is:

    make ci

It runs, side by side, `signoff run signoff/mussel_hpt.toml --only
lock,design,bench,coverage,mutants`, the project's own group-clock and
four-state reset simulations, and the flow through global placement followed
by the floorplan and scan target check, its negative test and `signoff run
--early` on the placed database. The last clean-clone run took 28 minutes
with run 014's final ECO beside it on the same machine (23 minutes alone
in an earlier run), most of it synthesis and placement.

Other targets:

| Target | What it does |
|---|---|
| `make bench` | the bench alone (about a minute) |
| `make model` | the Murphi protocol models (about 7 minutes, outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `scan_hold`, `detail_route`, `eco`, `final_eco`, `finish` | flow stages; each is redone only when its inputs' content changes (the stages read only the constraint files that `flow.sdc` sources, and `scan_hold` and `eco` the shift- and capture-mode files too); `scan_hold` is a capture-mode session for the crossing ends and a shift-mode session for the chain hops; `eco` is extraction, the shift-mode listing of spare chain-hop delay cells, a listing for each test mode of the delay cells that hold still needs, the repair after routing, and threshold-flavour swaps on the routed design, each in a session of its own; `final_eco` is extraction and two rounds on the routed design: the first clocks the capture registers of short port paths later and repairs setup without cloning and slew, the second repairs on the first round's routed wires by sizing only (no buffers, no pin swaps) and splits the far loads of a slew driver that is the largest of its kind; each round runs a hold listing for each sign-off mode, inserts delay cells where setup pays, and routes the changed nets again in sessions of their own (`flow/final_route.tcl`), which, when the router stops at a pin without an access point, take out the wires around it and route again |
| `make check-floorplan` | placed design against the floorplan and scan targets |
| `make signoff` | rebuilds to the GDS, then runs the whole `signoff` run, the own layout, IR and netlist checks below and `make views`; fails if any fails (outside CI; from a clean checkout 5 hours 43 minutes in run 015 on 15 cores: synthesis to the routed design about 3 hours, the final ECO about an hour, the sign-off run about an hour, the own checks and views 35 minutes) |
| `make check-layout`, `check-layout-negative` | SLVT share, hold-buffer area, outline, pin sides, scan balance and group share on the final database, and a spoiled copy that must fail |
| `make check-clock-slew` | report of the slew at every clock-tree pin at each corner and mode against 60 ps at the typical corner, failing only when it cannot measure (`signoff` judges clock slew) |
| `make check-ir` | static IR drop per rail of the scan shift load at 1.25 times against 3%, with the activity of an alternating shift through all 16 chains of the final netlist, and the workload drop quoted from the `signoff` report |
| `make check-netlist-scan`, `-bist`, `-four-state`, `-negative` | scan shift through all 16 chains, BIST and the four-state reset on the final netlist, and four deliberate faults that must each fail |
| `make views` | GDS, LEF, pin order, Liberty at SS, TT and FF (one session a corner), netlist, SPEF and SDC per mode into `build/views/` |
| `make handoff RUN=NNN` | the views, then the LEF, pin order and SDCs copied into `handoff/` with a line naming the run, and `handoff/checksums.txt` of every view |
| `make image`, `make image-final` | the placed and the routed layout pictures under `runs/images/` |

Build output goes to `build/`, which may be a link to a cache folder.

## Tools

The project needs the installed `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD, OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, Yosys, Verilator 5, Icarus Verilog 13
(the kit's clock-gate model needs it; Icarus 12 leaves its timing-check nets
undriven), KLayout, and rumur (Debian package) for `make model`. `xvfb-run`
(Debian package xvfb) and ImageMagick draw the layout pictures.

`signoff` is the sign-off. The project's own checks above cover only the
targets that it does not measure, and none of them repeats one of its
checks. Where `signoff` cannot serve the design, the item stays open in
`signoff/pending` with a reason that starts with `tool:`.

## Contents

| Path | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review table |
| `rtl/` | Verilog RTL, one module per file |
| `models/` | plain-write behavioural models of the four macro kinds |
| `tb/` | self-checking testbench and reference model |
| `tests/` | own simulations of the group clocks, four-state reset, scan shift and BIST on netlists |
| `tests/cases/` | test inputs written by the project, such as the deliberate RTL faults |
| `tests/fixtures/` | test files taken from elsewhere (none) |
| `protocol/` | Murphi models of invalidation ordering and of the lookup pipeline |
| `constraints/` | SDC for the modes func, bist, shift and capture |
| `flow/` | synthesis settings and the own floorplan, power, scan, placement, clock-tree, routing and final stages |
| `scripts/` | own checks, netlist simulations, views and the layout pictures |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table and run records |
| `handoff/` | hand-off notes, small views and checksums of the release run |
