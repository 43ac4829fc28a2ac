..
   =============================================================================
   index.rst : table of the implementation runs
   =============================================================================

Implementation Runs
===================

Each run that decided something has a record beside this file. Slack is setup
at the slow corner in func mode, from the flow's own report, with ideal clocks
until a clock tree is built and extracted parasitics in run 007. Hold is the
fast-corner WNS in ps. Hold, overflow and DRC are given once the stages
that measure them have run.

====  ===================  ================  ========  ========  ====  ========  ===  ===================
Run   Stage reached        Cells (synth)     WNS ps    TNS ns    Hold  Overflow  DRC  Area um2 (macros in)
====  ===================  ================  ========  ========  ====  ========  ===  ===================
001   synthesis            61,895 / 57,691   n/a       n/a       n/a   n/a       n/a  18,346 / 17,715
002   global placement     57,220            -78.9     -17.28    n/a   n/a       n/a  17,671
003   global placement     56,263            0.0       0.00      n/a   n/a       n/a  19,076 placed
004   clock tree (failed)  56,263            -186.0    -0.23     -91   n/a       n/a  +3.4% buffers
005   clock tree           56,863            -6.8      -0.01     -7    n/a       n/a  19,134 placed
006   global route trials  56,863            -136.8    -31.04    -86   0         n/a  868 mm wire (GRT)
007   GDS, whole sign-off  56,863            -92.9     -9.94     -39   0         0    33,194 with fill
008   GDS, whole sign-off  56,863            -197.5    -24.94    -27   0         0    33,194 with fill
009   GDS, whole sign-off  57,026            -43.5     -1.08     -8    0         0    33,194 with fill
010   GDS, whole sign-off  57,026            -38.9     -1.22     -2    0         0    33,194 with fill
011   GDS, whole sign-off  57,026            -17.3     -0.34     -7    0         0    33,194 with fill
012   GDS, whole sign-off  57,026            -31.1     -0.67     -0.2  0         0    33,194 with fill
013   GDS, SIGNOFF PASS    57,026            +6.9      0.00      +2.3  0         0    33,194 with fill
015   release, PASS        57,026            +8.5      0.00      +2.1  0         0    33,194 with fill
016   ECO 1.1, PASS        57,147 (patched)  +11.1     0.00      +1.4  0         0    33,194 with fill
017   clean make, PASS     57,026            +8.5      0.00      +2.1  0         0    33,194 with fill
018   ECO after route      n/a               -23.5     -0.85     -19   0         0    n/a (1.2, stopped)
019   ECO after route      56,429            -56.1     -3.26     -17   0         0    n/a (1.2, stopped)
021   final ECO, round 1   56,429            -50.5     n/a       -4    0         n/a  n/a (1.2, stopped)
023   final ECO, round 1   57,019            -33.2     n/a       +5    0         0    n/a (1.2, stopped)
024   final ECO, round 1   56,352            +15.1     n/a       -23   0         n/a  n/a (1.2, stopped)
====  ===================  ================  ========  ========  ====  ========  ===  ===================

Records: ``001_stream_count.rst`` (STREAMS 16 against 8), ``002_trial_placement.rst``
(first placements and the ``core_rsp_ready`` path), ``003_response_enable.rst``
(the response register enable and the placed result), ``004_clock_tree_trials.rst``
(six clock-tree runs, none converged), ``005_clock_tree.rst`` (response register by
select, balanced group trees, first converged tree), ``006_tree_trials.rst`` (first
global route, hold repair outside incremental routing, five clock-tree trials),
``007_first_full_pass.rst`` (routing, GDS, the first whole sign-off run and the own checks),
``008_second_pass.rst`` (SRAM clocks, split clock nets, balanced domains, the new grid and
test-mode constraints; the shift-mode hold stage and its setup loss), ``009_closure_pass.rst``
(registered ``hrdata``, the fixed outline, clock sinks and port registers, the M4 blockage, the
repair stage after routing, and the whole sign-off runs before and after it),
``009_test_modes.rst`` (hold across group offsets, shift IR against the workload, group share),
``010_recovery_pass.rst`` (spare chain-hop delay cells taken out after routing, clock-pin moves,
buffers on long nets, whole sign-off run), ``010_test_modes.rst`` (the test-mode analyses on run 010),
``011_test_mode_hold.rst`` (capture-mode hold before routing, test-mode delay cells after routing,
the flavour pass on the routed design, whole sign-off run), ``012_final_eco.rst`` (the final ECO
on the routed design: later clocks for the ``core_rsp_ready`` capture registers, hold cells from
all four modes, whole sign-off run; run 013's second round started), ``013_final_eco_rounds.rst``
(the final ECO in two rounds, the second sizing on the first round's routed wires; routing
sessions that get past a pin without access; whole sign-off run, SIGNOFF PASS),
``013_test_modes.rst`` (the test-mode analyses on run 013), ``015_release_run.rst`` (the
release run: ``make signoff`` from a clean checkout, every stage rebuilt, SIGNOFF PASS, the
test-mode analyses on it), ``016_eco_retry_limit.rst`` (the lock-retry limit ECO of release
1.1 on run 015's database: edit, routing, repair round, whole sign-off run, SIGNOFF PASS, and
make's second build of its stages), ``017_clean_checkout.rst`` (``make signoff`` of release 1.1 from a clean
checkout: the 1.0 database rebuilt with run 015's netlist and DEF bytes, the ECO's stages as in
run 016, both configurations SIGNOFF PASS and the release bars met, in two parts), ``018_release_1_2.rst`` (release 1.2 from the merged RTL: clock-tree legalization, stages to the detailed route, the ECO stage's access-point stops and slow region, through the ECO stage, stopped in the final ECO), ``019_release_1_2.rst`` (release 1.2 with the last predictor change: the global route's incremental overflow, the detailed route in 12 passes, the ECO stage holding the response register block and its route in 9 passes, the wider block and the unheld ECO stage tried, the final ECO's hard-region hold tried on run 018), ``021_release_1_2.rst`` (release 1.2 from an empty build folder on a new machine: run 019's figures repeated to the ECO route, the final ECO's first round held and not held, both short on the credit counter's port path, and the RTL with kept sums placed), ``023_release_1_2.rst`` (release 1.2 with the kept sums from an empty build folder to its ECO route, the failure list of commit 839cc53's sign-off elsewhere, the final ECO's clusters, routed clock check and hold listings at TT, tried on the detailed-route database, and the response register kept nets placed), ``024_release_1_2.rst`` (release 1.2 at commit 6e82754 from an empty build folder to its final ECO's first round: port ends whose hold no delay cell pays for, two clock pins on a tree trunk, hold cells without the margin; run 023's build through the present final ECO's first round, read at SS, TT and FF; route sessions that start again on markers left). Run 014, the committed flow's final ECO run from make on run 013's
earlier stages, is described in ``013_final_eco_rounds.rst`` and has no row: run 015 rebuilt the
same layout.

From run 013 the slack and hold columns are sign-off's (setup at SS in func,
hold the worst over all modes at FF), for runs that reached sign-off. For
runs 018 to 024, which did not, they are the flow's own figures at the
stage reached: for 023 the final ECO's first round after its route (func,
both corners in one session), for 024 the final ECO's first round after its
hold cells and before its route.
