top_clock_probe_1: clock slew on the top's trees, judged at the tree stage and at global route
==============================================================================================

The clocks check of top_signoff_3 read clock slew up to 231 ps at TT on 195
of 9,818 clock pins against 60 ps, and the electrical check 403 ps at SS at
the input of a tck leaf buffer. These probes ran the tree stage again on the
placed top of top_route_6 (``3_place.odb``, the same as top_route_7's) in a
build folder of their own, on four threads, with the flow files of 139d484,
and then the project's global route stage on it. Slews are placement
estimates at SS, read on every register and clock gate clock pin and on the
inputs of the tree's buffers (a probe script in the probe's folder, not
committed). Nothing here has been routed.

Where the slew came from
------------------------

The clocked top of top_route_7 (top_cts_11), read the same way::

  253.6 ps   9 loads  clonenet_1_u_spine_ctl.result_clk   <- clone ICGx1, span 14.7 x 49.4 um
  129.8 ps  10 loads  clknet_1_0_0_..u_dir.g_data[0]..gclk <- BUFx8, span 147.9 x 13.0 um
  122.2 ps   4 loads  clock_delay_net_15332348              <- BUFx2 on four clock gates
  120.3 ps  12 loads  clknet_leaf_17_tck                    <- BUFx12f, span 140.2 x 13.2 um
  buffers clkbuf*: worst input 306.5 ps at clkbuf_leaf_8_tck
  88 nets with register clock slew over 60 ps

- The tree builder stops its H-tree at 15 sinks a region and joins the
  clusters of a region to one buffer by a star; along the spine a region is
  up to 135 um wide (``[INFO CTS-0032] Stop criterion found. Max number of
  sinks is 15.``, tck: 18 clusters, one level). Its distance, cluster size
  and diameter options, tried on the tck and pclk trees alone, left the
  stars as they were (worst buffer input 184 ps with and without
  ``-distance_between_buffers 40``). A second call of the tree builder in
  one session stopped with ``[ERROR CTS-0065] Normalized values in the LUT
  should be in the range [1, 1023]``.
- The tree builder's clones of a clock gate keep the ICGx1 of their
  original.
- The branch balance's BUFx2 and BUFx4 delay buffers are shared by up to
  four clock gates.
- The directory's direct gates, ICGx5 up to 60 um, gave 63 to 80 ps.

Changes (139d484)
-----------------

- ``clock_repeat.tcl``, called from ``post_cts.tcl`` before the balance:
  every net of the tree builder's buffers, and the nets from the tck and
  pclk ports to their roots, is split until no load lies more than 40 um
  from its driver and no buffer drives more than 6 buffers or gates.
- Clones and gates that drive a tree are resized after the tree step;
  direct gates over 30 um or 8 registers are ICGx8DC.
- A delay buffer shared by two or three roots is a BUFx4, by more a BUFx6f
  (``::clock_delay_strong_loads``, set on the top only; the bank's balance
  is unchanged).

Tree stage
----------

========================================= ============= ===================
figure                                    top_cts_11    top_clock_probe_1
========================================= ============= ===================
repeaters, resized gates                  0, 0          249, 75
balance buffers                           370           541
balance target                            572.2 ps      588.1 ps
hold buffers at the tree stage            5,665         5,838
setup after the tree stage's repair       +10.1 ps      +10.3 ps
worst register clock pin slew             253.6 ps      65.9 ps
nets over 60 ps / over 45 ps              88 / 170      1 / 67
worst input of a tree builder's buffer    306.5 ps      57.5 ps
========================================= ============= ===================

The worst pins left are the directory's ICGx8DC nets spanning 53 to 70 um
(57 to 66 ps).

Global route (top_grt_probe_2)
------------------------------

The global route stage of ``global_route.tcl`` (rounds, balance, repair) on
the probe's clocked top, against top_grt_10, the same stage of top_route_7::

  top_grt_10:        Total  ... 2 /  0 / 12     worst slack max -111.86   worst slack min 1.25   tns max -3023.69
  top_grt_probe_2:   Total  ... 2 /  0 /  9     worst slack max -72.83    worst slack min 4.73   tns max -5458.95

Overflow after the rounds 9 against 12, worst setup -72.8 ps against
-111.9 ps, hold +4.7 ps against +1.3 ps with 1,719 hold buffers against
1,146, and the total negative slack -5.46 ns against -3.02 ns.

Wire length limit (top_grt_probe_3)
-----------------------------------

The worst setup path of top_grt_10 ends on the selector's ``req_addr[7]``,
which stood at x = 112 um while the BUFx24 that drove its D pin stood at
x = 295 um::

  1   34.5   20.0   32.6 1415.2 ^ wire38633/Y (BUFx24_ASAP7_75t_SL)
             335.9  111.2 1526.4 ^ u_frontend.u_selector.req_addr[7]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)

(slew, delay and arrival in ps, placement estimate at SS on the database
of top_grt_10). A repair step of the same probe, run again from its
balanced database with ``repair_design -max_wire_length 120`` (the
``grt_repair.tcl`` of f64bc11), cut every wire over 120 um::

  [INFO RSZ-0037] Found 3247 long wires.
  [INFO RSZ-0038] Inserted 4539 buffers in 3449 nets.
  final ... -56.510 ... u_bank\[3\].u_bank/lkp_key0[64]      (setup repair, WNS in ps)

against -54.1 ps after the setup repair without the limit, so the limit
went out again: the message of f64bc11 says so, but its diff kept the limit
in, and 20ca77d took it out. The wire stays open (electrical, top_signoff_3).
