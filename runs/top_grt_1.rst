top_grt_1: global route of the clocked top, three faults found
===============================================================

These runs routed the database of top_cts_2 globally with
``make top-grt-probe`` (``flow/burgos_lfe/grt_probe.tcl``), which routes with
``-allow_congestion`` for a set number of rounds, counts the overflow by
25 um column, times both corners with global-route parasitics in the flow's
mode, and compares each register clock pin's arrival with the one the tree
step balanced on placement estimates. Three faults stopped the route of
top_cts_1 from converging, and all three show here.

Clock rules restart the rounds
------------------------------

With the platform's derating of 0.25 on every layer, ten rounds left
overflow over the control region of bank column 1, and the router then
dropped the double-spacing rule of one clock net and started its rounds
again::

  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net:
      clknet_0_u_control.u_directory.g_group\[14\].g_copy\[1\].entry_clk

It did so 62 times in one run. The tree builder gives the rule to the root
net of each of its 486 trees, and most of those are short nets behind the
directory's clock gates. ``pre_grt.tcl`` now keeps the rule only on nets that
span more than 50 um (9 of 486 here).

The top layer is closed over the banks
--------------------------------------

The router counts a layer as blocked over a block when the layer under it
is obstructed and no routing layer lies above it. With M7 on top, it gave
M7 over the banks no capacity, which the routing resources show (M7 as
small as M6, which the banks obstruct)::

  M6         Horizontal    1438079       1263524          12.14%
  M7         Vertical      1408737       1237447          12.16%

Every net from a north-edge pin therefore went round a bank through the
vertical channels (``scan_in[3]`` ran 60 um west along the north channel,
down the west channel and back east), and nets from pins in the middle of
a bank edge were pushed straight through it with capacity zero: 19 scan
nets of 175 gcells each, 3,150 of the 3,185 overflow left. With M8 given to
the router at zero capacity, M7 over the banks opens (2,630,237 resources),
the over-bank overflow is gone, and no guide lies on M8. The detailed
router gets M7 as its top layer again in ``pre_drt.tcl``, which fails if a
guide lies above it.

The routed clock arrives later and less evenly
----------------------------------------------

With global-route parasitics, the register clock pins arrive later than
the tree step's estimate, and by different amounts::

  10066 clock pins, mean arrival 704.5 ps at placement, 800.2 ps after global route
  change at quantile 0.10:    31.8 ps
  change at quantile 0.50:   116.1 ps
  change at quantile 0.90:   154.0 ps
  change at quantile 1.00:   234.8 ps

The largest changes are on gated branches whose clock nets were moved by
the rounds through the control region. A 120 ps spread between the 10th
and 90th percentile is larger than the hold margin of any scan link, so
the flow's mode read -211.6 ps of hold and -433.8 ps of setup. The route
stage now balances the branches and the two levels again with
global-route parasitics (``post_grt.tcl``), routing each edit before it is
timed, and only then repairs timing.

Figures
-------

================================ ============ ============ ============
probe on top_cts_2               stock        upper 0.10   upper 0.10,
                                                           rules cut
================================ ============ ============ ============
rule drops (GRT-0273)            62, stopped  6, stopped   1
overflow after the last round    not reached  not reached  3,179
of which over the banks          ..           ..           3,150
setup, flow mode, SS             ..           ..           -433.8 ps
hold, flow mode, FF              ..           ..           -211.6 ps
================================ ============ ============ ============

The first two probes were stopped after 25 minutes, while the router was
still starting new rounds.
