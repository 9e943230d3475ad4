top_eco_patch_2: the top's clock-gate enables and hold closed by a patch ECO
==========================================================================

The top rebuilt on the mended RTL missed timing after its threshold ECO
stage (top_eco_route_5, runs/bank_route_6.rst). This record gives what
sign-off found on it, the patch ECO stage that followed, and its runs.

What sign-off found
-------------------

Sign-off run on top_eco_route_5 without drc and the RTL checks
(top_signoff_10, at 995ff07). ``slack`` failed, and every other check in
the run passed: electrical, clocks, crossings, routing, lvs, parasitics,
ir and power.

- Setup at SS failed on four clock-gate enables only:

  ============================================== ========= =====================================
  enable                                         slack     cause
  ============================================== ========= =====================================
  ``u_frontend.u_ingress.u_main_gate``           -80.4 ps  req_valid from x = 0 to the OA21 and
                                                           OA33 at x = 190 to 195, then 140 um
                                                           back to the gate at x = 52; ENA slew
                                                           226 ps, gate setup 97.8 ps
  ``u_frontend.u_ingress.u_skid_gate``           -44.5 ps  the same OA21, then an AND3 at
                                                           x = 192 and 140 um back to x = 44
  ``u_spine_ctl.u_result_gate.u_icg_column0``    -36.7 ps  enable from x = 395 over two BUFx16f
                                                           stages of 123 and 138 um (64 and
                                                           95 ps of wire); ENA slew 285 ps
  ``u_frontend.u_dir.g_data[1]...icg_column0``   -14.7 ps  the NOR2 at x = 346 beside a buffer
                                                           its input passes through from
                                                           x = 270; its output back to x = 273
  ============================================== ========= =====================================

- Hold or removal was within 3 ps on 50 pins:

  - scan_en into 21 SE pins of ``u_spine_ctl`` and ``u_hits``, behind
    scan_en's one buffer: down to -21.2 ps at SS, -14.4 ps at TT and
    -9.4 ps at FF in shift mode. The ECO stage's sessions time shift
    mode at FF only, so they saw -9.4 ps.
  - The request ports into the ingress skid registers: down to -2.8 ps at
    FF in func, capture and bist.
  - presetn into ``u_mgmt.u_apb_reset``: removal -2.0 ps at FF in capture
    and bist.

The long enable wires run along the row of clock gates at y = 135 um,
where the router packed them on M2 to M4 with a via every few microns.
Extracted, they are several times slower than the placement estimate
reads them: the placement estimate gave the result gate's enable
+150.4 ps where extraction gives -36.7 ps.

The patch ECO stage
-------------------

``make top-eco-patch`` follows ``make top-eco-vt`` in ``make signoff``. It
works as follows:

- It starts from the threshold stage's database and parasitics, kept as
  ``6_1_fill_vt.odb`` and ``6_final_vt.spef``.
- It applies ``flow/burgos_lfe/eco_patch.txt`` with
  ``flow/common/eco_patch_edits.tcl``, which makes the edits in the
  database and legalises the new and moved cells with every other cell
  locked.
- ``eco.tcl`` takes the wires of every net whose pins changed or moved,
  and the routing ECO's detailed route routes them again.
- The final report, the sign-off ECO (``eco_close_patch``) and the GDS
  follow.

The patch names the cells of top_eco_route_5's database. An edit that
does not apply stops the stage. This was seen on a first draft that named
``_71319_/B3`` as a load of the OA21's output, which it is only through a
buffer.

Its edits:

1. The ingress gates' last cells (OA33 ``_71319_``, AND3 ``_71320_``)
   move beside their gates, and a copy of the OA21 is placed there for
   them. Their inputs from the selector's side, with 50 ps of slack and
   more, now cross the row in place of the enables. Each crossing has a
   BUFx12f at its driver and repeaters about every 100 um, or every
   70 um on the two tightest inputs.
2. The result gate's enable gets a repeater halfway along each of its two
   stages, and a buffer beside the gate.
3. The directory gate's NOR2 moves to x = 270 and takes its input ahead of
   the buffer at x = 341.
4. Each of the 50 hold pins gets a delay cell of its own: HB2xp67 for the
   SE pins under -8 ps at SS, HB1xp67 otherwise. Setup slack on these
   pins is 242 ps or more.

