# Mussel-HPT

Mussel-HPT (`mussel_hpt`) is the hashed-page-table translation prefetcher of one
server CPU core. It turns effective addresses into translations through a
32-entry segment buffer and a two-way cache of 128 page-table groups, reads
missing groups from the L2 with eight probe slots, prefetches the next pages of
sequential streams into a 16-entry prefetch buffer, and keeps all of it ordered
against global invalidation broadcasts. It is one flat block on ASAP7 at 1.0 GHz
(SS, 0.63 V, 100 C) with 12 SRAM macros, staggered scan shift over four group
clocks and a March C- memory BIST.

![Placed layout](runs/images/place.png)

The picture shows the placed database of run 003 (`build/flow/3_place.odb`): the
second-doubleword macros in a 2x2 block beside the west band, the first-doubleword
macros around the compare channel, the tag macros at the channel's south mouth and
the VSID macros in the west band. The power grid is hidden.

## Status

The block is **not signed off**. The RTL, the bench, the protocol models and the
flow through global placement are complete at full size. Six clock-tree runs
did not converge (runs/004): the clock gate of the response register misses
the `core_rsp_ready` budget by 186 ps once the tree exists, and hold repair
stalls. Routing, the hand-off views and the whole `signoff` run have not been
made, so every layout, timing and deck check stands open in `signoff/pending`. The RTL
is not frozen, and the outline in `doc/specification.rst` is still the placed
trial's.

## Targets and results

The table gives each target of the specification against what was measured, with
the run and commit that measured it. Bench figures are from `signoff run --only
lock,design,bench` on the RTL; flow figures are the flow's own reports.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Requests accepted, prefetch window | 1000 per 1000 cycles | 1000 | bench test=workload | 3387548 |
| Groups compared, hit window | 1000 per 1000 cycles | 1000 | bench test=workload | 3387548 |
| Hit latency, both buffers | 9 cycles at most | 8 | bench test=workload | 3387548 |
| BIST, all 12 macros | under 50,000 cycles | 29,817 | bench test=bist | 3387548 |
| Mutants caught, all modules | 85% of 30 | 29 of 30 | signoff mutants | 81ff2c8 |
| Mutants caught, control logic | 70% of 20 | 20 of 20 | signoff mutants | 81ff2c8 |
| Line and branch coverage | 90% | 99.0% and 98.5% | signoff coverage | 3387548 |
| Cells (STREAMS = 8) | near 50,000, ceiling 100,000 | 56,263 after synthesis | runs/001, runs/003 | 3387548 |
| Outline | 1.6:1 at 54% | 238.5 x 149.0 um, 53.7% | runs/003 | 3387548 |
| Scan chains | balanced within 2%, at most 27% a group | within 0.12%, 25.3% largest | runs/003 | 3387548 |
| SLVT share | 35% of cells at most | 15.2% after synthesis (8,536 of 56,251 cells) | synthesis of run 003 | 3387548 |
| Placed setup, func, slow corner | within about 5% of 1 ns | WNS 0 ps, worst core_clk slack +16.8 ps (ideal clocks) | runs/003 | 3387548 |
| Setup after the clock tree, func, slow corner | met | WNS -186 ps, 8 endpoints, not converged | runs/004 | placement of 3387548, flow/cts.tcl of the commit that adds runs/004 |
| Hold, IR drop, DRC, LVS, shift and capture timing | specification limits | not run | | |

## Build and test

The test command, which `.ci/run` calls, is:

    make ci

It runs, side by side, `signoff run signoff/mussel_hpt.toml --only
lock,design,bench,coverage,mutants`, the project's own group-clock and
four-state reset simulations, and the flow through global placement followed
by the floorplan and scan target check, its negative test and `signoff run
--early` on the placed database. On this machine it takes about 25 minutes (23 in the last clean-clone run), most of it synthesis and placement.

Other targets:

| Target | What it does |
|---|---|
| `make bench` | the bench alone (about a minute) |
| `make model` | the Murphi protocol models (about 7 minutes, outside CI) |
| `make synth`, `make floorplan`, `make place` | flow stages; each is redone only when its inputs' content changes |
| `make check-floorplan` | placed design against the floorplan and scan targets |
| `make signoff` | the whole sign-off run (needs the routed database, not yet built) |

Build output goes to `build/`, which may be a link to a cache folder.

## Tools

The project needs the installed `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD, OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, Yosys, Verilator 5, Icarus Verilog 13
(the kit's clock-gate model needs it; Icarus 12 leaves its timing-check nets
undriven), KLayout, and rumur (Debian package) for `make model`. `xvfb-run`
(Debian package xvfb) draws the layout picture.

## Contents

| Path | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review table |
| `rtl/` | Verilog RTL, one module per file |
| `models/` | plain-write behavioural models of the four macro kinds |
| `tb/` | self-checking testbench and reference model |
| `tests/` | own simulations of the group clocks and four-state reset, deliberate faults |
| `protocol/` | Murphi models of invalidation ordering and of the lookup pipeline |
| `constraints/` | SDC for the modes func, bist, shift and capture |
| `flow/` | synthesis settings and the own floorplan, power, scan and placement stages |
| `scripts/` | own checks and the layout picture |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table and run records |
