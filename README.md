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

The design is **not signed off**. The bank is routed and signed off
(SIGNOFF PASS on bank_route_3, run bank_signoff_4). The top is placed,
clocked and globally routed (top_route_1, 72 overflow left in 46 gcells)
and its route stage's timing repair is complete (top_route_2), but its
detailed route has not finished in a recorded run, so the top has no GDS
and no whole sign-off run yet.

## Targets and results

Figures come from the runs named; `runs/runs.csv` gives the commit of each
and `runs/*.rst` the record. freeze_top is the bench, coverage and mutant
run of the frozen RTL (e78f669) with the bench of b3b6e37, and
free_race_mutants the same run with the bench that adds `free_race`.

| target | limit | measured | run |
|---|---|---|---|
| clock, bank | 1.0 GHz at SS, 5% OCV, every mode | setup +5.8 ps (SS), hold +9.8 ps (FF), extracted | bank_route_3 |
| clock, top | 1.0 GHz | setup +2.6 ps, hold +5.0 ps in the flow's mode with placement parasitics; with global-route parasitics after the route stage's repair, setup -24.1 ps and hold -35.8 ps; not detail-routed | top_cts_3, top_route_2 |
| throughput | 2 lookups a cycle | 2.000 | bench `workload` |
| latency | at most 14, equal from every bank | 12 from every bank | bench `workload` |
| cells | about 177,000 | 191,868 placed with the tree (top 63,884 and 8 banks of 15,998); synthesis 44,408 top, 11,147 bank | top_cts_1, bank_route_3 |
| SRAMs | 32 | 32 (4 a bank, 8 banks) | |
| bank utilization | 54% | 54.2% routed | bank_route_3 |
| outline | near 2.5:1 | 654.4 x 271.8 um, 2.41 | top_place_10 |
| channels | at most 12 um | widest 11.7 um (west edge) | top_cts_1 |
| chains | at most 320 flops, within 5% | 106 chains of 278 to 291 flops (4.5%), every bank chain on a top chain | top_cts_1 |
| scan wiring | at most 3% of wire | bank 3.05% routed (fails); top with banks 3.38%, estimate (fails) | bank_route_3, top_cts_1 |
| SLVT | at most 25% of cells | 2.2% of all cells (bank 0%) | top_cts_1 |
| static IR | 3% at 1.25 x load (bank 0.4%, top 2.0%) | bank 0.12%; top not measured | bank_route_3 |
| memory BIST from the TAP | under 20,000 cycles | 9,500 `clk` cycles on the netlists, stuck SRAM found | top_cts_3 netlist (routed in top_route_1) |
| scan shift | every chain | 106 chains shift through on the netlists | top_cts_3 netlist (routed in top_route_1) |
| mutants | 85% and 70% | top 29 of 30, 18 of 20; bank 30 of 30, 20 of 20 | free_race_mutants, bank_route_3 |
| coverage | 90% lines and branches | top 96.8% and 93.2%; bank 100% and 100% | free_race_mutants, bank_route_3 |

## What is closed and what is open

Closed:

- Specification, interface, design review (R1 to R11 and S1 to S6, the
  redrawn floorplan and the spine), integration notes, verification plan and
  test floor description (`doc/`). RTL freeze at e78f669.
- Murphi models of the replication protocol (`make model`).
- RTL of both levels, the reference model and a 12-run self-checking bench
  that passes, with mutants and coverage above their bars; coverage runs in
  CI.
- Bank: floorplan, grid, scan with buffered ports, clock tree, routing to a
  DRC-clean GDS, a routed ECO stage, timing views at SS, FF and TT, and
  SIGNOFF PASS (bank_signoff_4 on bank_route_3). Its own scan-wiring figure
  is open (below).
- Top: floorplan with a 64 um spine, placed at a density of 0.30, 34
  stitched chains with lockup latches, the hand-placed clock trunk, bump
  sources for IR, and the scan shift and memory BIST simulations on its
  clock-tree netlist.
- Top global route: the project's own stage (`make top-grt`), which fixed
  the three faults that kept the route from converging (runs/top_grt_1.rst):
  clock rules that restarted the router's rounds, M7 closed over the banks
  by the router (north-pin nets forced through them), and a routed clock
  5 to 235 ps later than the tree step's estimate. Fifteen rounds leave 72
  overflow in 46 gcells over the directory (top_route_1).
- Project checks: flat timing (`make check-flat`), scan shift, BIST,
  four-state and targets scripts. The scan shift and flat timing scripts
  were seen to fail on a bad input, and the targets script fails on the
  scan wiring. `make check-bad-inputs` shows the BIST script failing on
  four engine faults (read-0 and read-1 compare, a late and a last failing
  address) and the four-state script failing on `pslverr` without reset,
  with both passing on the clean RTL (runs/checks_bad_inputs.rst). The
  stuck-bit SRAM model now plants faults in two SRAMs of the named bank,
  and the BIST script has not yet run with it on netlists.

Open (each in `signoff/pending` with its figure):

- The top's detailed route. The route stage's repair now completes: with
  buffer removal and the last-gasp pass skipped, setup went from -159.4 ps
  to -24.1 ps and hold repair left -35.8 ps on a scan input path, with
  global-route parasitics (top_route_2). The 5% derate over an insertion
  delay of about 820 ps costs about 150 ps between top registers whose
  clock paths part near the root. The detailed route of that database had
  gone through fifteen iterations (49,616 violations after the first, 119
  after the fourteenth and 121 after the fifteenth, each iteration slower
  than the last on about one thread) and had stalled when these figures
  were written. Where the last violations lie was not read (the router
  reports only at its end); the gcells left over capacity by the global
  route, over the directory, are the likely place. The next run bounds the
  router's iterations and clears the rest in the ECO stage, or relieves
  that region before the global route.
- The top's GDS and whole sign-off run; its IR, skew and insertion delay
  after routing; flat timing across the hierarchy; the BIST and scan runs on
  the top's final netlist.
- Scan wiring over 3%: the bank alone at 3.05%, and with the top 3.38%,
  mostly the 144 links from the north-edge scan pins across the north banks.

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
through its routed ECO and timing views, then the top), runs
`signoff run` at each level and then the project's own checks
(`make checks`: four-state, final-netlist BIST, scan shift, targets and flat
timing). Other targets: `make model`, `make bank-eco`, `make bank-views`,
`make top-place`, `make top-congestion`, `make top-grt`, `make top-grt-probe`, `make top-picture`, `make check-flat`, `make check-bad-inputs`, and `make top-eco` (the ECO stage of the top on its extracted routed database, written and not yet run). `build/` may be
a link to a cache folder; everything in it is rebuilt from the committed
files.
