# Mussel-HPT

Mussel-HPT (`mussel_hpt`) is the hashed-page-table translation prefetcher of one
server CPU core. It turns effective addresses into translations through a
32-entry segment buffer and a two-way cache of 128 page-table groups, reads
missing groups from the L2 with eight probe slots, prefetches the next pages of
sequential streams into a 16-entry prefetch buffer, and keeps all of it ordered
against global invalidation broadcasts. It is one flat block on ASAP7 at 1.0 GHz
(SS, 0.63 V, 100 C) with 12 SRAM macros, staggered scan shift over four group
clocks and a March C- memory BIST.

![Layout of release 1.1](runs/images/eco.png)

The picture shows the final database of release 1.1 (run 016,
`build/eco/flow/6_final.odb`, drawn by `scripts/layout_image.tcl` with the
command of `make eco-image`) without wires or power grid, and the 245 cells
that the ECO added to release 1.0's layout in green: the new registers and
the patch logic lie near the south edge, beside the AHB registers and the
probe slots that they extend (x 143 to 185 um, y 9 to 37 um). The
second-doubleword macros sit in a 2x2 block beside the west band, the
first-doubleword macros around the compare channel, the tag macros at the
channel's south mouth and the VSID macros in the west band. Run 015's
routed picture is `runs/images/final.png`.

## Status

**Release 1.1** (`doc/release_1.1.rst`) adds the `LOCK_RETRY_LIMIT` field
(`CONTROL` bits 7:4, reset value 3) as a functional ECO on the final
database of release 1.0 (`doc/eco_retry_limit.rst`): 28 scan flops and 193
patch cells added, every 1.0 cell in its place, pins, pin order and outline
unchanged. Run 016 built it with the stages of `eco/eco.mk`, and its whole
`signoff run signoff/mussel_hpt_eco.toml` ends `SIGNOFF PASS
mussel_hpt_eco: 30 passed` (antenna, levels and faults not applicable;
record written then), with `signoff/pending` empty. The ECO's `frozen`
figures are 245 cells added, 0 removed, 5 resized, 0 moved and 643 nets
rerouted, within the plan's bounds. Setup at SS is +11.1 ps, hold at FF
+1.4 ps in shift (the `core_rsp_ready` port path of 1.0, 0.7 ps less than
in run 015). Run 016's own checks and netlist simulations (layout targets,
scan shift through all 16 chains, BIST, four-state reset) pass on its final
netlist.

**Release 1.0** (`doc/release_1.0.rst`) is commit 935104f, signed off by run
015, `make signoff` from a clean clone. Its RTL, constraints, flow and
sign-off configuration are unchanged here apart from the extra bench of the
long count (below), so `make signoff-1.0` (or `make finish` and the GDS
rule) rebuilds its database, which is run 015's: the ECO's stages start from
it.

