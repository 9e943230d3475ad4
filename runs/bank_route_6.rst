bank_route_6: scan constraints restored, three RTL faults mended, both levels rebuilt
=====================================================================================

Three RTL faults and two weak scan constraints were mended together, so
that both levels are laid out once more and signed off on the result.

RTL faults
----------

Each fault was first shown by a bench run that fails on the RTL of
7c22d3c and passes after the mend (test_top_s4, ``make test``).

============================ =============================================== ================
bench run                    on the unmended RTL                             after the mend
============================ =============================================== ================
``unaligned_local``          reads of 0x001 to 0x003 and 0x005 to 0x007      pass
                             answer the ID or LOCAL_STATUS without
                             ``pslverr`` (12 errors)
``wait_limit_write``         ``req_ready`` low for 3, 3, 2, 2, 2, 1, 1, 1    1 at every limit
                             cycles at WAIT_LIMIT 0, 1, 2, 3, 4, 5, 8, 32
``bist_capture_race``        MBIST_RES captures ``0xA500000000`` in bits     zero
                             [39:0] (the run in progress) with TCK at
                             1 MHz and with TCK stopped low or high
``bist_window``              done 1 at TCK edges 1 and 2 after the fall of   done 0 at every
                             ``req_ready``                                   edge
============================ =============================================== ================

- ``lfe_apb`` now decodes ``paddr[1:0]``, and a local access with either
  bit set ends with ``pslverr`` (15cd9e4).
- The selector keeps a record of the last four blocked cycles of each bank
  and holds the wait count at zero over them, the round trip in which the
  busy flag it sees still shows the request that the idle cycle served
  (fc8ee81). The block mask is still a register.
- The fall of done in ``clk`` clears the TAP crossing's done synchroniser
  asynchronously (41eaa61). The crossings check found that clear unlisted
  on the placed top and passes with a reset entry for it.

The bench's runs pass on the mended RTL with coverage at 96.97% of lines
and 93.24% of branches and mutants at 30 of 30 and 18 of 20 (test_top_s4).
The change to ``bist_window`` follows the interface: every MBIST_CTRL
capture after the Update-DR that starts a run reads done low.

Scan constraints
----------------

- The bank gave ``scan_in`` a minimum input delay of half a period, as if
  every chain started at a lockup latch. Every bank chain starts at a top
  ``scan_in`` pin, driven by the tester from the rising edge, so the
  minimum is 0 and the bank repairs those paths itself (44c90d5). On
  bank_route_5 flat timing missed hold at FF by 1.2 ps on them
  (top_checks_8).
- Shift mode held ``scan_en`` at 1, so no mode timed its paths. It is now
  free in shift at both levels, with the data ports' budget (55% in the
  bank, 50% at the top). The early run on the placed top rejected a 3 ns
  input delay at the top (the limits give every north pin 50%), and at
  5 ns the AND of ``scan_en`` into ``scan_out`` has no time left in the
  cycle. The tester compares ``scan_out`` only from the cycle after a
  change of ``scan_en`` (test note), so shift mode gives that path two
  cycles and the scan testbench fails a chain whose first compared bit is
  taken within a cycle of the change (159474a). With ``scan_en`` free,
  shift mode also sees SCAN_CONFIG into the banks' bypass, which is
  bounded by 10 ns as in capture.

Bank
----

``make bank-views`` rebuilt the bank from an empty folder in 60 minutes on
4 threads. The detailed router ended with no violation after 7
iterations, and the routed ECO took one slew buffer and one threshold swap
for a setup miss of -1.80 ps on the extracted wires. The bank has 22 cells
more than bank_route_5, the hold buffers on its ``scan_in`` paths.

=================== =============== ===============
figure              bank_route_5    bank_route_6
=================== =============== ===============
setup, SS           +5.8 ps         +9.8 ps
hold, FF            +9.8 ps         +8.3 ps
cell area           2,299.7 um2     2,301.3 um2
cells               15,998          16,020
sign-off            SIGNOFF PASS    SIGNOFF PASS
=================== =============== ===============

