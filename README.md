# Burgos-LFE

Burgos-LFE is the exact-match lookup front end of one packet pipeline of a
router line-card ASIC. It takes two 96-bit flow keys a cycle from the parser,
hashes each to one of 48 key groups, reads the bucket from one of eight
replicated SRAM banks, and returns two 40-bit results a cycle to the action
stage, 12 cycles after acceptance. Hot groups are copied into spare slots of
other banks in idle cycles. The block is built in ASAP7 at 1.0 GHz as a
partition, `lfe_bank` (four 256x128 SRAMs with SEC-DED, compare, write buffer
and March C- BIST), hardened once and placed eight times, and a top,
`burgos_lfe`, with the front end, directory, rebalancer, copy path, APB, an
IEEE 1149.1 TAP and full scan.

![The routed bank lfe_bank, run bank_route_3](runs/lfe_bank_route_3.png)

![The routed top burgos_lfe after its ECOs, run top_eco_patch_4](runs/top_eco_patch_4.png)

Current state (commit of this README; runs in `runs/runs.csv`, records in
runs/bank_route_6.rst, runs/top_eco_patch_2.rst and
runs/top_eco_patch_4.rst): three RTL faults were mended after freeze, each
with a bench run that failed before the mend: unaligned local APB
addresses, the bounded wait after a block, and the TAP's capture of BIST
results during a new run (test_top_s4: bench 17 of 17, coverage 96.97% and
93.24%, mutants 30 of 30 and 18 of 20). The bank's `scan_in` minimum input
delay is 0, and `scan_en` is timed in shift mode at both levels.

Both levels were rebuilt on these changes, and each passes sign-off:

- Bank: SIGNOFF PASS (bank_signoff_13 on bank_route_6, run again at
  cfd17b6): setup +9.8 ps, hold +8.3 ps.
- Top: SIGNOFF PASS (top_signoff_14 on top_eco_patch_4, at 63ccd17), 29
  checks, setup +5.1 ps at SS and hold +1.1 ps at FF in every mode, drc
  clean in the deck's sample of 370 windows.

The project's own checks on the final netlists (top_checks_10) pass
four-state, BIST, scan shift and flat timing over both levels (setup
+4.6 ps at SS, hold +3.0 ps at FF, in every mode). The targets script
still fails on scan wiring (3.09% in the bank, 3.12% with the top) and on
clock skew (135.6 ps in the bank at SS, 277.4 ps flat at SS), so the
design as a whole is not signed off.

After its route the top runs two ECO stages. `make top-eco-vt` makes
threshold swaps and the sign-off and routing ECOs. `make top-eco-patch`
applies `flow/burgos_lfe/eco_patch.txt`, a list of edits for the one
database that the stage before writes. It puts the ingress clock-gate
enables beside their gates, delay cells on 50 hold pins, V1 keep-outs at
two clock-gate pins where the router's cut broke the deck's corner rule,
and 36 SLVT repeaters on the links into and out of the banks. The bank's
timing views carry no on-chip variation inside the bank, so flat timing is
the check on those links (runs/top_eco_patch_4.rst). The result lanes are
ORed column by column (5185d77, a change after RTL freeze), which keeps
the spine's worst cut at 2,220 nets (top_cut_probe_2).

The figures come from the commits that `runs/runs.csv` gives for each
run:
fa97f08 for top_eco_patch_5, cfd17b6 for bank_signoff_13, 63ccd17 for
top_eco_patch_4,
top_signoff_14, top_checks_10 and top_v1_probe_2, a5e17fe for top_eco_patch_3, top_signoff_13,
top_v1_probe_1, flat_probe_swaps_1 and bank_view_ocv_probe_1,
35c5cf8 for top_eco_patch_2, top_signoff_12 and top_checks_9, 7e821f7
for top_eco_patch_1 and top_signoff_11, 995ff07 for top_signoff_10,
448f983 for bank_route_6 and bank_signoff_12, 159474a for top_grt_16,
top_route_11 and top_eco_route_5, 0984131 for bank_views_1, top_views_probe_1, top_grt_15 and
top_route_10, bdacaa7 for top_eco_route_3 and bank_signoff_11, 2d2d6dc
for top_eco_route_4, top_signoff_9 and top_checks_8, 1b254f5 for top_grt_14, top_route_9 and top_eco_vt_4, 3af0b45 for
top_eco_close_1, top_signoff_6 and top_checks_6, 9cf2c7b for
top_eco_route_2 and top_checks_7, the same files with two stale pending
rows removed for top_signoff_8, d54504d for
top_signoff_5 and top_checks_5, 798941a for bank_signoff_10 and
top_signoff_5b, 373e15c for top_grt_13 and 20ca77d for
top_route_8. CI passed on a clean clone of cfd17b6 (3 passed, 0 failed,
about 12 minutes).

