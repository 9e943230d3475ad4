top_route_1: the top's own global route stage on top_cts_3
==========================================================

This run took the database of top_cts_3 through the project's global route
stage (``flow/burgos_lfe/global_route.tcl``) and into the flow's detailed
route. It is the first route of the top that reached the detailed router.

Rounds
------

With the route stage's own layer settings (``pre_grt.tcl``, ``grt_layers.tcl``)
fifteen rounds left 72 overflow in 46 gcells, all horizontal and all over
the directory at x = 270 to 280 um::

  Total         10521466       2857001           27.15%             5 /  0 / 72
  [INFO GRT-0018] Total wirelength: 1785388 um

An earlier run of the same settings through the flow's own stage, with 30
rounds and stopped after 27, wrote its congestion report every five rounds:

========== ==================================
round      overflow in the report (gcells)
========== ==================================
5          422 (355)
10         113 (109)
15         42 (42)
20         35 (35)
25         25 (25)
========== ==================================

The last ones sit mostly in one gcell column, x = 270.75 to 271.32 um, under a
pair of M5 straps whose via stacks to the M2 rails take M3 and M4 tracks in
every row. Rounds after the fifteenth moved the overflow by a few gcells, so
the stage stops at fifteen and leaves them to the detailed router.

Balance on global-route parasitics
----------------------------------

In the session of the rounds, the branches were balanced again on
global-route parasitics and the levels after them::

  clock_balance: 212 branches of 9398 registers, target 820.8 ps
  clock_balance: 284 delay buffers at branch roots
  post_grt: round 0, 9398 top registers at 820.0 ps, bank flops at 750.4 ps
  post_grt: round 6, 9398 top registers at 849.3 ps, bank flops at 858.4 ps
  post_grt: 44 delay buffers between the top and the banks

The target rose from 712.8 ps at the tree step to 820.8 ps, and 26 branches
stayed more than 10 ps late. The levelling overshot in round 4 (banks at
831.0 ps against 820.0 ps) and added 29 ps to both sides before it settled.
The timing repair then stopped at its first command::

  [ERROR EST-0104] inconsistent parasitics state

because the balance's buffers go in on placement estimates between
global-route estimates. A second session that balanced from the saved
database of the rounds stopped in the maze router on the first incremental
route::

  [ERROR GRT-0183] Net clock_delay_net_126933101: heap underflow during 3D maze routing.

and it did so again with every clock rule taken off. The stage now runs the
rounds and the balance in one session and the repair in a second one
(``make top-grt``). Run that way on a copy of the same database, the
balance gave the figures above again, and the repair session read the saved
balance with its routes and got past the point where the first attempt
stopped::

  [INFO RSZ-0034] Found 189 slew violations.
  [INFO RSZ-0038] Inserted 286 buffers in 190 nets.
  [INFO RSZ-0094] Found 1219 endpoints with setup violations.

Setup stood at -140 ps on the balanced tree (from -283.5 ps before it), and
``repair_timing`` had brought it to -51.2 ps after 1,090 of its iterations
when this pass ended, with hold repair still to come. Its database was
not finished, so it was not routed.

Detailed route
--------------

So that the detailed router was tried on this placement at all, the
database of the rounds, without the second balance or any repair, went to
the flow's detailed route. ``pre_drt.tcl`` found no guide above M7. Timing
of that database in the flow's mode with global-route parasitics, before
any balance: setup -283.5 ps, hold -112.0 ps.

Checks on this netlist
----------------------

The routed netlist is the netlist of top_cts_3 (the route adds no cell
before the detailed router). On it, with the bank's final netlist:

- ``make check-scan``: SCAN PASS, 106 chains of 278 to 291 flops, 30,380
  flops.
- ``make check-bist``: BIST PASS. From the TAP the march ends in 9,500 clk
  cycles (475 TCK cycles) with every pass bit set, and from APB after
  2,660 clk cycles. With the stuck SRAM of bank 5 way 2 the pass bits read
  ``ffbfffff``.

Not run on this database: a detailed route to the end, the GDS, the
sign-off command, flat timing and the targets script. The detailed route
of the unbalanced database was stopped at 70% of its first iteration
(29,704 violations so far), to leave the cores to the repair session.
