top_route_3: the top rebuilt, with a bounded detailed route and clean-up rounds
================================================================================

The top was built again from an empty build folder (``make top-cts``,
``make top-grt`` and ``make top-route``, eight threads up to the global
route and twelve for the detailed route). The stages up to the tree ran
the flow files of 03f3151, the global route stage those of 601caab, and the
detailed route those of e56bbb8. It read
the bank's clock tree stage views (bank_route_4), 3 ps earlier in insertion
delay than the finished bank's.

Tree
----

::

  clock_balance: 212 branches of 9398 registers, target 689.4 ps
  clock_balance: 1394 delay buffers at branch roots
  post_cts: round 8, 9398 top registers at 684.6 ps, bank flops at 683.1 ps
  [INFO RSZ-0032] Inserted 10135 hold buffers.

The target is 23 ps lower than in top_cts_3 (712.8 ps), which read the
finished bank's views. The setup repair's table ended at -13.6 ps, which
counts the 10 ps margin, on a clock gate's enable in the frontend's
directory copy, and hold was repaired to +5.0 ps, in the flow's mode with
placement parasitics.

Global route stage
------------------

Fifteen rounds left 28 overflow, against 72 in top_route_1::

  Total         10569134       2853835           27.00%             4 /  1 / 28
  [INFO GRT-0018] Total wirelength: 1782120 um

The tree was balanced again on global-route parasitics and levelled to the
banks::

  clock_balance: 212 branches of 9398 registers, target 794.4 ps
  clock_balance: 326 delay buffers at branch roots
  post_grt: round 4, 9398 top registers at 795.0 ps, bank flops at 802.8 ps
  post_grt: 32 delay buffers between the top and the banks

Eighteen branches stayed more than 10 ps late. The repair session then
gave::

  [INFO RSZ-0038] Inserted 275 buffers in 194 nets.
  Took 208 seconds: repair_timing ... -setup -max_iterations 900 -skip_buffer_removal -skip_last_gasp -verbose
  [INFO RSZ-0046] Found 2715 endpoints with hold violations.
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  [INFO RSZ-0032] Inserted 1210 hold buffers.
  worst slack max -14.74
  worst slack min -86.86
  tns max -56.80

The hold repair stopped on its twentieth move with the worst endpoint at
-87.4 ps (``u_spine_ctl.control_bist_fail_addr[19]`` scan input), where it
had started at -151.6 ps and a TNS of -18,886 ps. The endpoints left are
scan inputs of the spine controller's result registers, whose gated branch
(``u_spine_ctl.u_result_gate``) carries two buffers that the tree stage put
on a long clock wire (``max_length31859``, ``wire31858``, 88 ps together at
FF with placement parasitics). That branch is among the late ones, and
every scan link into it from an earlier neighbour is a hold path.

========================= ============= ============
figure                    top_route_2   top_route_3
========================= ============= ============
overflow after 15 rounds  72            28
balance target, GRT       820.8 ps      794.4 ps
setup, flow mode          -24.1 ps      -14.7 ps
setup TNS                 -522.0 ps     -56.8 ps
hold, flow mode           -35.8 ps      -86.9 ps
hold buffers, GRT stage   about 2,820   1,210
========================= ============= ============

Detailed route
--------------

The router ran on 12 threads and stopped after its twelfth iteration
(``DETAILED_ROUTE_END_ITERATION = 11``), in 115 minutes::

  [INFO DRT-0199]   Number of violations = 909.
  Took 6918 seconds: detailed_route ... -droute_end_iter 11 -verbose 1 ...

========= ============ ============ =========================
iteration violations   minutes      top_route_2 (violations)
========= ============ ============ =========================
0         58,308       17.8         49,616
1         15,550       23.1         14,216
2         12,896       11.2         11,801
3         4,565        8.2          3,071
4         3,240        5.3          2,046
5         2,706        4.6          1,433
6         2,189        4.2          1,200
7         1,916        3.9          835
8         1,651        7.1          712
9         1,375        7.2          570
10        1,013        8.5          251
11        909          12.6         197
========= ============ ============ =========================

The progress report after the fifth iteration (``5_route_drc.rpt-5.rpt``,
2,706 violations) puts 2,256 of them in one box of the spine, x = 250 to
275 um and y = 112 to 144 um, and the 909 left at the end lie, all but
two, in x = 260 to 280 um and y = 110 to 140 um. Most are end-of-line
keep-outs and shorts on M2 to M4. That box holds the densest cells of the
spine, read on the balanced database:

==================== ======= ============= ======== =================================
box (um)             cells   cell density  pins/um2 largest groups
==================== ======= ============= ======== =================================
250-275 x 112-144    2,391   0.43          15.0     370 branch delay buffers, 311 directory, 311 hold, 169 tree buffers
250-275 x 144-168    1,214   0.27          10.0     93 hit counters, 40 hold
150-175 x 112-144    1,826   0.29          12.0     146 directory, 100 hold, 40 registers
400-425 x 112-144    1,297   0.25          8.0      249 hold, 159 tag delay
==================== ======= ============= ======== =================================

The clock gates of the directory's copies stand together in that box, and
the branch balance puts each round's delay buffer at the root pin of the
branch it delays, so chains of up to eight buffers stack beside the gates
(``flow/common/clock_balance.tcl``). The placer's target density of 0.30 is
met everywhere else.

A probe on a copy of the placement moved each delay buffer halfway up the
wire towards its net's driver. At the global route it changed nothing that
mattered: the box kept its 370 delay buffers (density 0.41), because the
drivers of those nets are tree buffers beside the same gates, while the
overflow after fifteen rounds rose to 38 and the balance target to
837.4 ps. The change was not taken. Spreading the gates at placement
(padding on the clock gates, so that the tree and the delay buffers find
room beside them) is the next change to try; it needs the top placed
again.

Clean-up rounds
---------------

The first clean-up round stopped at once::

  [ERROR DRT-1231] Pin u_control.u_hits.count\[621\]$_DFF_P_/SE does not have access point

It had taken the 2,034 nets on cells within 1 um of a violation, and the
wires of nets that only pass over those cells kept the pin from access.
With every net whose pins span a grown violation box (2,996 nets), the
round got past pin access, but the nets taken out left the router far
behind its own result::

  route_clean: 909 violations before, 0 blocked cells, 2996 signal nets to route again
  [INFO DRT-0199]   Number of violations = 28552.

Its second iteration stood at 22,895 violations at 30% when the round was
stopped after 35 minutes, to leave the machine to the sign-off run. On the
flow's small example design the same round had cleared 62 violations in
four iterations; here the box is too full for a few nets to find room, so
the clean-up is no cure for it. The router's own result (909 violations)
went on to the finish.

Finish
------

The fill, the final report and the GDS ran on that database with the
bank's final views (7 minutes). The top has 67,447 cells of its own, and
272,153 instances with 193,450 fill cells, 11,248 taps and the eight
banks. The scan shift simulation on its final netlist passed
(``SCAN PASS``, 106 chains of 278 to 291 flops, 30,380 flops).

``runs/top_route_3.png`` is the layout. Not run on this database: the ECO
stage, and the clean-up rounds to their end.
