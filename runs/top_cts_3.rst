top_cts_3: placement density 0.30, tree and global route
=========================================================

The hot band of top_place_10 lay over bank column 1, where the directory,
the hit counters and their clock gates stand. On top_cts_2 the spine's
cell density, by 25 um column, peaked there while the east half of the
spine stood nearly empty:

========== ======= =====================================================
x (um)     density largest groups
========== ======= =====================================================
225        0.401   u_directory 357, branch delay buffers 234, u_hits 129
250        0.429   u_directory 440, branch delay buffers 400, u_hits 192
425 to 500 0.02 to 0.05 egress and buffers
========== ======= =====================================================

The placer meets its target density of 0.40 locally, so the cluster keeps
its wires short at the cost of horizontal tracks. This run placed the same
floorplan and netlist as top_place_10 (copied from it) at a density of
0.30 and built the tree again with the flow files of this commit
(``make top-cts``).

Tree
----

::

  clock_balance: 212 branches of 9398 registers, target 712.8 ps
  clock_balance: 1456 delay buffers at branch roots
  post_cts: round 10, 9398 top registers at 708.8 ps, bank flops at 711.1 ps
  [INFO RSZ-0032] Inserted 10429 hold buffers.

Setup was repaired to +2.6 ps in the flow's mode, short of the 10 ps
margin, with the worst endpoint on a clock gate's enable in the frontend's
directory copy.

Global route
------------

================================ =============== =============== ==============
probe, ten rounds                top_cts_2       top_cts_3       top_cts_3,
                                 (0.40)          (0.30)          M7 open
================================ =============== =============== ==============
horizontal overflow              29              83              74
overflow over the banks          3,150           3,325           0
clock arrival change, median     .. (116.1 ps    60.1 ps         92.3 ps
                                 at two rounds)
clock arrival change, 10 to 90%  31.8 to 154.0   17.5 to 99.6    15.9 to 136.2
setup, flow mode, SS             -433.8 ps       -165.4 ps       -328.9 ps
hold, flow mode, FF              -211.6 ps       -110.8 ps       -154.7 ps
================================ =============== =============== ==============

The lower density did not remove the horizontal overflow, which stays
over the directory at x = 250 to 275 um. The slack figures differ from run
to run by as much as the clock moves, which is why the route stage now
balances the tree again before it repairs timing. The route stage runs on
this database.

``runs/top_cts_3_congestion.png`` is the congestion map of the probe with
M7 open, after ten rounds. The banks read full because the map sums M2 to
M7 and only M7 is free over them. The dark column at the middle of bank
column 1 is the directory.
