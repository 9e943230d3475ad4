top_route_8: the clock slew changes routed, stopped in the detailed route
=========================================================================

The top was built again from the placement of top_route_7 by make's chain
(``make top-route``, then ``make top-finish`` and ``make top-eco-vt``), with
the files of 20ca77d and the bank's views of bank_route_5: eight threads up
to the global route, twelve for the detailed route. Against top_route_7 it
has:

- the clock slew changes of 139d484: long tree nets split at 40 um from
  their driver and at 6 buffer loads, the tree builder's clones and the
  gates that drive trees resized, direct gates over 30 um ICGx8DC, shared
  delay buffers sized by their loads;
- the global-route repair without the 120 um wire cut, which f64bc11 had
  kept in while its message said it went out (20ca77d);
- SCAN_CONFIG bounded by 10 ns into ``clk`` in capture and bist (20ca77d),
  which the flow mode does not read, so synthesis and placement were not run
  again.

Tree stage and global route
---------------------------

Both stages gave the figures of their probes, which had the same inputs
(top_clock_probe_1, top_grt_probe_2)::

  clock_balance: 541 delay buffers at branch roots
  [INFO RSZ-0032] Inserted 5838 hold buffers.                  (top_cts_12)
  Total         10522281       2838294           26.97%             2 /  0 /  9
  post_grt: 40 delay buffers between the top and the banks
  worst slack max -72.83
  worst slack min 4.73
  tns max -5458.95                                              (top_grt_11)

Detailed route
--------------

::

  [INFO DRT-0199]   Number of violations = 50482.   elapsed time = 00:27:00
  [INFO DRT-0199]   Number of violations = 11929.   elapsed time = 00:30:37
  [INFO DRT-0199]   Number of violations = 9127.    elapsed time = 00:17:21
  [INFO DRT-0199]   Number of violations = 717.     elapsed time = 00:08:01
  [INFO DRT-0199]   Number of violations = 181.     elapsed time = 00:02:37
  [INFO DRT-0199]   Number of violations = 84.      elapsed time = 00:01:23
  [INFO DRT-0199]   Number of violations = 74.      elapsed time = 01:00:16

(iterations 0 to 6; top_route_7 read 48580, 11136, 9090, 729, 162, 66 and
50). The seventh iteration spent most of its hour with the machine's load at
one thread, and the eighth stood at 20% for 43 minutes the same way. A stack
of the running thread showed it in the router's maze search::

  Thread 6 (LWP 3153) "openroad.bin" ... in drt::FlexGridGraph::search(...)

The route was stopped after 3 hours 18 minutes (peak 25.1 GB), since at an
hour an iteration its nine remaining iterations would not end in the time
left. It wrote no database; the top's routed layout stays that of
top_route_7.

Where the router stuck
----------------------

The report that the router wrote after iteration 5 (84 violations: 40
shorts, 18 end-of-line keep-outs, 16 metal spacings, 6 end-of-line spacings,
3 cut spacings and a cut short) puts 66 of them in a box of 20 x 30 um at x
= 255 to 275 um, y = 95 to 125 um, and 17 more within 20 um of it, mostly on
M2 and M4. The box lies just above the pin edge of bank 5 (south row, MX,
top edge at y = 103 um), at the corner of the directory's box, where
top_route_7 left its one violation and top_route_6 19 of its 23. A count of
the global-route database over the 20 x 22 um above the bank's edge
(odb, cells inside the box, taps apart)::

  box 255 103 275 125: 888 cells, 143 um2 of 440 (32%): ... clock_delay_ 61 ...
  box 215 103 235 125: 751 cells, 102 um2 of 440 (23%): ... clock_delay_ 13 ...
  box 295 103 315 125: 780 cells, 108 um2 of 440 (25%)
  box 100 103 120 125: 599 cells,  83 um2 of 440 (19%)

The box holds 61 of the tree's delay buffers, against 13 in its western
neighbour; the clock slew changes raised the balance buffers from 370 to
541 and sized shared ones up. The global route had flagged the same place:
12 of the 15 gcells of its congestion report (top_grt_11) lie in the box or
at its edge, all horizontal, for example::

  violation type: Horizontal congestion
    srcs: ... net:u_control.u_copy_path.column_merged\[890\] ... net:u_control.u_directory.g_group\[17\].g_copy\[3\].entry_clk ...
    comment: capacity:25 usage:26 overflow:1
    bbox = (265.0500, 116.8500) - (265.6200, 117.4200) on Layer -

so the cause read from these figures is horizontal demand there: the copy
path's ``column_merged`` nets and the directory's nets crossing the corner
of the directory's box above the bank's pin edge, with the delay chains and
repair buffers crowding the same rows. A remedy judged at global route by
the overflow in that box (spreading that corner's cells, or keeping the
balance chains out of the banks' pin-edge bands) is open; no run has tried
it.
