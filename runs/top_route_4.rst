top_route_4: clock gates cloned per bank column, synthesis without FSM recoding
==============================================================================

The top was synthesised, placed and clocked again in a build folder of its
own (``make top-place``, ``top-cts``, ``top-grt`` and ``top-route`` with
``BUILD`` set, eight threads up to the global route and twelve for the
detailed route). Synthesis and placement ran the files of d1f25c2, with
``-nofsm`` and the BIST controller of 15124f7, and the tree and global route
stages those of 2c42363. It read the finished bank's views (bank_route_4).

Two runs before it were stopped at the global route stage, on the placement
of 15124f7 with FSM recoding:

- top_grt_3 shared one delay buffer among every early gate of a leaf net
  (e218f5b). Some shared buffers drove gates 200 um apart, and at global
  route the top's registers came out 200 ps later than at the tree stage.
  Hold repair started at -295 ps with a TNS of -191 ns.
- top_grt_4, the same placement with sharing only inside a 10 um square
  and the levelling that stops where the early side changes (9d9d4b1 and
  42f6048), started hold repair at -406 ps on ``u_spine_ctl.wr_addr``. Its clock path
  showed the cause::

    clkbuf_leaf_23_u_spine_ctl.u_write_gate.gclk (x 368 um)
    wire31737 (x 269 um)
    max_length31738 (x 160 um)
    clkbuf_2_3_0_u_spine_ctl.u_write_gate.gclk (x 159 um)
    clkbuf_1_1_0_u_spine_ctl.u_write_gate.gclk (x 189 um)
    clkbuf_0_u_spine_ctl.u_write_gate.gclk (x 224 um)
    u_spine_ctl.u_write_gate.u_icg (x 224 um)

  The spine's write gate serves registers under all four bank columns, and
  the tree builder ran one tree of 400 um below it, doubling back along the
  spine.

Clock gates cloned per column
-----------------------------

``clock_plan.tcl`` now gives a clock gate one clone for each further bank
column that holds at least 16 of its registers, placed at the middle of
them::

  clock gate u_spine_ctl.u_write_gate.u_icg: clone u_spine_ctl.u_write_gate.u_icg_column0 for 523 registers under column 0
  clock gate u_spine_ctl.u_result_gate.u_icg: clone u_spine_ctl.u_result_gate.u_icg_column1 for 104 registers under column 1
  clock gate u_frontend.u_hash.u_data_gate.u_icg: clone u_frontend.u_hash.u_data_gate.u_icg_column0 for 235 registers under column 0
  clock gates: 11 clones

The tree builder also clones a gate of its own accord, and on this placement
it left its clone's clock pin unconnected (``clone_1_u_spine_ctl.u_write_gate.u_icg``
on the first try, ``clone_1_u_spine_ctl.u_result_gate.u_icg`` on this one),
so that the branch balance stopped on a null net. ``post_cts.tcl`` now
connects such a clone to the nearest leaf net of the column trees::

  post_cts: clone_1_u_spine_ctl.u_result_gate.u_icg takes its clock from clknet_leaf_0_clk_column0_leaf_net, 8.0 um away

Tree
----

::

  clock_balance: 222 branches of 9380 registers, target 578.5 ps
  clock_balance: 309 delay buffers at branch roots
  post_cts: round 2, 9380 top registers at 577.9 ps, bank flops at 580.8 ps
  [INFO RSZ-0032] Inserted 5469 hold buffers.

Global route stage
------------------

Fifteen rounds left 55 overflow, at most one in any cell, on M2, M4 and M6::

  Total         10523698       2828114           26.87%             3 /  0 / 55

The tree was balanced again on global-route parasitics and levelled to the
banks in five rounds::

  clock_balance: 222 branches of 9380 registers, target 699.2 ps
  clock_balance: 190 delay buffers at branch roots
  post_grt: round 4, 9380 top registers at 702.2 ps, bank flops at 706.0 ps
  post_grt: 32 delay buffers between the top and the banks

The repair session then met setup and hold in the flow's mode::

  [INFO RSZ-0046] Found 2084 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 1853 hold buffers.
  worst slack max 5.26
  worst slack min 4.55
  tns max 0.00

========================== ============= ============ ============ =============
figure                     top_route_3   top_grt_3    top_grt_4    top_route_4
========================== ============= ============ ============ =============
balance target, tree       689.4 ps      674.4 ps     674.4 ps     578.5 ps
hold buffers, tree         10,135        10,854       10,824       5,469
overflow after 15 rounds   28            0            0            55
balance target, GRT        794.4 ps      856.3 ps     874.9 ps     699.2 ps
setup, flow mode, GRT      -14.7 ps      -52.3 ps     -49.6 ps     +5.3 ps
hold, flow mode, GRT       -86.9 ps      -295 ps (1)  -407 ps (1)  +4.6 ps
hold buffers, GRT          1,210         (1)          (1)          1,853
========================== ============= ============ ============ =============

(1) at the start of the hold repair; the run was stopped during it.

Detailed route
--------------

The router ran on 12 threads and stopped after its twelfth iteration, in
68 minutes (115 in top_route_3)::

  [INFO DRT-0199]   Number of violations = 47606.   (iteration 0)
  [INFO DRT-0199]   Number of violations = 1767.    (iteration 3)
  [INFO DRT-0199]   Number of violations = 179.     (iteration 9)
  [INFO DRT-0199]   Number of violations = 90.      (iteration 11)

Of the 90 violations (39 end-of-line keep-outs, 22 shorts, 12 metal
spacing, 9 end-of-line spacing, 8 cut spacing; 45 on M2 and 25 on M4), 88
lie in x = 260 to 282 um, y = 100 to 140 um, the box of the directory's clock
gates where top_route_3 left 907. The peak cell density of a 10 um square
there fell from 0.69 to 0.58, and the delay buffers in it from 162 to 38.
One violation is on M2 at a pin of ``u_bank[0]`` and one at x = 280 um.

The clean-up round that followed took 1,825 nets (those in violation and
those within 1 um) and restarted the router's first iteration over the die.
It stood at 13,188 violations after eight minutes and was stopped; the top
now runs no clean-up rounds (top.mk), and the router's result went to the
fill step and the finish. The flow's IR analysis of the finish gives 1.71%
on VDD and 1.73% on VSS at SS.

========================== ============= =============
figure                     top_route_3   top_route_4
========================== ============= =============
violations, iteration 0    58,308        47,606
violations, iteration 11   909           90
router time, 12 threads    115 min       68 min
========================== ============= =============

.. image:: top_route_4.png
