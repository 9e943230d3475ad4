top_signoff_1: the first whole sign-off run on the routed top
=============================================================

``signoff run signoff/burgos_lfe.toml -j 3`` ran on the finished database
and GDS of top_route_3, the router's own result with its 909 violations,
and on the banks of bank_route_4. It was run in a checkout of 8a1336d, so
it read the configuration from before the crossings were listed. The
checks that failed, with their first lines::

  FAIL  structure    6 of 7 items passed
        fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": penable
  FAIL  macros       6 of 7 items passed
        fail lef/lfe_bank: 10 differences from the LEF that the layout was made with: the obstructions on LVTN, ...
  FAIL  crossings    3 of 6 items passed
        fail unlisted/func: 465 crossings with no [[crossing]] entry: ...
  FAIL  lvs          6 of 7 items passed
        fail shorts: 67 shorts: VDD to VSS to _05780_ to _05801_, ...
  FAIL  electrical   13 of 25 items passed
        fail slew/func/SS: 208 pins over; worst wire31858/A 0.543 ns (at most 0.32), ...
  FAIL  slack        33 of 81 items passed
        fail setup/func/SS: -0.1455 ns (at least 0), u_mgmt.u_apb_cdc_c.creg_addr[2]$_SDFFE_PN0P_/QN to u_control.u_regs.creg_rdata[11]$_DFF_P_/D; 307 of 25498 endpoints miss
        fail hold/func/FF: -0.11238 ns (at least 0), scan_in[79] to u_spine_ctl.control_bist_fail_addr[19]$_DFF_P_/SI; 135 of 25487 endpoints miss
        fail recovery/shift/SS: -9.3031 ns (at least 0), trst_n to u_mgmt.u_tap_reset_clk.stage[2]$_DFF_PN0_/RESETN; 16 of 54 endpoints miss
        fail output_setup/shift/SS: -0.54604 ns (at least 0), u_bank[1].u_bank/scan_out[7] to scan_out[16]; 105 of 225 endpoints miss
  FAIL  routing      3 of 34 items passed
  FAIL  clocks       31 of 44 items passed
        fail port_skew/func/SS/clk: 0.16792 ns (at most 0.05), u_spine_ctl.control_bist_fail_addr[23]$_DFF_P_/CLK at 0.8639, mean 0.696
        fail slew/func/TT: 251.18 ps (at most 60), u_frontend.u_dir.dir_copy_slot[21]$_DFF_P_/CLK; 96 of 9850 pins over

The rtl check failed too::

  FAIL  rtl          4 of 6 items passed
        fail registers: 1320 of 9442 registers' next states differ from the RTL: ...
        note: 410 registers of the final netlist have no partner: _71426_, _71427_, _71428_, _71429_, scan_lockup_17_0 and 405 more

Passed: lock, size, placement, design, grid, bench, power, coverage, equiv,
parasitics, corners, ir, gatesim, exceptions, constrained, sdc and mutants.
The static IR drop at the top is within its 2.0% share. The DRC of the
top's GDS took 115 minutes, and the run ended::

  FAIL  drc          3 of 10 items passed, 6901 s
        fail rule/M4.S.2: 58 of 'Min. horizontal spacing between M4 : 40nm' at (272.58, 135.04) in burgos_lfe, ...
  FAIL  levels       0 of 1 items passed, 0 s
        fail lfe_bank: no run of its own has judged this GDS; see 'signoff help levels'
  ERROR record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for burgos_lfe: run once with --record, and commit it
  SIGNOFF FAIL burgos_lfe (not signed off): 18 passed; failed: rtl, structure, crossings, macros, routing, drc, lvs, slack, clocks, electrical, levels, record; not applicable: frozen, antenna, rebuilt, faults

Every DRC marker lies in x = 263 to 277 um, y = 122 to 136 um. The levels
item fails because the checkout's bench had changed (``free_race``) since
the bank's passing run, and the record item because the run was not
recorded.

What the failures come from
---------------------------

- Routing, LVS and DRC: the router's violations in one box of the spine
  (top_route_3). The 67 shorts lie on nets of that box.
- Macros: the top was built from the bank's tree-stage abstract
  (bank_route_4), whose obstructions stop 0.144 um short of the finished
  bank's. The top keeps its wires out of that band. ``make signoff`` builds
  the top from the finished abstract.