## Targets and results

Figures come from the runs named; `runs/runs.csv` gives the commit of each
and `runs/*.rst` the record. freeze_top is the bench, coverage and mutant
run of the frozen RTL (e78f669) with the bench of b3b6e37, and
free_race_mutants the same run with the bench that adds `free_race`.

| target | limit | measured | run |
|---|---|---|---|
| clock, bank | 1.0 GHz at SS, 5% OCV, every mode | setup +9.8 ps (SS), hold +8.3 ps (FF), extracted | bank_route_6, bank_signoff_13 |
| clock, top | 1.0 GHz at SS, 5% OCV, every mode | extracted, every mode, on the bank's slew-indexed views: setup +5.1 ps at SS, hold +1.1 ps at FF; flat over both levels setup +4.6 ps at SS, hold +3.0 ps at FF | top_signoff_14, top_checks_10 |
| throughput | 2 lookups a cycle | 2.000 | bench `workload` |
| latency | at most 14, equal from every bank | 12 from every bank | bench `workload` |
| cells | about 177,000 | 189,001 routed (top 60,873 and 8 banks of 16,016, taps and fill apart); synthesis 44,522 top | top_checks_10, top_signoff_14 |
| SRAMs | 32 | 32 (4 a bank, 8 banks) | |
| bank utilization | 54% | 54.2% routed | bank_route_5 |
| outline | near 2.5:1 | 654.4 x 271.8 um, 2.41 | top_place_10 |
| channels | at most 12 um | widest 11.7 um (west edge) | top_cts_1 |
| chains | at most 320 flops, within 5% | 106 chains of 278 to 291 flops (4.5%), every bank chain on a top chain | top_checks_10 |
| scan wiring | at most 3% of wire | bank 3.09% routed (fails); top with banks 3.12% routed (fails) | targets_bank_6, top_checks_10 |
| SLVT | at most 25% of cells | 3.7% of all 189,001 cells (6,964, all in the top; 11.4% of the top's own; bank 0%) | top_checks_10 |
| clock skew | at most 100 ps | bank 135.6 ps at SS with its SRAM pins (fails); flat 277.4 ps at SS and 175.2 ps at FF (fails) | targets_bank_6, top_checks_10 |
| static IR | 3% at 1.25 x load (bank 0.4%, top 2.0%) | bank 0.12%; top 1.17% (sign-off ir check) | bank_signoff_9, top_signoff_14 |
| routing | DRC-clean GDS | bank clean; top 0 router violations after the route and the patch ECO's route, 0 DRC markers in the deck's 370 of 1,848 windows, and no V1 pair of the one failing pattern anywhere in the die | bank_route_6, top_route_11, top_eco_patch_4, top_signoff_14, top_v1_probe_2 |
| memory BIST from the TAP | under 20,000 cycles | 9,500 `clk` cycles from the TAP, 2,800 from APB, on the final netlists of top_eco_patch_4 and bank_route_6; stuck SRAMs found (BIST PASS) | top_checks_10 |
| scan shift | every chain | 106 chains shift through on the final netlists (SCAN PASS) | top_checks_10 |
| mutants | 85% and 70% | top 30 of 30, 18 of 20; bank 30 of 30, 20 of 20 | test_top_s4, test_bank_s2 |
| coverage | 90% lines and branches | top 96.97% and 93.24%; bank 100% and 100% | test_top_s4, test_bank_s2 |

## What is closed and what is open

Closed:

- Specification, interface, design review (R1 to R11 and S1 to S6, the
  redrawn floorplan and the spine), integration notes, verification plan and
  test floor description (`doc/`). RTL freeze at e78f669; the changes
  after it, 15124f7 (the BIST results crossing into the TAP) and 5185d77
  (the result-lane OR order), stand with their reasons in
  `doc/specification.rst`.
- Murphi models of the replication protocol (`make model`).
- RTL of both levels, the reference model and a 12-run self-checking bench
  that passes, with mutants and coverage above their bars; coverage runs in
  CI.
- Bank: floorplan, grid, scan with buffered ports, clock tree, routing to a
  DRC-clean GDS, a routed ECO stage, timing views at SS, FF and TT, each
  written in a session with only its corner loaded, and SIGNOFF PASS
  (bank_signoff_4 on bank_route_3). Rebuilt from an empty build folder it
  gives the same figures and SIGNOFF PASS again (bank_route_4,
  bank_signoff_5), and once more on a new machine by `make bank-views` in
  52 minutes (bank_route_5, bank_signoff_9). Its shift mode is timed on the
  tester clock's 3 ns high phase (bank_signoff_8). The ECO and the views
  run again only when their inputs' content changes, so that a second make
  leaves the top's inputs as they are. Its own scan-wiring and skew
  figures are open (below).
- Top: floorplan with a 64 um spine, placed at a density of 0.30, 34
  stitched chains with lockup latches, the hand-placed clock trunk, bump
  sources for IR, and the scan shift and memory BIST simulations on its
  clock-tree netlist.
- Top global route: the project's own stage (`make top-grt`), which fixed
  the three faults that kept the route from converging (runs/top_grt_1.rst):
  clock rules that restarted the router's rounds, M7 closed over the banks
  by the router (north-pin nets forced through them), and a routed clock
  5 to 235 ps later than the tree step's estimate. Fifteen rounds leave 28
  overflow on the rebuilt top (top_route_3).
- Top detailed route: bounded at the router's fifteenth iteration (the
  twelfth up to top_route_4), with the band between a bank's obstructions
  and its north edge blocked (top_route_3, top_route_4, top_route_6). Clean-up rounds that route the nets left in
  violation again are written (`flow/common/route_clean.sh`), and the top
  runs none. On top_route_3 the finish, the GDS and a whole sign-off run
  followed (top_signoff_1), with the scan, BIST, flat timing and targets
  scripts on the same folders.