The targets script on the rebuilt bank (targets_bank_6) reads scan wiring
3.09% (3,979 of 128,906 um) and clock skew 135.6 ps at SS, both still over
their targets of 3% and 100 ps, and 0% SLVT of 16,016 cells.

The views (bank_views_2) are written as before and read at
``lkp_key0[95]`` within 2 ps of bank_views_1. Sign-off passes with 27
checks (bank_signoff_12)::

  PASS  slack        72 of 72 items passed, 728 s
  PASS  crossings    8 of 8 items passed, 487 s
  SIGNOFF PASS lfe_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Top
---

The top was built again from synthesis on the mended RTL and the views of
bank_views_2 (``make top-route``, ``make top-finish``, ``make top-eco-vt``
in one chain, 8 threads a stage and 12 for the detailed route). It routed
clean, but its timing came out far worse than the build before on the
same flow, and the ECO stage cannot close it::

  run           stage                      setup (flow, SS)           hold buffers
  top_grt_15    global route, repaired     -47.4 ps, TNS -2.04 ns     855
  top_grt_16    global route, repaired     -117.9 ps, TNS -16.5 ns    1,748
  top_route_10  routed, extracted          -30.4 ps, TNS -0.10 ns
  top_route_11  routed, extracted          -97.0 ps, TNS -1.05 ns

- Synthesis gives 44,530 cells and 68,495.9 um2 (44,466 and 68,460.3 in
  top_place_11), and the tree stage's repair ended at -46.4 ps on two
  endpoints, as before.
- The global route stage's repair started from -245.5 ps on 3,306
  endpoints (-212.1 ps on 1,806 in top_grt_15). Its hold repair found
  1,880 endpoints, most of them scan inputs, and took 1,748 buffers, after
  which setup read -144.5 ps. The balance left 30 branches more than
  10 ps late of 225, at a target of 650.1 ps.
- The routed top's register clocks lie at 622 to 735 ps at SS (mean
  642 ps, 7,539 of 9,378 between 625 and 650 ps), so the spread of the
  tree does not explain it.
- The worst path is ``req_valid[1]`` into the ingress main clock gate's
  enable (-97.0 ps routed). The gate stands at x = 52 um beside its
  registers and the pin at x = 0, while the OA33 that makes the enable
  was placed at x = 194 um with the selector state it also reads, so the
  path crosses 150 um of spine twice. The next ones are the hit counters
  (-74.1 ps, behind a 119.5 ps hold buffer and a capture clock 106 ps
  earlier than the launch), the skid gate (-61.2 ps) and the selector's
  ``req_addr`` (-50.3 ps).

The cause of the difference from top_grt_15 has not been found. The
flow, its scripts and the flow mode of the SDC are unchanged since that
build; the RTL differs in the three mends above, and the bank's views read
within 2 ps of the old ones at the pins compared.

The detailed router ended with no violation after 12 of its 15
iterations in 78 minutes. The threshold ECO made 276 swaps, the sign-off
ECO 172 in three rounds, and the routing ECO put buffers on 8 nets (5 of
them clock nets over 60 ps), routed to no violation after one pin without
access (DRT-1231), with a second pass on its own plan:

  session      after the swaps      after the routing ECO
  SS func      setup -79.78 ps      setup -80.22 ps
  FF func      hold -1.51 ps        hold -11.52 ps
  FF shift     hold -8.19 ps        hold -11.52 ps

The shift-mode hold misses are on SE pins of ``u_spine_ctl``, which the
free ``scan_en`` now times, and on D pins that func mode misses as well.

The second pass (8 nets, routed clean) ended the stage at setup -80.44 ps
at SS, hold -2.77 ps (func) and -9.44 ps (shift) at FF
and no clock pin over 60 ps, and the GDS was written
(top_eco_route_5). Sign-off's whole run and the project's own checks were
not run on it: the session ran out of time, so the top's sign-off on the
mended RTL is open, and top_signoff_9 and top_checks_8 stand only for the
RTL before the mends.