- Structure and crossings: configuration. ``penable`` is unread by design
  (the slave takes an access in its setup phase), and 465 crossings had no
  entry. With the entries of fc3fee2, a run of these two checks on the same
  layout gave::

    PASS  structure    7 of 7 items passed
    FAIL  crossings    28 of 29 items passed
          fail unlisted/func: 320 crossings with no [[crossing]] entry: u_control.u_bist.results_valid (clk) to u_mgmt.u_tap.dr[9] (tck), ...

  The 320 left are a design fault. A BIST run started from APB clears the
  pass bits and ``results_valid`` at once, and the failing addresses 10 to
  15 ``clk`` cycles later, while the done level synchronised into ``tck``
  still reads high for 2 to 3 ``tck`` cycles. A TAP capture of MBIST_RES
  in that window takes changing results, and one of MBIST_CTRL can read
  "done, an SRAM failed" after a passing run (RTL simulation of
  ``lfe_tap`` and ``lfe_tap_cdc`` with the ``clk`` edge moved in 0.5 ns
  steps). The fix is in ``lfe_bist_ctrl``: clear only ``bist_done`` at the
  request, and the pass bits, the results and the banks' start after four
  ``tck`` periods in DRAIN.
- Slew and clock checks: the spine controller's result branch
  (``u_spine_ctl.u_result_gate``) runs on a long clock wire, on which the
  tree stage put two buffers (``max_length31859``, ``wire31858``). The wire
  behind them reaches 543 ps of slew at SS, and the branch's registers
  come 168 ps after the mean of the port registers.
- Setup in functional mode: about 150 ps of every long path between top
  registers is the 5% derate over an insertion delay of about 800 ps, on
  clock paths that part near the trunk's root.
- Hold in functional mode: scan inputs of the spine controller's result
  registers, launched from earlier branches into the late one. The route
  stage's hold repair stopped on a scan port path that had 1.2 ps of setup
  at 1 GHz, and left the links behind it. The flow's mode now leaves the
  setup of ``scan_in`` untimed, as it does for ``scan_en``; not yet run.
- rtl: synthesis of the top left 410 registers without their RTL names,
  so the comparison cannot pair them, and the registers fed by them read
  as different. Equivalence with the synthesised netlist passes. Keeping
  register names in the top's synthesis is the next change.
- Shift mode: ``trst_n`` is timed with a 10 ns input delay on ``tck``, and
  through the test bypass of the reset synchronisers it reaches ``clk``
  registers and the TAP's falling-edge registers with no budget left
  (-9.3 ns recovery). The scan outputs of the banks miss their output
  budget by up to 0.55 ns. Both are constraint budgets to be set again.

Project checks on the same folders
----------------------------------

- ``make check-scan``: SCAN PASS on the final netlists, 106 chains of 278
  to 291 flops, 30,380 flops.
- ``make check-bist``: BIST PASS, the TAP run in 9,500 ``clk`` cycles and
  the APB run in 2,660, with pass bits ``ff3fffff`` for the two faulty SRAMs
  of bank 5.
- ``make check-flat``: all eight runs fail. Functional mode at SS reads
  setup -216.3 ps (TNS -32.6 ns) and hold -10.4 ps, at FF setup +141.8 ps
  and hold -113.7 ps. The test modes fail on the ``trst_n`` budget above
  (-9.7 ns). The first run of the script stopped without a verdict on an
  unannotated input port (``Error 100 ... unsupported object type Port``),
  which a13f8b2 mends.
- ``make check-targets``: Vt mix 2.8% SLVT, outline 2.41 to 1, channels
  11.7 um, chains and their balance pass. Scan wiring 3.17% of the wire of
  the top and banks fails against 3%. Flat clock skew is 396 ps at SS
  and 335 ps at FF against 100 ps, with insertion delays of 543 to 939 ps
  at SS. The parasitics items first failed on 1,962 drivers without
  parasitics (178 in the bank alone), which are the tree builder's dummy
  loads: their outputs have no net, and the script counted them, where
  ``flat_timing.tcl`` leaves them out. With the same rule in the script,
  the parasitics items pass at both levels, and the bank fails only on its
  scan wiring (3.05%) and its clock skew at SS (134 ps, SRAM clock pins at
  141 ps against flops up to 275 ps). With the first net's section taken out
  of a copy of the bank's SPEF, the item fails in every mode (``1 drivers
  without parasitics``), by hand and not in ``make check-bad-inputs``.

Not run: the ECO stage on this database, and the whole sign-off run with
the crossings configuration of fc3fee2.