- Project checks: flat timing (`make check-flat`), scan shift, BIST,
  four-state and targets scripts. The scan shift and flat timing scripts
  were seen to fail on a bad input, and the targets script fails on the
  scan wiring. `make check-bad-inputs` shows the BIST script failing on
  four engine faults (read-0 and read-1 compare, a late and a last failing
  address) and the four-state script failing on `pslverr` without reset,
  with both passing on the clean RTL (runs/checks_bad_inputs.rst). The
  stuck-bit SRAM model plants faults in two SRAMs of the named bank.
- Bench run `free_race`, which catches the rebalancer's `free_exists`
  mutant (free_race_mutants); the three survivors left are equivalent.
- The BIST results crossing into the TAP (15124f7, a change after freeze
  with the crossings report as its reason): the controller drains for 80
  cycles and clears the pass flags and results only at the start. Bench run
  `bist_window` passes on it and fails on the controller of e78f669
  (bist_window, test_top_s2).
- The top's synthesis keeps the RTL's state encoding (`-nofsm`), with which
  the rtl check passes on the synthesised top (rtl_nofsm).
- The top's clock structure (top_route_4): die-wide clock gates cloned per
  bank column, the tree builder's own clones connected, delay buffers
  shared by neighbouring gates, and a levelling to the banks that stops
  where it would chase. Balance target 699 ps at global route (794 ps in
  top_route_3), hold buffers 5,469 at the tree stage (10,135), and setup
  +5.3 ps and hold +4.6 ps in the flow's mode after the global route
  stage's repair.
- Test-mode constraints: `rst_n`, `presetn` and `trst_n` held high in
  shift, `trst_n` held high in capture and bist, `presetn` into `clk`
  bounded by the tester cycle, and a 3 ns high phase of the tester clock so
  that the lockup latches at the chain ends meet the scan_out budget of half
  the period. With them the shift mode passes but for the scan input hold
  (top_timing_4). In capture and bist, `rst_n` and `presetn` change only
  with the clocks stopped (`doc/test.rst`), so their paths into `clk`,
  `pclk` and `tck` are bounded by 10 ns; `tests/bist_tb.sv` asserts the
  10 ns gaps on the final netlists. A copy of the bench whose sequence
  breaks the rule failed with 15 errors when 2feb89b was made; that case is
  not in `make check-bad-inputs`, whose cases patch only the RTL. With that
  bound capture and bist keep only the
  functional misses (top_timing_6), and the flow's mode has it as well.
