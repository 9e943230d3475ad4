top_signoff_2: the whole sign-off run on top_route_4
=====================================================

``signoff run signoff/burgos_lfe.toml -j 4 --record`` ran on the finished
database and GDS of top_route_4, the router's own result with its 90
violations, and on the banks of bank_route_4 (bank_signoff_7). It started at
a8001ee, so it read the shift-mode constraints of that commit and the
pending list from before the rows of the checks that now pass were removed.

The run ended::

  OPEN  drc          3 of 7 items passed, 5026 s
        fail rule/M4.AUX.3: 4 of 'M4 may not bend' at (270.98, 114.22) in burgos_lfe, ...
        note: the deck ran on 370 of the die's 1848 windows; --seed draws others
  FAIL  levels       1 of 2 items passed, 0 s
        fail pending/lfe_bank: nothing fails under the pending row burgos_lfe:levels:lfe_bank: remove the row
  FAIL  record       0 of 1 items passed, 0 s
        fail pending/run: nothing fails under the pending row burgos_lfe:record:run: remove the row
  SIGNOFF FAIL burgos_lfe (not signed off): 19 passed; failed: rtl, crossings, macros, routing, levels, record; open: drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

The 13 DRC markers (M4 bends and spacing, M5 spacing, V4 spacing) all lie
in x = 264 to 272 um, y = 114 to 134 um. The DRC took 84 minutes against
115 in top_signoff_1.

Checks that pass, against top_signoff_1
---------------------------------------

