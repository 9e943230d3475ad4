top_eco_patch_4: the last V1 marker and the flat setup misses
=============================================================

After top_eco_patch_2 (runs/top_eco_patch_2.rst) the top passed every
check of sign-off but drc, which flagged one V1.S.2 marker, and the flat
timing of both levels missed setup at SS by 5.6 ps. This record gives the
cause of each, the two parts of the patch that followed and the runs.

The V1.S.2 marker
-----------------

Part 6 of the patch first took the wires of the clock net under the marker
(``route_delay_net_4638311``) so that the routing ECO routed it again
(top_eco_patch_3, a5e17fe). Timing came out as before (setup +4.03 ps at
SS, hold +2.06 ps at FF), and sign-off (top_signoff_13) failed drc on the
same marker::

  FAIL  drc          3 of 4 items passed, 2650 s
    fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1
    instances—both with a 5 nm M2 end-cap : 23nm' at (236.30, 119.71)

The shapes of the deck's window there show two V1 cuts 18.4 nm apart
corner to corner, (236.304, 119.682; 236.322, 119.700) and (236.282,
119.718; 236.300, 119.736). Both belong to the clock net. The second is
one of the V1 cuts that the ICGx8DC cell draws in its own CLK pin, under
the pin's M2 strap. The first is the router's V1 onto the pin's M1 stub
at the same corner of the cell. The router spaces the cuts of one net by
its own rules only, and the corner rule is not among them.

A scan of every pin V1 of the top's cells against every routed V1 of the
database (top_v1_probe_1; 39,932 pin cuts, 172,514 routed cuts) found two
such pairs, both on this net and both at the CLK pin of an ICGx8DC in an
MX row: ``g_group[22]`` (18.4 nm, the deck's marker) and ``g_group[25]``
(20.6 nm, in a window that the deck's sample of 370 of 1,848 did not
take). Most of the top's ICGx*DC gates take CLK by a V2 onto the pin's
strap. The same scan of the bank found none.

The patch's part 6 now puts a V1 keep-out on the M1 stub beside each of the
two pin cuts (``keepout``, a routing obstruction that stays in the database
and is not streamed into the GDS, as the bank bands of the route stage are
not). The net is routed again with them.

The flat setup misses
---------------------

top_checks_9 missed setup at SS on three links into and out of banks 7 and
0 (-5.6, -1.2 and -0.5 ps), where the top's sign-off on the bank's views
read +9.0 ps at the first. The bank's slow view gives ``lkp_key0[31]`` a
fall setup of -43.87 ps at 50 ps of input transition. The bank alone in
sta at SS, on its sign-off netlist and SPEF, with an ideal clock at the
port (bank_view_ocv_probe_1):

============================ ============ ==========
                             no derates   5% OCV
============================ ============ ==========
port to ``input_key[31]``    156.1 ps     163.9 ps
clock port to its CLK        217.9 ps     207.0 ps
setup value                  -43.9 ps     -25.2 ps
============================ ============ ==========

So the view is the value without derates: ``write_timing_model`` leaves
the SDC's derates out of the checks it writes, and the top's sign-off on
the views reads this pin's setup 18.7 ps better than it is. Flat timing,
which reads both netlists, is the check that sees it.

The patch's part 7 turns the top's LVT and RVT repeaters and gates on
every link within 8 ps in the flat run into their SLVT twins, which have
the same outline and pins (``swap``), 36 cells on 12 links. In sta on the
flat netlists with ``replace_cell`` (flat_probe_swaps_1), setup at SS went
from -5.6 ps (TNS -7.3 ps) to +4.0 ps, the top's own worst path, and hold
at FF stayed at +3.0 ps in func and shift.

Both new edits stop the stage on a bad line: ``swap`` to a cell of
another outline ("BUFx4_ASAP7_75t_SL does not fit in place of
BUFx2_ASAP7_75t_L") or to the cell it is already, and ``keepout`` with an
empty box.

top_eco_patch_4 (63ccd17)
-------------------------

- 124 edits (the 86 before, 36 swaps and 2 keep-outs), 76 cells
  legalised, and the changed nets routed again to no violation in about
  38 minutes (1151, 54, 37, 1, 1, 0).
- The V1 scan of its filled database finds no pair under 23 nm.
- The sign-off ECO's first round made 7 swaps to RVT for hold at SS
  (six input buffers and one flop), and its second none: setup +5.10 ps
  at SS, +159.6 ps at TT; hold +1.12 ps at FF in func and shift, +11.35 ps
  at SS. No pin is over 320 ps and no clock pin over 60 ps.
- Picture: runs/top_eco_patch_4.png.

Sign-off (top_signoff_14)
-------------------------

``signoff run signoff/burgos_lfe.toml --record -j 9`` on top_eco_patch_4
(47 minutes)::

  PASS  slack        78 of 78 items passed, 475 s
  PASS  drc          3 of 3 items passed, 2771 s
    note: the deck ran on 370 of the die's 1848 windows; --seed draws others
  SIGNOFF PASS burgos_lfe: 29 passed; not applicable: frozen, antenna,
  rebuilt, faults, record

Its timing, the same in func, capture and bist:

====== ============ ============
corner setup        hold
====== ============ ============
SS     +5.1 ps      +11.3 ps
TT     +159.6 ps    +6.9 ps
FF     +217.1 ps    +1.1 ps
====== ============ ============

Shift mode: setup +429.4 ps at SS, hold as above.

Electrical (25 of 25), clocks (44 of 44), crossings (33 of 33), lvs,
parasitics, routing, gatesim, equiv, rtl, bench, coverage, mutants, ir
(1.17%) and power (115.5 mW) pass. The deck judges the 370 windows of its
sample; the V1 scan above covers the whole die for the one pattern that
failed.

Own checks on its final netlists with bank_route_6 (top_checks_10)
------------------------------------------------------------------

- FOUR-STATE PASS, BIST PASS (TAP, APB run done after 2,800 ``clk``
  cycles), SCAN PASS (106 chains).
- Flat timing passes in every run:

  ======== ===================== =====================
  mode     SS setup, hold        FF setup, hold
  ======== ===================== =====================
  func     +4.6 ps, +11.3 ps     +213.0 ps, +3.0 ps
  shift    +429.4 ps, +11.3 ps   +652.0 ps, +3.0 ps
  capture  +4.6 ps, +11.3 ps     +213.0 ps, +3.0 ps
  bist     +4.6 ps, +11.3 ps     +213.0 ps, +3.0 ps
  ======== ===================== =====================

- Targets fail as before on scan wiring (bank 3.09%, top with banks
  3.12%), the bank's skew at SS (135.6 ps) and flat skew (277.4 ps at SS,
  175.2 ps at FF). SLVT is 3.7% of 189,001 cells.

top_eco_patch_5 (fa97f08)
-------------------------

The patch's comments were cut to cause and edit, which changes the
stage's input hash, so the stage ran again from the same database at the
same 12 routing threads. Its final database, DEF, netlist and SPEF are
byte for byte equal to top_eco_patch_4's, so the sign-off and the checks
above stand for it.