- The 22 checks that pass in top_signoff_4 on top_route_7: lock, size,
  placement, design, structure, grid, bench, crossings, coverage, equiv,
  macros, gatesim, power, corners, IR, rtl, exceptions, constrained, sdc,
  mutants, levels and goals. No open net and no short is left (LVS,
  parasitics and routing).
- `scan_in` has no setup check in func, capture and bist, where `scan_en`
  is held low and the scan flop's next state does not depend on SI (the
  reason is in the SDC), and it is a static input of those modes in the
  crossings list (dbb2387, 90e95c1). The crossings check passes
  (top_signoff_4).
- The top's tree stage runs again when the content of its inputs changes
  (dbb2387).

- Direct clock gates (`clock_plan.tcl`): a gate of at most 16 registers
  within 80 um drives them without a tree, standing on one of its
  registers with at most two gates in a 5 um square (3c96528), which took
  the router from 23 violations to one (top_route_7). The tree builder had
  given each of the directory's 144 gates a root and two leaf buffers in
  the box where top_route_4 left 88 of its 90 violations
  (runs/top_route_6.rst). Since 139d484 a direct gate is ICGx5 for up to 8
  registers within 30 um and ICGx8DC otherwise (60 um up to top_route_7).
- Global-route repair on the platform's M2 to M7 capacitance scaled by
  1.25, after the extracted nets of top_route_4's worst path carried 11 to
  30% more than the global route's estimate (`grt_repair.tcl`).
- The threshold ECO on the routed top (`make top-eco-vt`, in
  `make signoff`): setup by threshold swaps alone, which keep outlines and
  pins, since the routing ECO restarted the router over the whole die
  (top_eco_2). A check stops it if a cell is added, moved or changes
  outline (it caught 4 upsizes and 8 pin swaps, top_eco_vt_1) and, since
  835ab55, if a net loses its wire. Its run on top_route_6 took setup from
  -100.0 to -87.6 ps in the flow mode with 142 swaps (top_eco_vt_2); on
  top_route_7, in make's chain, from -82.7 to -79.8 ps with 129 swaps, and
  every one of the 66,846 wired nets kept its wire (top_eco_vt_3).
- Both levels rebuilt from an empty build folder on a new machine by the
  targets of `make signoff` (bank_route_5 in 52 minutes; top_route_6 to GDS
  in 4 hours 5 minutes, of them 104 minutes of detailed route on 12
  threads).

- SCAN_CONFIG, static while `clk` runs in capture and bist, is bounded by
  10 ns into `clk` there, with its reason in the SDC, in place of the 1 ns
  crossing bound (20ca77d). Flat timing in capture and bist went from
  -87.2 ps (TNS -12.5 ns) to the functional -79.8 ps (TNS -0.49 ns), and
  shift passes (flat_probe_scan_config, flat_probe_scan_config_2).
- The global-route repair runs without the 120 um wire cut, which f64bc11
  had kept in while its message said it went out (20ca77d).
- A clean-up round on the routed top costs about what its route does: for
  the one violation of top_route_7, 488 nets lost their wires and the
  router's first iteration ran over the whole die in 32 minutes at 19.9 GB
  to 7,759 violations (top_clean_probe_1), so the top still runs none.
- The spine's demand by cut (`make top-cut-demand`,
  `flow/burgos_lfe/cut_demand.tcl`): signal nets across vertical cuts,
  traced back through buffers to the logic that drives them. On
  top_route_8's global route the worst cut, x = 275 um in bank column 1,
  carried 2,487 nets, 212 of them result lanes for the plan's 54
  (top_cut_probe_1).
- The result lanes ORed column by column toward the result register, each
  column's OR a kept net (5185d77). `make check-equiv` proves the module
  equivalent to the one before the change (111 of 111) and
  `make check-equiv-bad` fails on an OR turned AND (check_equiv_1); bench
  17 of 17, coverage 96.8% and 93.1%, mutants 29 of 30 and 18 of 20
  (test_top_s3). The top rebuilt from synthesis has 2,220 nets at that cut,
  no overflow after the global route's first round, setup -47.7 ps, TNS
  -0.56 ns and hold +4.7 ps with 878 buffers in the flow's mode
  (top_place_11, top_cts_14, top_grt_14, top_cut_probe_2).
