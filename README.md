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
`build/eco/flow/6_final.odb` at commit e0a2fee, drawn by
`scripts/layout_image.tcl` with the command of `make eco-image`), the last
layout signed off, without wires or power grid, and the 245 cells that the
ECO added to release 1.0's layout in green. The second-doubleword macros
sit in a 2x2 block beside the west band, the first-doubleword macros around
the compare channel, the tag macros at the channel's south mouth and the
VSID macros in the west band. Run 018's placed database of release 1.2 is
`runs/images/place.png`, and its routed database after the ECO stage
(`5_route.odb`, `make image-route`) is `runs/images/route.png`; run 019's
routed database after the ECO stage, drawn by the same command, is
`runs/images/route_019.png`; run 021 rebuilt the same database.

## Status

**Release 1.2** (`doc/release_1.2.rst`) mends three faults of the RTL of
release 1.1 and implements the block anew from its RTL. A completion
enters the response buffer only while the skid entries are empty or in its
own bubble's place, so hits after a response stall are again answered
within 9 cycles; the completion bubble carries a response place, so a core
that drops `core_rsp_ready` now and then cannot starve a completion; and
every demand miss launches its next two pages, also inside a range that a
live stream once launched, so a walk over launched pages whose entries
have left the prefetch buffer runs from the prefetch buffer again after
its first miss, whether or not an older stream covers that miss. Each
fault has a bench test that fails on release 1.1's RTL and passes now
(`+test=latency`, `+test=model`), and the covered second walks fail on
the RTL of commit 6c393b8 too. The RTL of release 1.1 is merged into
`rtl/`, and the interface, integration and hand-off notes state the
register, BIST, counter, bus and predictor behaviour as the RTL has it.

On the RTL of release 1.2 the bench, coverage and mutants pass: accepted
and compared 1,000 per 1,000 cycles, hit latency 8, BIST 29,827 cycles,
lines 99.0% and branches 99.1%, 30 of 30 mutants and 20 of 20 in control
logic. The pipeline model passes with the mended completion rule at 2 and
1 response places.

**Not signed off.** Release 1.2 has no finished layout. The last
finished and signed-off layout is release 1.1's, of commit e0a2fee (run
016), and `handoff/` holds its views, so the delivered block still has
the three faults above. A whole `make signoff` of commit 839cc53 (the RTL
of commit 16b402d), run from a clean checkout on two other machines and
not here, failed on items that `signoff/pending` does not list: setup at
SS in func -38.3 ps (`core_rsp_ready` to `u_core_port.output_side[85]`,
18 ends), hold -16.4 ps at SS and -41.1 ps at TT on the core request
registers' port inputs (20 and 88 ends), port-register skew 63.8 ps at SS
and 52.2 ps at FF (50 allowed; 35 and 8 of 661 registers over),
clock-pin slew 112.1 ps at TT (60 allowed; 50 pins over), 19 more slack
and clock items, and the run record (`runs/signoff.csv` holds run
013's figures for this configuration). The final ECO's scripts show the
cause of the clock items and of the hold at TT: its later clocks, which
take short port paths' capture registers one buffer later, put a whole
leaf net's moving registers below one buffer, judged each move before
its clock net had wire and never again once routed, and no step of the
flow read hold at TT. Commit 68586b7 splits the moves into clusters of
20 um, holds them to 40 ps, judges them again on the first round's routed
wires (a larger buffer for slew, back to the leaf past 45 ps) and lists
hold at TT; commit 9c8d6d5 keeps the response register's next word out
of its load select, so that `core_rsp_ready` reaches a response bit
through seven cells instead of nine. Neither change has been laid out to
the end, so every item above is still open. Run 024
(`runs/024_release_1_2.rst`), `make signoff` of commit 6e82754 from an
empty build folder, had reached the route of its final ECO's first
round at its record: that round read +15.1 ps setup at SS before its
route, and left about 130 port ends of `u_core_port` (the core request
data inputs first, 23.5 ps short at FF) without delay cells, since none
pays at SS even without the listing's margin (commit 9069ca3); two clock
pins that the tree builder hung on a second-level tree net read over
280 ps of slew at SS after the detailed route. Run 023's build
(commit 839cc53's RTL) went on with the present final ECO through its
first round: the project's own timing sessions on that routed database
read port registers within 36.8 ps of the mean, clock-pin slew at most
51.4 ps at TT, no hold end short at SS, TT or FF, and setup -18.7 ps at
SS on `core_rsp_ready` to `u_core_port.output_side` (func mode only;
not sign-off). A whole `make signoff` from an empty build folder takes
more than 8 hours here.
Runs 018, 019 and 021 are where the ECO stages got their present form.

**Release 1.1** (`doc/release_1.1.rst`) is commit e0a2fee: the
`LOCK_RETRY_LIMIT` field as a functional ECO on release 1.0's layout, run
016, `SIGNOFF PASS mussel_hpt_eco: 30 passed`, and signed off again from
a clean checkout by run 017. Its ECO stages, patches and configuration
stay in `eco/`, outside the build and CI; they run at commit e0a2fee,
whose Makefile includes `eco/eco.mk`. **Release 1.0**
(`doc/release_1.0.rst`) is commit 935104f, run 015.

Open, with reasons in `doc/release_1.2.rst`:

- Release 1.2's layout, its whole `signoff` run in every mode, its own
  checks and netlist simulations and its hand-off views: release 1.2 is
  not signed off, and the delivered views (release 1.1, run 016) carry
  its three faults. The misses that a whole run of commit 839cc53 listed
  (above: setup -38.3 ps at SS, hold at SS and TT, port skew at SS and FF,
  clock slew at TT, the run record) stay open until a run of the present
  flow and RTL reaches sign-off. In run 024 (present flow and RTL), the
  final ECO's first round left about 130 port ends of `u_core_port`
  short of hold at FF (the core request data inputs by 23.5 ps) with no
  delay cell that setup at SS pays for, and two clock pins on a
  second-level tree net read over 280 ps of slew at SS after the
  detailed route; its second round, finish and sign-off were not reached.
- The start-up clear runs twice after each reset, where the specification
  (section 10.4) describes one; `core_req_ready` still rises within the
  reset bound.
- The pipeline model does not reach the skid rule with its two tags; a run
  with three tags and places did not finish in 300 s.
- The stream range proof (`make proof`) is undecided on the present
  predictor: its induction step did not end within 40 minutes, and it
  fails.
- Capture through the group clocks is simulated on the RTL only.
- The count that catches the held invalidation counter's bit 19 takes
  over a minute, so it runs as an extra bench, which counts for mutants
  and coverage but not at a release.
- The SRAM macros have typical views only.

The block is one flat level, so no flat-timing script across levels is
needed.

## Targets and results

The table gives each target of the specification against what was
measured, with the run and commit that measured it. The function rows are
release 1.2's, from `make ci` on a clean clone of commit 9c8d6d5 (the RTL
and bench of release 1.2). The layout rows are still release 1.1's, from
run 016's whole `signoff run` of the ECO configuration (commit 8ee4309 for
its bench) and its own checks, since release 1.2's layout is not yet
signed off.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Requests accepted, prefetch window | 1000 per 1000 cycles | 1000 | signoff bench test=workload, make ci | 9c8d6d5 |
| Groups compared, hit window | 1000 per 1000 cycles | 1000 | signoff bench test=workload, make ci | 9c8d6d5 |
| Hit latency, both buffers | 9 cycles at most | 8 in the workload; within 9 after a response stall once its places are back (test=latency) | signoff bench, make ci | 9c8d6d5 |
| BIST, all 12 macros | under 50,000 cycles | 29,827 (RTL of 1.2); 29,792 on release 1.1's final netlist | signoff bench test=bist, make ci; eco-check-netlist-bist, run 016 | 9c8d6d5, 8ee4309 |
| Mutants caught, all modules | 85% of 30 | 30 of 30, the extra bench's long count included (29 of 30 by the main bench) | signoff mutants, make ci | 9c8d6d5 |
| Mutants caught, control logic | 70% of 20 | 20 of 20 | signoff mutants, make ci | 9c8d6d5 |
| Line and branch coverage | 90% | 99.0% and 99.1% by the main bench | signoff coverage, make ci | 9c8d6d5 |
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
on the placed database. The last clean-clone run (commit 9c8d6d5, empty
HOME) took 33 minutes beside the clock-tree and global-route stages of a
`make signoff` on the same machine.

