top_route_7: the direct gates spread over their registers, and the threshold ECO without the global router
==========================================================================================================

The top was built again from the placement of top_route_6 (the placed
database and everything before it were unchanged) by ``make top-route``,
``make top-finish`` and ``make top-eco-vt``, on eight threads up to the
global route and twelve for the detailed route and the ECO, with the files
of dbb2387 and the bank's views of bank_route_5. Against top_route_6 it has:

- each direct clock gate standing on one of its registers, at most two in a
  5 um square (3c96528);
- the threshold ECO listing its swaps in the repair session and making them
  in a session without the global router, with a wire check (835ab55);
- the tree stage run again when the content of its inputs changes
  (dbb2387), which started this build at the tree stage;
- scan_in without a setup check in func, capture and bist (dbb2387). The
  flow mode's constraints are the same as before, so synthesis and
  placement were not run again.

Tree stage and global route
---------------------------

The tree stage (top_cts_11) and the global route (top_grt_10) gave the
figures of the probe top_grt_probe_1, which had the same inputs::

  clock gates: 143 drive their 1138 registers without a tree
  clock gates: at most 2 direct gates in a 5.0 um square
  clock_balance: 370 delay buffers at branch roots
  Total         10523191       2827565           26.87%             2 /  0 / 12
  worst slack max -111.86
  worst slack min 1.25
  tns max -3023.69

Detailed route
--------------

The router ran its bounded fifteen iterations in 120 minutes with a peak of
23.9 GB::

  top_route_6: 49315 12752  9766 1730 1049 839 ... 23
  top_route_7: 48580 11136  9090  729  162  66  50 33 25 25 8 8 2 2 1 1

One violation is left, a metal spacing on M3::

  violation type: Metal Spacing
      srcs: net:u_control.u_copy_path.column_merged\[888\] net:VSS
      bbox = (265.4850, 110.1430) - (265.5000, 110.1770) on Layer M3

It lies at the south-west corner of the box where 19 of the 23 of
top_route_6 stood. The top runs no clean-up round, since a round restarts
the router's first iteration over the whole die (top.mk).

Threshold ECO (top_eco_vt_3)
----------------------------

::

  worst slack max -82.73        tns max -1089.27     (before, flow mode)
  eco_vt: 129 threshold swaps listed
  eco_vt_apply: all 66846 nets with wires keep them
  eco_vt_apply: 129 threshold swaps made; places, outlines and wires kept
  worst slack max -79.80        tns max -296.30      (after)
  worst slack min -27.20
  eco_vt: SLVT 11.7% of cells before
  eco_vt: SLVT 11.9% of cells after

The wire check, which failed on the database of top_eco_vt_2 with 398 nets
without wires, passes inside make's chain. The hold figure is the flow
mode's on the extracted top; the ECO does not repair hold.

The layout picture is ``runs/top_route_7.png``. The whole sign-off of this
layout is top_signoff_4.