- M2 halved in a 12 um band in front of every bank's pin edge was tried at
  global route and taken out: the router took double spacing from four
  leaf-tree roots in turn, 15 rounds each (top_grt_12, top_grt_probe_4),
  and without the rule ended at 2,284 overflow, all horizontal at x 250 to
  300 um (top_grt_13).
- The sign-off ECO (`flow/common/eco_close.sh`, in `make top-eco-vt` after
  the threshold ECO): sessions that time the filled top one corner and
  one mode at a time with the flow's extraction, which is sign-off's SPEF
  line for line, read sign-off's own figures; rounds of threshold swaps
  chosen from them with hold and setup guards took setup from -3.92 to
  +2.24 ps at SS and hold from -4.27 to +3.00 ps at FF with 134 swaps, and
  every wired net kept its wire (top_eco_close_1, runs/top_eco_close_1.rst).
  Sign-off then passes slack in every mode and corner (top_signoff_6).
- The routing ECO of the same stage (`eco_route_plan.py`,
  `eco_route_edits.tcl`, `eco.tcl`, `eco_route_fresh.tcl`): a buffer for
  each net that swaps left over a slew limit, legalised with every other
  cell locked, and the changed nets routed in a session of their own; a pin
  that the router cannot reach (DRT-1231) puts its net on a rip-up list and
  the route runs again. On the top: ten buffers, 21 nets, 0 violations
  after 7 iterations in 27.5 minutes; then no pin over 320 ps and no clock
  pin over 60 ps, and two rounds of swaps took setup from -10.76 to
  +3.25 ps (top_eco_route_2). A second route in the session of the first
  had read 623 violations over the die (top_eco_route_1). `make
  top-eco-vt` runs these steps as one chain: top_eco_route_2 ran them one
  by one on a copy of the build folder, and the chain run whole from the
  flow's filled database chose the same swaps in every round and ended at
  the same figures (top_eco_chain_1, 87 minutes).
- Sign-off of the top on the bank views of that time: SIGNOFF PASS in a
  whole run in every mode (top_signoff_8 on top_eco_route_2), with clocks
  and electrical passing since the routing ECO.
- Sign-off of the top rebuilt on the new views: SIGNOFF PASS in a whole
  run in every mode with 29 checks (top_signoff_9 on top_eco_route_4,
  55 minutes at -j 9): setup +5.433 ps at SS, hold +2.995 ps at FF,
  electrical 25 of 25, clocks 44 of 44, DRC 0 in 370 of 1,848 windows,
  LVS, routing, IR (1.17%) and power pass.

- Bank timing views over the input's transition (0984131,
  runs/bank_views_1.rst): every corner written in six sessions at 5 to
  320 ps of input transition without a driving cell, and joined by
  `flow/lfe_bank/view_tables.py` into check tables, with 320 ps as each
  data input's max_transition. The join stops on any difference outside
  the check values. The old routed top then failed sign-off's electrical
  check on 1,330 bank pins (top_views_probe_1), and the top rebuilt on the
  views has none over 320 ps (worst 279.7 ps at SS, top_eco_route_4).
- The routing ECO routes again any net that the route stage's bounded
  router leaves in violation (bdacaa7), and takes a second pass on the
  routed sign-off ECO's own plan (2d2d6dc): one clock pin at 63.9 ps at TT
  after the first pass (top_eco_route_3) came to 57.4 ps worst with one
  more buffer (top_eco_route_4).
- The top rebuilt from synthesis on those views: global route without
  overflow (setup -47.4 ps, TNS -2.04 ns in the flow's mode, 855 hold
  buffers, top_grt_15), detailed route to no violation in 15 iterations
  and 96 minutes (top_route_10), and `make top-eco-vt` to setup +5.4 ps at
  SS and hold +3.0 ps at FF (top_eco_route_3, top_eco_route_4). SCAN PASS
  and BIST PASS on its final netlists (top_checks_8).

- The mended RTL laid out at both levels, and both levels signed off.
  The bank was rebuilt on the restored scan constraints (bank_route_6,
  bank_signoff_12). The top was rebuilt from synthesis (top_grt_16,
  top_route_11, top_eco_route_5) and then went through the patch ECO
  stage (`make top-eco-patch`, runs/top_eco_patch_2.rst and
  runs/top_eco_patch_4.rst). That stage moves the ingress gates' enable
  logic beside the gates, puts repeaters on the long enable wires, gives
  each hold pin within 3 ps a delay cell of its own, keeps the router's
  V1 off two clock-gate pin stubs and turns 36 repeaters on the bank links
  SLVT. Its edits are legalised with every other cell locked, and the
  changed nets are routed again (clean). Sign-off then passes whole
  (top_signoff_14: SIGNOFF PASS, 29 checks, setup +5.1 ps at SS, hold
  +1.1 ps at FF). FOUR-STATE, BIST, SCAN and flat timing pass on its final
  netlists (top_checks_10).
