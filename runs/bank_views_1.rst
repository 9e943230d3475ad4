bank_views_1: bank views with checks over the input's transition
===============================================================

Flat timing over both levels read setup -11.0 ps at SS into bank 7
(top_checks_7), while the top's sign-off on the bank's views read
+3.3 ps (top_signoff_8). The path ends on ``u_issue.input_key[31]``
behind a top wire that reaches the bank pin at about 700 ps of
transition, where the bank's first hold buffer takes 266 ps. Two faults
of the views hid it:

- ``write_timing_model`` gives every setup and hold check of an input one
  value, taken at the input transition of its session. The views were
  written with a ``BUFx4`` driving cell on the inputs, so every check held
  for a transition of about 15 ps, whatever the top delivered.
- The views set no max_transition on their pins, so neither the top's
  repair nor sign-off's electrical check held the wires into the banks to
  the kit's 320 ps. The sign-off ECO's sessions counted 1,330 bank input
  pins over 320 ps at SS (worst 717.9 ps on
  ``u_bank[3].u_bank/lkp_cpy_addr[4]``).

The driving cell also counts its own delay into the arcs.

Fix
---

Every corner is now written in six sessions, one for each input
transition of 5, 20, 50, 100, 200 and 320 ps (``set_input_transition`` in
the SDC's views mode, no driving cell), and
``flow/lfe_bank/view_tables.py`` joins the six views of a corner into one
whose checks are tables over ``constrained_pin_transition``, with 320 ps as
each data input's max_transition. The join stops on any difference
outside the check values. On bank_route_5 the join gave 3,004 check
tables and 753 limited inputs for each corner, in four minutes for all
18 sessions. The LEF is unchanged.

At SS the setup of a pin grows by 44 to 75 ps (median 59 ps) from 5 to
320 ps, and its hold falls by as much::

  pin("lkp_key0[95]")  setup rise  -71.7  -66.2  -56.4  -44.5  -27.9  -12.5
                       hold rise    98.9   93.4   83.6   71.7   55.2   39.8

The old single values (-65.9 and 93.6 ps) held near 15 ps. OpenSTA reads
the tables and the limit (a check at 5, 60, 320 and 500 ps of transition
on a test netlist moved as the table does, and 500 ps read as a max
transition miss).

Before and after
----------------

Sign-off's timing and electrical groups on the routed top of
top_eco_route_2 with the new views (top_views_probe_1)::

  FAIL  electrical   13 of 25 items passed
        fail slew/func/SS: 1330 pins over; worst u_bank[3].u_bank/lkp_cpy_addr[4] 0.7179 ns (at most 0.32)
  PASS  slack        75 of 75 items passed

The slack was unchanged (setup +3.254 ps, hold +3.003 ps), so those wires
had to be rebuilt with the limit in place.

Top rebuilt on the views
------------------------

The top was built again from synthesis on the new views in its own build
folder (``make top-route``, ``make top-finish``, ``make top-eco-vt``). The
placement's repair is timed on estimated wires, under the new limit at
every bank pin, and the global route stage found the slow wires::

  run          slew misses  buffers (nets)  setup start  setup after  TNS after  hold buffers
  top_grt_14   472          472 (439)       -150.5 ps    -47.6 ps     -0.52 ns   878
  top_grt_15   286          526 (286)       -212.1 ps    -47.4 ps     -2.04 ns   855

The setup misses at the start of the repair grew from 1,193 to 1,806
endpoints, and the repair ended at the same worst slack with four times
the TNS. The detailed router ended with no
violation in its 15th and last iteration (top_route_10, 96 minutes), after
holding 11 violations at the spine's cut near x = 280 um through three
iterations. The routing ECO now routes again any net that the route stage
leaves in violation, so that a bounded router's last few violations do not
reach the GDS.

In the ECO stage (top_eco_route_3) the timing sessions of one corner and
mode read no bank pin over 320 ps at any corner (worst 279.7 ps at SS,
1,330 pins over it on top_eco_route_2). The threshold and sign-off swaps
and the routing ECO's ten buffers then left one clock pin at 63.9 ps at
TT, against 60 ps::

  clock slew TT/func u_control.u_directory.g_group[41].g_copy[1].value[0]$_DFF_P_/CLK 63.9 ps
    u_control.u_directory.g_group\[41\].g_copy\[1\].u_gate.u_icg (ICGx8DC_ASAP7_75t_SL): SLVT already

The routing ECO's buffer on that gate took three of its loads and left
this one on the gate's own wire. The stage now gives the routed sign-off
ECO's plan a second pass (top_eco_route_4).

The second pass put one more buffer beside that pin and routed its two
nets to no violation in four iterations. One more swap brought the FF
hold, 0.09 ps after the new clock buffer, back to 3.00 ps::

  eco_close_time: SS func worst setup 5.43 ps, worst hold 6.83 ps
  eco_close_time: TT func slew over 320 ps on 0 pins, worst 298.0 ps; register clock pins worst 57.4 ps, 0 over 60 ps
  eco_close_time: FF func worst setup 196.17 ps, worst hold 3.00 ps

Flat timing
-----------

Flat timing over both levels' final netlists and parasitics
(top_checks_8) now passes setup in every run::

  flat_timing: PASS func SS setup 5.3 ps (TNS 0.0 ps) hold 3.1 ps, 0 unannotated drivers
  flat_timing: FAIL func FF setup 190.2 ps (TNS 0.0 ps) hold -1.2 ps, 0 unannotated drivers
  flat_timing: FAIL shift FF setup 663.6 ps (TNS 0.0 ps) hold -0.1 ps, 0 unannotated drivers

  run          flat setup SS   flat hold FF   bank pins over 320 ps (SS)
  top_checks_7 -11.0 ps        +2.0 ps        1,330
  top_checks_8  +5.3 ps        -1.2 ps        0

The hold misses are new. Each starts at a top ``scan_in`` port that feeds
a chain of bank 6 through one buffer (``scan_in[61]`` into
``u_write_buffer.write_data[392]`` SI, two endpoints in func, capture and
bist, one in shift), where the top's sign-off on the views reads at least
+3.0 ps. The old views held every hold check at about 15 ps, faster than
most wires deliver and so more pessimistic, which hid a gap of this size. The cause of the
gap has not been traced. A likely one is the 5% OCV on the bank's own
clock tree, which flat timing applies and a view's single value per
transition may leave out. It stays open.

Sign-off
--------

Sign-off's whole run on the rebuilt top passed in every mode
(top_signoff_9, -j 9, 55 minutes)::

  PASS  electrical   25 of 25 items passed, 671 s
  PASS  slack        75 of 75 items passed, 685 s
  PASS  clocks       44 of 44 items passed, 1919 s
  PASS  drc          3 of 3 items passed, 3300 s
  SIGNOFF PASS burgos_lfe: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

  run                      setup SS    hold FF    bank pins over 320 ps   electrical
  top_signoff_8 (old)      +3.254 ps   +3.003 ps  1,330 (not checked)     25 of 25
  top_views_probe_1 (old)  +3.254 ps   +3.003 ps  1,330                   13 of 25
  top_signoff_9 (rebuilt)  +5.433 ps   +2.995 ps  0                       25 of 25

The deck ran on 370 of the die's 1,848 windows, as in every top run
before. Flat hold at FF and the skew and scan-wiring targets stay open.