Other targets:

| Target | What it does |
|---|---|
| `make bench` | the bench alone (about a minute) |
| `make model` | the Murphi protocol models (about 7 minutes, outside CI) |
| `make proof` | the SymbiYosys proof that the launched ranges of the live streams of one VSID and page size are disjoint, at 4 streams, then the same proof on a predictor copy with a deliberate fault, which must end in a counterexample (outside CI; on the present predictor the proof is undecided, see `doc/release_1.2.rst`, section 5) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `scan_hold`, `detail_route`, `eco`, `eco_route`, `final_eco`, `finish` | flow stages; each is redone only when its inputs' content changes (the stages read only the constraint files that `flow.sdc` sources, and `scan_hold` and `eco` the shift- and capture-mode files too); `scan_hold` is a capture-mode session for the crossing ends and a shift-mode session for the chain hops; `eco` is extraction, the shift-mode listing of spare chain-hop delay cells, a listing for each test mode of the delay cells that hold still needs, and the repair after routing, each in a session of its own; `eco_route` routes the changed nets again (`flow/eco_route.tcl`, which first takes out the wires that end on a pin away from its access point, `flow/split_wires.tcl`, with the access-point retries of the final ECO) and swaps threshold flavours on the routed design; `final_eco` is extraction and two rounds on the routed design: the first clocks the capture registers of short port paths later and repairs setup without cloning and slew, the second repairs on the first round's routed wires by sizing only (no buffers, no pin swaps) and splits the far loads of a slew driver that is the largest of its kind; each round runs a hold listing for each sign-off mode, inserts delay cells where setup pays, and routes the changed nets again in sessions of their own (`flow/final_route.tcl`), which, when the router stops at a pin without an access point or, in their first three routes, ends with markers left, take out the wires around the pins or markers and the wires that end on a pin away from its access point, and route again (`flow/route_access.tcl`; the ECO stage's route does the same) |
| `make check-floorplan` | placed design against the floorplan and scan targets |
| `make signoff` | rebuilds every stage whose inputs changed up to the GDS, then runs the sign-off steps in three groups, the steps of a group side by side: the views with the hand-off copies that `signoff`'s `rebuilt` check reads (`build/handoff`), the shift activity and the four-state netlist simulation; the whole `signoff` run on 10 cores (`SIGNOFF_JOBS`) beside the own layout checks and the scan and BIST netlist simulations; the IR check, which reads the `signoff` report, and the netlist negative runs. Every step prints its start and end, and the target fails if any step fails (outside CI; release 1.2's whole run of commit 839cc53 failed, see the status) |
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
undriven), KLayout, rumur (Debian package) for `make model`, and SymbiYosys
with z3 for `make proof`. `xvfb-run` (Debian package xvfb) and ImageMagick
draw the layout pictures.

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
| `handoff/` | hand-off notes, small views and checksums of release 1.1 (run 016, commit e0a2fee); release 1.2 has no signed-off views yet |
