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

The picture shows the routed database of run 012 (`build/flow/6_final.odb`,
drawn by `scripts/layout_image.tcl` with the command of `make image-final`)
with the signal and clock wires and without the power grid: the
second-doubleword macros in a 2x2 block beside the west band, the
first-doubleword macros around the compare channel, the tag macros at the
channel's south mouth and the VSID macros in the west band.

## Status

The block is **not signed off**. Run 012 added a final ECO stage on run
011's routed design (`make final_eco`, commit d9a2f17): the capture
registers of the `core_rsp_ready` port paths are clocked one buffer delay
later, within the port-register skew limit; every hold end within 5 ps in
func, bist, shift or capture gets delay cells where setup pays; the repair
no longer clones; only the changed nets are routed again. Its whole
`signoff run` ends SIGNOFF OPEN with 27 checks passed and `slack` the one
item open in `signoff/pending`: `electrical` passes again (the data-pin
slew misses of run 011 are gone), `clocks` passes (port-register skew
45.6 ps against 50, clock-pin slew 53.0 ps against 60), with routing, DRC,
LVS, exceptions and ir (1.30%). Hold is met at SS and TT in every mode and
at FF but for 0.2 ps at one chain hop (func, bist, shift) and 6.9 ps at six
response registers in capture (was -6.8 and -11.4 ps). Func and bist setup
at SS is -31.1 ps (54 endpoints; was -17.0): the stage's own estimates read
+15.3 ps, but the credit counter, whose clock it had taken later, drives
the response-entry controls through a slew buffer of the stage that,
once routed, has 96 ps of wire to its far load. Every own check and netlist
simulation passes. runs/012 gives the record, the cause of each open item
and the next step, a second round of the stage on its own routed database.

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
with the run and commit that measured it. Bench figures are from the whole
`signoff run` of run 012 on the RTL, layout figures from the project's own
checks and that run on the final database of run 012, and the netlist
simulations from the final netlist of run 012. "runs/012" in the commit column
means the commit that adds runs/012_final_eco.rst.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Requests accepted, prefetch window | 1000 per 1000 cycles | 1000 | signoff bench test=workload, run 012 | runs/012 |
| Groups compared, hit window | 1000 per 1000 cycles | 1000 | signoff bench test=workload, run 012 | runs/012 |
| Hit latency, both buffers | 9 cycles at most | 8 | signoff bench test=workload, run 012 | runs/012 |
| BIST, all 12 macros | under 50,000 cycles | 29,827 (RTL), 29,792 (final netlist) | signoff bench test=bist and check-netlist-bist, run 012 | runs/012 |
| Mutants caught, all modules | 85% of 30 | 29 of 30 (96.7%) | signoff mutants, run 012 | runs/012 |
| Mutants caught, control logic | 70% of 20 | 20 of 20 | signoff mutants, run 012 | runs/012 |
| Line and branch coverage | 90% | 98.8% and 98.4% | signoff coverage, run 012 | runs/012 |
| Cells (STREAMS = 8) | near 50,000, ceiling 100,000 | 57,026 after synthesis (Yosys' count; synthesis of run 009, not rerun), 57,014 in sign-off's count | run 009, signoff size run 012 | runs/012 |
| Outline | 1.6:1 at 54% | 238.518 x 149.040 um core, die 37,241.6 um2 (goal passes), 53.0% after synthesis, 58.4% routed | signoff goals and check-layout, run 012 | runs/012 |
| Scan chains | balanced within 2%, at most 27% a group | 16 chains of 800 to 829 flops, each group within 2%, 25.5% largest group, no chain ending on a synchronizer first stage | check-layout, run 012 | runs/012 |
| SLVT share | 35% of cells at most | 9.5% (6,815 of 71,725 cells without taps, fill and decap) | check-layout, run 012 | runs/012 |
| Hold-buffer area | under 8% of cell area | 6.93% (9,238 delay cells, 782.0 of 11,279.1 um2; from run 012 the count includes the HB delay cells that the flow inserts by name after routing, which the check missed before), 9.72% in run 009 | check-layout, run 012 | runs/012 |
| Static IR, signoff | 2.4% per rail | 1.30% (9.08 mV), the workload with the bench's activity | signoff ir, run 012 | runs/012 |
| Static IR, 1.25 x larger load | 3% per rail | the workload is larger: 11.35 mV VDD and 9.60 mV VSS at 1.25 times sign-off's figure (9.08 and 7.68 mV); shift load 1.92 and 2.00 mV at 1.25 times, with the activity of an alternating shift through all 16 chains of the final netlist; limit 18.9 mV | signoff ir and check-ir, run 012 | runs/012 |
| Setup and hold, all modes, SS and FF | met with extracted parasitics | not met (signoff): func and bist setup -31.1 ps at SS (54 endpoints), +96.7 ps at TT; hold +7.4 ps at SS, +5.1 ps at TT, -0.2 ps at FF (1, a chain hop, also in shift); shift setup +919.5 ps; capture hold +7.4 ps at SS and -6.9 ps at FF (6) | signoff, run 012 | runs/012 |
| Clocks | slew 60 ps at TT, port skew 50 ps | met (signoff clocks): port skew 45.6 ps at SS (0 of 661 over; the response registers that the final ECO clocks later), clock-pin slew 53.0 ps at TT (0 of 12,976 over) | signoff clocks, run 012 | runs/012 |
| DRC, LVS, routing | no class beyond a stock block's | pass (signoff): no routing miss, no DRC marker beyond the classes stock blocks break, LVS traced to the cells' pins (no ASAP7 device deck) | signoff, run 012 | runs/012 |
| Data-pin slew, load | Liberty limits (320 ps) at every corner | met (signoff electrical, 25 of 25 items) | signoff, run 012 | runs/012 |
| Scan shift, every chain, final netlist | every bit | pass: 12,974 flops, 13,698 bits compared, longest chain 829 | check-netlist-scan, run 012 | runs/012 |
| Four-state reset, final netlist | no control output unknown | pass: 1,643 checks, 7 control outputs, 4 resets | check-netlist-four-state, run 012 | runs/012 |

## Build and test

The test command, which `.ci/run` calls, is:

    make ci

It runs, side by side, `signoff run signoff/mussel_hpt.toml --only
lock,design,bench,coverage,mutants`, the project's own group-clock and
four-state reset simulations, and the flow through global placement followed
by the floorplan and scan target check, its negative test and `signoff run
--early` on the placed database. The last clean-clone run took 26 minutes
with the sign-off run of run 011 beside it on the same machine (23 minutes
alone in an earlier run), most of it synthesis and placement.

Other targets:

| Target | What it does |
|---|---|
| `make bench` | the bench alone (about a minute) |
| `make model` | the Murphi protocol models (about 7 minutes, outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `scan_hold`, `detail_route`, `eco`, `final_eco`, `finish` | flow stages; each is redone only when its inputs' content changes (the stages read only the constraint files that `flow.sdc` sources, and `scan_hold` and `eco` the shift- and capture-mode files too); `scan_hold` is a capture-mode session for the crossing ends and a shift-mode session for the chain hops; `eco` is extraction, the shift-mode listing of spare chain-hop delay cells, a listing for each test mode of the delay cells that hold still needs, the repair after routing, and threshold-flavour swaps on the routed design, each in a session of its own; `final_eco` is extraction and one session that clocks the capture registers of short port paths later, repairs setup without cloning and slew, runs a hold listing for each sign-off mode, inserts delay cells where setup pays and routes the changed nets again |
| `make check-floorplan` | placed design against the floorplan and scan targets |
| `make signoff` | rebuilds to the GDS, then runs the whole `signoff` run, the own layout, IR and netlist checks below and `make views`; fails if any fails (outside CI, about three hours from a clean checkout) |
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