- The cause of the flat setup miss of top_checks_9: the bank's views
  carry no on-chip variation inside the bank (bank_view_ocv_probe_1).
  Flat timing is the check that sees it, and it passes.

Open (the targets' misses stand in `signoff/pending` with their figures):

- The bank's timing views leave out the SDC's derates in their setup and
  hold checks (`write_timing_model`), so the top's sign-off on the views
  reads the bank's input checks better than they are, by 18.7 ps of setup
  at `lkp_key0[31]` at SS. Flat timing passes with +4.6 ps of setup and
  +3.0 ps of hold, but a later change of the top must be judged on flat
  timing, not on the views alone.
- drc judges the deck's sample of 370 of the top's 1,848 windows. The one
  pattern that failed there was searched for over the whole die
  (top_v1_probe_2); other rules were not.
- The patch ECO (`flow/burgos_lfe/eco_patch.txt`) names cells of the
  database that `make top-eco-vt` writes at 159474a to 63ccd17. A change
  upstream of it gives other names, and the patch then stops at its first
  edit and has to be written again from that build's sign-off reports.
- The sign-off ECO's sessions time SS, TT and FF in func and FF in shift.
  They do not see shift mode at SS and TT, or removal in capture and bist:
  top_eco_route_5's -21.2 ps at SS in shift was found by sign-off alone
  (top_signoff_10).
- The spine's worst cut after the result-lane change still carries 2,220
  nets at x = 275 um against the plan's 1,280: the hash's group select
  (110), the banks' BIST failing addresses (107), the directory (65) and
  338 nets of unnamed logic come on top of the plan's buses
  (top_cut_probe_2).
- Scan wiring over 3%: the bank alone at 3.09% (targets_bank_6), mostly
  the links from the north-edge scan pins across the north banks; 3.12%
  for the top with its banks (top_checks_10).
- The bank's clock skew of 135.6 ps at SS against 100 ps, between its
  SRAM clock pins at 139.7 ps and flops up to 275.2 ps (targets_bank_6),
  and flat skew over both levels of 277.4 ps at SS and 175.2 ps at FF
  (top_checks_10).
- `make signoff` has not been run whole from an empty build folder at
  this commit. The figures come from its stages run one by one on one
  build folder: the bank's at 448f983, the top's through `make
  top-eco-vt` at 159474a, and the patch stage's body with its input hash
  at 63ccd17 and again at fa97f08, where it wrote a database byte for
  byte equal to the first (top_eco_patch_5).

## Building and testing

The project needs OpenROAD, OpenROAD-flow-scripts with its ASAP7 platform,
Yosys with its slang front end, Verilator, Icarus Verilog, OpenSTA, KLayout,
rumur (for `make model`) and the sign-off command `signoff`, which is the
project's sign-off: only its SIGNOFF PASS signs a level off.

The test command is `.ci/run`, which CI runs on a clean checkout. It starts
`make ci-function` (bench and mutants at both levels, the four-state
simulation), `make ci-flow` (the bank through global placement with its
floorplan check and early sign-off) and `make top-early` (the top's early
sign-off on its synthesised netlist) side by side, because the flow
scripts' makefile is not safe under a shared job server.

`make signoff` builds both levels from a clean checkout to GDS (the bank
through its routed ECO and timing views, then the top through its threshold,
sign-off and routing ECOs and its patch ECO, `make top-eco-patch`), runs
`signoff run` at each level and then the project's own checks
(`make checks`: four-state, final-netlist BIST, scan shift, targets and flat
timing). Other targets: `make model`, `make bank-eco`, `make bank-views`,
`make top-place`, `make top-congestion`, `make top-grt`, `make top-grt-probe`, `make top-picture`, `make check-flat`, `make check-bad-inputs`, and `make top-eco` (the ECO stage of the top on its extracted routed database). `build/` may be
a link to a cache folder; everything in it is rebuilt from the committed
files.