- rtl, with the synthesis that keeps the state encoding (d1f25c2)::

    FAIL  rtl          7 of 8 items passed, 1422 s
          fail pending/*: nothing fails under the pending row burgos_lfe:rtl:*: remove the row
          note: not a full proof: 10 of 35835 compare points rest on 20000 random cycles

- crossings, with the BIST controller of 15124f7 and the results crossing
  listed as qualified in every mode, and macros, with the top built from the
  finished bank's abstract::

    FAIL  crossings    29 of 30 items passed, 316 s
          fail pending/unlisted/func: nothing fails under the pending row burgos_lfe:crossings:unlisted/func: remove the row
    FAIL  macros       7 of 8 items passed, 391 s
          fail pending/lef/lfe_bank: nothing fails under the pending row burgos_lfe:macros:lef/lfe_bank: remove the row

  In these three, and in levels and record, the only failing item is the
  pending row itself, and those rows are removed. The routing check fails
  on its 22 shorts, for which the pending list had no row; it now has one.
- structure, with ``penable`` allowed as unread (fc3fee2).
- lock, size, placement, design, grid, equiv, power, bench, coverage, ir,
  parasitics, corners, gatesim, constrained, exceptions, sdc and mutants, as
  before.

Checks that stay open
---------------------

::

  OPEN  lvs          6 of 7 items passed, 620 s
        fail shorts: 17 shorts: VDD to net27060 to u_control.u_copy_path.column_merged[977] to ...
  OPEN  electrical   13 of 25 items passed, 854 s
        fail slew/func/SS: 233 pins over; worst _37878_/Y 0.3968 ns (at most 0.32), place27022/A 0.3912 ns (at most 0.32)
  OPEN  slack        40 of 81 items passed, 856 s
        fail setup/func/SS: -0.071228 ns (at least 0), u_control.u_directory.slot_states[135]$_SDFFE_PP1P_/QN to u_control.u_rebalancer.copy_dst_bank[0]$_SDFFCE_PP1P_/D; 190 of 25458 endpoints miss
        fail hold/func/FF: -0.029269 ns (at least 0), scan_in[82] to u_control.u_directory.slot_states[5]$_SDFFE_PP1P_/SI; 155 of 25449 endpoints miss
        fail recovery/shift/SS: -4.8702 ns (at least 0), rst_n to u_mgmt.u_tap_cdc.u_acknowledge_sync.stage[0]$_DFF_PN0_/RESETN
  OPEN  clocks       31 of 44 items passed, 1736 s
        fail port_skew/func/SS/clk: 0.066458 ns (at most 0.05), u_spine_ctl.control_bist_fail[10]$_DFF_P_/CLK at 0.7035, mean 0.637; 3 of 583 port registers over
        fail slew/func/TT: 171.89 ps (at most 60), u_frontend.u_dir.dir_copy_slot[9]$_DFF_P_/CLK; 58 of 9817 pins over
  FAIL  routing      3 of 19 items passed, 2316 s
        fail shorts: 22 shorts: _29053_ to clknet_0_u_control.u_directory.g_group[27].g_copy[2].entry_clk on M2 at 264.510 132.957 um, ...

Every short and rule violation of the routing check lies in the box of the
router's violations, x = 260 to 282 um, y = 100 to 140 um.

The shift mode's reset items come from rst_n and presetn, which the tester
holds high while shifting. They are constants of the shift mode from
b5909ff on, and trst_n of the capture and bist modes too, and 5d7413a
bounds presetn into clk in the capture and bist modes by the tester cycle.
A run of the timing checks alone on the same layout with the constraints of
3a98497 (top_timing_4, ``--only slack,clocks,electrical,exceptions,sdc``)
passes every shift-mode setup, recovery and output item and every presetn
item; the shift mode keeps only the scan input hold that func mode shows,
and exceptions and sdc pass. The capture and bist modes then show the reset
pin at speed::

  fail setup/capture/SS: -0.6305 ns (at least 0), rst_n to u_control.u_regs.u_read_gate.u_icg_column0/ENA; 4041 of 25462 endpoints miss
  fail recovery/capture/SS: -0.37022 ns (at least 0), rst_n to u_mgmt.u_tap_cdc.u_acknowledge_sync.stage[0]$_DFF_PN0_/RESETN

rst_n reaches every synchronous reset through the synchronisers' test
bypass, and its budget of half a 1 ns period leaves 0.5 ns for a net of
9,000 loads.

=========================== ============================ ============================
figure                      top_signoff_1 (top_route_3)  top_signoff_2 (top_route_4)
=========================== ============================ ============================
passed checks               18                           19
func SS setup               -145.5 ps, 307 endpoints     -71.2 ps, 190 endpoints
func FF hold                -112.4 ps, 135 endpoints     -29.3 ps, 155 endpoints
slew over 320 ps at SS      208 pins, worst 543 ps       233 pins, worst 397 ps
clk port skew at SS         168 ps                       66 ps, 3 registers
clock slew at TT            251 ps, 96 pins              172 ps, 58 pins
LVS shorts                  67                           17
routing shorts              (in 909 violations)          22
=========================== ============================ ============================

Own checks on the same folders
------------------------------

- SCAN PASS: 106 chains of 277 to 291 flops on the final netlists.
- BIST PASS: TAP run 475 TCK cycles (9,500 clk cycles), APB run 2,800 clk
  cycles, pass bits ff3fffff with the two-SRAM stuck model. The clean run
  failed first on a race in the check itself, since the run could end
  between two APB reads, and the check was changed (tests/bist_tb.sv).
  ``make check-bad-inputs`` still sees every bad input.
- check-flat runs to a verdict in all eight runs and fails in all eight:
  func SS setup -138.6 ps, hold -28.7 ps (func FF hold -27.2 ps). It ran
  with the constraints of a8001ee, so its shift, capture and bist runs still
  time trst_n with its 10 ns budget (capture SS setup -9.8 ns).
- check-targets, with the constraints of b5909ff: scan wiring 3.05% for the
  bank and 3.06% with the top (81,384 of 2,658,876 um), flat clock skew
  310 ps at SS and 230 ps at FF, insertion delay 477 to 787 ps at SS,
  chains 106 of 277 to 291 flops (4.8%), SLVT 2.6% of all cells. Its flat
  capture and bist runs show presetn with its 5 ns budget against the 1 ns
  bound of the crossing into clk (-4.4 ns), which 5d7413a bounds by the
  tester cycle (top_timing_4 has no presetn item left).