Runs
----

top_eco_patch_1 (7e821f7):

- 80 edits, 74 cells legalised (at most 0.8 um), 119 nets routed again in
  26 minutes (637, 51, 48, 0 violations).
- The four enables pass: the main gate +86.0 ps, the skid gate +36.4 ps.
- The sign-off ECO's first round chose no swap.
- The routed change took one other path to -18.8 ps at SS:
  ``req_valid[1]`` into ``u_frontend.fe_idle``, through the OA21 that
  stays at x = 190 for it. Its request input crossed 150 um of the row
  unbuffered (140 ps to the OA21's output), it passed two buffers in a row
  that had served the moved OA33, and a BUFx4 drove 113 um to an AND5
  (103 ps).
- Sign-off on a copy (top_signoff_11) failed ``slack`` on that endpoint
  alone (func, capture and bist at SS). Every hold and removal passed in
  every mode and corner, and lvs, electrical, parasitics, routing and
  equiv passed.

The patch then gained a repeater on that request input, and one on the
BUFx4's wire, and lost the two buffers (35c5cf8).

top_eco_patch_2 (35c5cf8), the body of ``make top-eco-patch``:

- 85 edits, 76 cells legalised, 121 nets routed again in about 37
  minutes (569, 56, 43, 0 violations).
- The sign-off ECO's first round chose no swap: SS func setup +4.03 ps,
  TT func +160.1 ps, FF hold +2.06 ps in func and shift.
- No pin is over 320 ps, and no clock pin is over 60 ps.
- The final report and the GDS were written, and the picture
  (runs/top_eco_patch_2.png) was made from the final database.

Sign-off and the project's checks
---------------------------------

top_signoff_12 is ``signoff run signoff/burgos_lfe.toml --record -j 9``
on top_eco_patch_2 (about 60 minutes). It ends SIGNOFF FAIL: 28 checks
pass, and drc fails on one marker::

  FAIL  drc          3 of 4 items passed, 3073 s
    fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1
    instances ...: 23nm' at (236.30, 119.71) in burgos_lfe

The marker lies beside the V1 of ``route_delay_net_4638311``, a clock net
of the directory's gates, at (236.313, 119.691) um. The router's report
was clean, since its rules do not have that corner rule. The patch's part
6 routes the net again from its guide. The stage with that part had not
been run at the commit that records this.

Electrical (25 of 25), clocks (44 of 44), crossings (33 of 33), lvs,
parasitics, routing, gatesim, equiv, ir (1.17%) and power (115.5 mW) pass.
Its timing, the same in func, capture and bist:

====== ============== ==============
corner setup          hold
====== ============== ==============
SS     +4.0 ps        +5.1 ps
TT     +160.1 ps      +6.2 ps
FF     +219.2 ps      +2.1 ps
====== ============== ==============

Shift mode: setup +429.4 ps at SS. Hold: +5.1 ps at SS and +2.1 ps at
FF.

top_checks_9, on the final netlists of top_eco_patch_2 and bank_route_6:

- ``make check-four-state check-bist check-scan``: FOUR-STATE PASS; BIST
  PASS (TAP 9,500 ``clk`` cycles, APB 2,800); SCAN PASS (106 chains of
  278 to 291 flops).
- ``make check-flat``: hold passes in every run (+3.0 ps at FF, +5.1 ps
  at SS). Setup at SS fails by 5.6 ps in func, capture and bist (TNS
  -7.3 ps) on 3 endpoints:

  - ``u_spine_req`` ``key_q[31]`` into bank 7's ``u_issue.input_key[31]``
    (-5.6 ps). The top's sign-off on the bank's views reads +9.0 ps at
    ``lkp_key0[31]``.
  - ``u_spine_ctl`` ``wr_data[381]`` into bank 7's write buffer
    (-1.2 ps).
  - Bank 0's ``res_lane1[15]`` into ``res_lane[41]`` (-0.5 ps).

  Shift and every FF run pass.
- ``make check-targets``: fails on scan wiring (bank 3.09%, top with
  banks 3.12%), the bank's skew (135.6 ps at SS), flat skew (277.4 ps at
  SS, 175.1 ps at FF) and the flat setup above.

  Chains, outline, channels and the Vt mix pass: 3.7% SLVT of 189,001
  cells, 11.4% of the top's 60,873.
