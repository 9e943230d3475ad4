top_signoff_4: the whole sign-off of top_route_7
================================================

``signoff run signoff/burgos_lfe.toml -j 8 --record`` on top_route_7 after
its threshold ECO (top_eco_vt_3), with the files of dbb2387 and 90e95c1
(the constraints and the crossing entries), the bank's views and netlist
of bank_route_5, and nothing else running but the probes of
top_clock_probe_1. It ran 75 minutes. The lines below are the command's
own::

  SIGNOFF FAIL burgos_lfe (not signed off): 22 passed; failed: routing, lvs, parasitics; open: drc, slack, clocks, electrical

Checks that passed: lock, size, placement, design, structure, grid,
bench, crossings, coverage, equiv, macros, gatesim, power, corners, ir,
rtl, exceptions, constrained, sdc, mutants, levels and goals.

Open nets and shorts gone
-------------------------

LVS and parasitics fail only on rows of ``signoff/pending`` under which
nothing fails any more, and routing on two such rows and the router's one
violation::

  FAIL  parasitics   3 of 4 items passed, 830 s
        fail pending/*: nothing fails under the pending row burgos_lfe:parasitics:*: remove the row
  FAIL  lvs          7 of 9 items passed, 1004 s
        fail pending/opens: nothing fails under the pending row burgos_lfe:lvs:opens: remove the row
        fail pending/shorts: nothing fails under the pending row burgos_lfe:lvs:shorts: remove the row
  FAIL  routing      4 of 7 items passed, 2803 s
        fail pending/shorts: nothing fails under the pending row burgos_lfe:routing:shorts: remove the row
        fail pending/opens: nothing fails under the pending row burgos_lfe:routing:opens: remove the row
        fail rules/Metal_Spacing/M3: 1 in .../routing/violations.txt: VSS and u_control.u_copy_path.column_merged[888] at 265.493 110.160 um

The 398 open nets of top_signoff_3 were the threshold ECO's; the split ECO
kept every wire here. The 11 shorts of the directory's box are gone with
the gates spread over their registers. The stale rows were removed from
``signoff/pending`` after this run. With them removed,
``signoff run ... --only lvs,parasitics -j 4`` on the same layout
(signoff_probe_lvs, its own ``--out``) gave::

  PASS  lvs          7 of 7 items passed
  PASS  parasitics   3 of 3 items passed

The routing check has not been run again.

DRC
---

::

  OPEN  drc          3 of 4 items passed, 4542 s
        fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances—both with a 5 nm M2 end-cap : 23nm' at (277.51, 109.45) in burgos_lfe
        note: the deck ran on 370 of the die's 1848 windows; --seed draws others

One marker against 7 in top_signoff_3.

Timing
------

::

  fail setup/func/SS: -0.079802 ns (at least 0), u_frontend.u_dir.dir_mask[14]$_SDFF_PN0_/QN to u_frontend.u_dir.g_data[0].u_data_gate.u_icg_column0/ENA; 11 of 25354 endpoints miss, by 0.2963 ns in all
  fail hold/func/SS: -0.007242 ns (at least 0), u_frontend.u_ingress.main_key[110]$_DFF_P_/QN to u_frontend.u_hash.hash_key[110]$_DFF_P_/D; 21 of 25450 endpoints miss, by 0.06259 ns in all
  fail hold/func/TT: -0.004596 ns (at least 0), u_frontend.u_dir.group1_q[3]$_DFF_P_/QN to u_frontend.u_dir.group0_q[3]$_DFF_P_/D; 2 of 25450 endpoints miss
  fail hold/func/FF: -0.015738 ns (at least 0), u_frontend.u_dir.group1_q[3]$_DFF_P_/QN to u_frontend.u_dir.group0_q[3]$_DFF_P_/D; 30 of 25450 endpoints miss, by 0.07358 ns in all

Capture and bist read the same setup, and shift the same hold. The scan_in
setup of top_signoff_3 (-90.1 ps) is gone with the false path of dbb2387,
and the crossings check passes with its entry.

Clocks and electrical
---------------------

::

  fail slew/func/TT: 220.8 ps (at most 60), u_mgmt.u_tap.dr[183]$_DFFE_PP_/CLK; 201 of 9818 pins over
  fail port_skew/func/SS/clk: 0.068473 ns (at most 0.05), u_frontend.u_ingress.main_key[32]$_DFF_P_/CLK at 0.5332, mean 0.6017; 226 of 552 port registers over
  fail slew/func/SS: 39 pins over; worst u_frontend.u_selector.req_addr[7]$_SDFF_PN0_/D 0.4359 ns (at most 0.32), _71095_/C 0.4167 ns (at most 0.32)

The clock slew is that of the trees as the tree builder left them; the
changes of 139d484 (top_clock_probe_1) were made after this layout.

Figures: 62,104 placed cells at the top (190,088 with the eight banks),
IR drop 1.17% (7.4 mV), power 115.2 mW of which 100.9 mW in the macros,
one router violation.

Own checks on the same folders (top_checks_4)
---------------------------------------------

``make -k check-four-state check-bist check-scan`` during the run and
``make -k check-targets check-flat`` once its parasitics were written::

  FOUR-STATE PASS
  bist: TAP run 475 TCK cycles, 9500 clk cycles, 1 polls
  bist: APB run done after 2800 clk cycles
  BIST PASS
  scan: 106 chains of 277 to 291 flops, 30361 flops in all
  SCAN PASS
  FAIL  scan wiring                  3.05% (3937 of 128909 um)                    at most 3%
  FAIL  scan wiring                  3.11% (82648 of 2658417 um, top and banks)   at most 3%
  FAIL  clock skew clk SS            134.1 ps (bank)                              at most 100 ps
  FAIL  clock skew clk SS            303.6 ps (flat, top and banks)               at most 100 ps
  FAIL  clock skew clk FF            226.6 ps (flat, top and banks)               at most 100 ps
  PASS  Vt mix, top and 8 banks      3.9% SLVT of 190088 cells (SL 7412, L 66188, R 116488) at most 25%
  flat_timing: FAIL func SS setup -79.8 ps (TNS -486.7 ps) hold -7.2 ps, 0 unannotated drivers
  flat_timing: FAIL func FF setup 216.9 ps (TNS 0.0 ps) hold -15.7 ps, 0 unannotated drivers
  flat_timing: PASS shift SS setup 229.3 ps (TNS 0.0 ps) hold 10.7 ps, 0 unannotated drivers
  flat_timing: PASS shift FF setup 542.5 ps (TNS 0.0 ps) hold 0.6 ps, 0 unannotated drivers
  flat_timing: FAIL capture SS setup -87.2 ps (TNS -12483.8 ps) hold -7.2 ps, 0 unannotated drivers
  flat_timing: FAIL bist SS setup -87.2 ps (TNS -12483.8 ps) hold -7.2 ps, 0 unannotated drivers

The flat capture and bist setup runs from the TAP's SCAN_CONFIG through the
bank's SRAM bypass into ``u_read.read_data``, against the 1 ns bound from
tck into clk::

  101.6  101.6 v u_mgmt.u_tap.scan_config$_DFFE_NN0P_/QN (DFFASRHQNx1_ASAP7_75t_L)
  236.0  586.1 ^ u_bank[0].u_bank/input225/Y (BUFx8_ASAP7_75t_R)
    0.3 1059.0 ^ u_bank[0].u_bank/u_read.read_data[129]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
  1000.0 1000.0   max_delay
   -87.2   slack (VIOLATED)

The flow's timing of top_grt_10 (a probe on its database, with the bank's
Liberty view) read this path +246.9 ps, with 325.1 ps of setup at the
bank's ``scan_ram_bypass`` pin, where the flat netlist spends 709 ps from
that pin to the register. The view does not carry the bypass's internal
path as the flat netlist does; both figures are open.