`signoff run --release` passes on both configurations at commit a56e609:
`SIGNOFF PASS mussel_hpt: 29 passed` on run 015's database and `SIGNOFF
PASS mussel_hpt_eco: 31 passed` on run 016's (`doc/release_1.1.rst`,
section 7). `make signoff` rebuilds 1.0, signs it off, and builds and signs
off the 1.1 ECO beside it; `make release` applies the release bars to both
configurations. Run 017 (`runs/017_clean_checkout.rst`) ran `make
signoff` and `make release` from a clean clone, in two parts: it was
stopped once in the sign-off steps and restarted at commit 28cc35d in the
same build folder, where make rebuilt no finished stage. The 1.0 database
came out in 4 hours 20 minutes with run 015's netlist and DEF bytes, the
ECO's with run 016's, and the 1.1 views with the committed checksums but
for the GDS and SPEF. Both `signoff` runs ended SIGNOFF PASS (29 and 31
passed), every own check and netlist simulation passed on both final
netlists, and `make release` passed on both (29 of 30 mutants under the
release bars). One uninterrupted `make signoff` takes about 6 hours 53
minutes from its step times, more than the six hours planned.

Open, with reasons in `doc/release_1.1.rst`:

- A clean `make signoff` takes about 6 hours 53 minutes on 15 cores,
  not six: the 1.0 stages and the ECO's routing run at the thread counts
  that repeat their bytes, and the 1.1 shift audit at SS takes 75 minutes.
- The hold margin is thin: +1.4 ps in shift at FF.
- Capture through the group clocks is simulated on the RTL only.
- The count that catches the held invalidation counter's bit 19 takes
  over a minute, so it runs as an extra bench, which counts for mutants
  and coverage but not at a release.
- The SRAM macros have typical views only.

The block is one flat level, so no flat-timing script across levels is
needed.

## Targets and results

The table gives each target of the specification against what was measured
on release 1.1, with the run and commit that measured it: run 016's whole
`signoff run` of the ECO configuration (commit 8ee4309 for its bench) and
its own checks on the ECO's final database and netlist.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Requests accepted, prefetch window | 1000 per 1000 cycles | 1000 | signoff bench test=workload, run 016 | 8ee4309 |
| Groups compared, hit window | 1000 per 1000 cycles | 1000 | signoff bench test=workload, run 016 | 8ee4309 |
| Hit latency, both buffers | 9 cycles at most | 8 | signoff bench test=workload, run 016 | 8ee4309 |
| BIST, all 12 macros | under 50,000 cycles | 29,827 (RTL), 29,792 (final netlist) | signoff bench test=bist and eco-check-netlist-bist, run 016 | 8ee4309 |
| Mutants caught, all modules | 85% of 30 | 30 of 30, the extra bench's long count included (29 of 30 by the main bench) | signoff mutants, run 016 | 8ee4309 |
| Mutants caught, control logic | 70% of 20 | 20 of 20 | signoff mutants, run 016 | 8ee4309 |
| Line and branch coverage | 90% | 98.9% and 99.0% | signoff coverage, run 016 | 8ee4309 |
| Cells (STREAMS = 8) | near 50,000, ceiling 100,000 | 57,147 in sign-off's count of the patched RTL's synthesis, 72,100 placed | signoff size, run 016 | 8ee4309 |
| Outline | 1.6:1 at 54% | 238.518 x 149.040 um core, die 37,241.6 um2 (goal passes), 58.5% routed, unchanged by the ECO (`frozen`) | signoff goals and frozen, check-layout, run 016 | 8ee4309 |
| Scan chains | balanced within 2%, at most 27% a group | 16 chains of 800 to 839 flops, spreads 1.31%, 1.11%, 0.49% and 0.25%, 25.6% largest group | eco-check-layout, run 016 | 8ee4309 |
| SLVT share | 35% of cells at most | 9.5% (6,822 of 72,100 cells without taps, fill and decap) | eco-check-layout, run 016 | 8ee4309 |
| Hold-buffer area | under 8% of cell area | 6.99% (9,390 delay cells, 790.9 of 11,319.3 um2) | eco-check-layout, run 016 | 8ee4309 |
| Static IR, signoff | 2.4% per rail | 1.30% (9.08 mV), the workload with the bench's activity | signoff ir, run 016 | 8ee4309 |
| Static IR, 1.25 x larger load | 3% per rail | the workload is larger: 11.35 mV VDD and 9.60 mV VSS at 1.25 times sign-off's figure; shift load 1.92 and 2.00 mV at 1.25 times, with the activity of an alternating shift through all 16 chains of the final netlist; limit 18.9 mV | signoff ir and eco-check-ir, run 016 | 8ee4309 |
| Setup and hold, all modes, SS and FF | met with extracted parasitics | met (signoff slack, 72 of 72 items): func and bist setup +11.1 ps at SS, +97.4 ps at TT, +142.3 ps at FF; hold +7.4, +5.1 and +4.3 ps; shift hold +7.4, +5.1 and +1.4 ps, capture hold +7.4, +5.1 and +3.9 ps at SS, TT and FF | signoff, run 016 | 8ee4309 |
| Clocks | slew 60 ps at TT, port skew 50 ps | met (signoff clocks, 35 of 35 items): port skew 45.1 ps at SS (0 of 661 over), clock-pin slew 53.0 ps at TT | signoff clocks, run 016 | 8ee4309 |
| DRC, LVS, routing | no class beyond a stock block's | pass (signoff): no routing miss, no DRC marker beyond the classes stock blocks break, LVS traced to the cells' pins | signoff, run 016 | 8ee4309 |
| Data-pin slew, load | Liberty limits (320 ps) at every corner | met (signoff electrical, 25 of 25 items) | signoff, run 016 | 8ee4309 |
| Scan shift, every chain, final netlist | every bit | pass: 13,002 flops, 13,990 bits compared, longest chain 839 | eco-check-netlist-scan, run 016 | 8ee4309 |
| Four-state reset, final netlist | no control output unknown | pass: 1,643 checks, 7 control outputs, 4 resets | eco-check-netlist-four-state, run 016 | 8ee4309 |

## Build and test

The test command, which `.ci/run` calls, is:

    make ci

It runs, side by side, `signoff run --only lock,design,bench,coverage,mutants`
on `signoff/mussel_hpt.toml`, the project's own group-clock and four-state
reset simulations, and the flow through global placement followed by the
floorplan and scan target check, its negative test and `signoff run --early`
on the placed database. @@CI_TIME@@

Other targets:

| Target | What it does |
|---|---|
| `make bench` | the bench alone (about a minute) |
| `make model` | the Murphi protocol models (about 7 minutes, outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `scan_hold`, `detail_route`, `eco`, `final_eco`, `finish` | flow stages; each is redone only when its inputs' content changes (the stages read only the constraint files that `flow.sdc` sources, and `scan_hold` and `eco` the shift- and capture-mode files too); `scan_hold` is a capture-mode session for the crossing ends and a shift-mode session for the chain hops; `eco` is extraction, the shift-mode listing of spare chain-hop delay cells, a listing for each test mode of the delay cells that hold still needs, the repair after routing, and threshold-flavour swaps on the routed design, each in a session of its own; `final_eco` is extraction and two rounds on the routed design: the first clocks the capture registers of short port paths later and repairs setup without cloning and slew, the second repairs on the first round's routed wires by sizing only (no buffers, no pin swaps) and splits the far loads of a slew driver that is the largest of its kind; each round runs a hold listing for each sign-off mode, inserts delay cells where setup pays, and routes the changed nets again in sessions of their own (`flow/final_route.tcl`), which, when the router stops at a pin without an access point, take out the wires around it and route again |
| `make check-floorplan` | placed design against the floorplan and scan targets |
| `make signoff` | rebuilds every stage whose inputs changed up to the GDS, then runs the sign-off steps in three groups, the steps of a group side by side: the views with the hand-off copies that `signoff`'s `rebuilt` check reads (`build/handoff`), the shift activity and the four-state netlist simulation; the whole `signoff` run on 10 cores (`SIGNOFF_JOBS`) beside the own layout checks and the scan and BIST netlist simulations; the IR check, which reads the `signoff` report, and the netlist negative runs. Every step prints its start and end, and the target fails if any step fails (outside CI; @@SIGNOFF_TIME@@) |
| `make release` | `signoff run --release` on the database that `make signoff` left |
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
| `doc/` | specification, interface, integration notes, design review table, release notes, the plan of the release 1.1 ECO |
| `eco/` | the release 1.1 ECO on release 1.0's layout: RTL and bench patches, netlist patch, edit script, make stages and sign-off configuration; outside the build and CI, they run at commit e0a2fee |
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
| `handoff/` | hand-off notes, small views and checksums of release 1.2 (run 018) |
