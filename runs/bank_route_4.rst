bank_route_4: the bank rebuilt from a clean build folder
=========================================================

The bank was built again from an empty build folder on another machine of
the same kind, with the flow files of 601caab (``make bank-views-cts`` and
``make bank-views``, four threads). Every figure that both runs report
came out as in bank_route_3. The detailed router went from 6,288 violations
after its first iteration to none after its seventh, in 26 minutes::

  [INFO DRT-0199]   Number of violations = 6288.
  [INFO DRT-0199]   Number of violations = 1177.
  ...
  [INFO DRT-0199]   Number of violations = 0.

The ECO stage (``flow/common/eco.tcl``, shared with the top since
bank_route_3) read the extracted wires and again found nothing to repair::

  worst slack max 1.83
  worst slack min 9.79
  eco: 0 nets to route again

The whole sign-off run on this bank (bank_signoff_5,
``signoff run signoff/lfe_bank.toml -j 3 --record``, 22 minutes) ended::

  SIGNOFF PASS lfe_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

and wrote the same figures to ``runs/signoff.csv`` (setup 5.821 ps, hold
9.794 ps, 128,783 um of wire, 12.614 mW).

Views for the top
-----------------

The top of this pass was built from the views of the bank's clock tree
stage (``make bank-views-cts``, copied to a folder of their own and read
through ``TOP_BANK_VIEWS``), so that it could start while the bank was
routed. Against the views of the finished bank:

========================= ================ ================
view                      tree stage       finished bank
========================= ================ ================
insertion delay, SS       249.6 ps         246.4 ps
insertion delay, FF       149.1 ps         146.6 ps
obstructions, top edge    99.383 um        99.527 um
========================= ================ ================

The top's clock levels against the banks are therefore 3 ps off at SS.
The routed bank reaches 0.144 um further towards its north edge than the
tree-stage abstract shows, so the top's route stage now blocks the band
between a bank's obstructions and its north edge on M1 to M6
(``pre_drt.tcl``). The top's sign-off run reads the finished bank's views.

After the bench gained ``free_race``, the whole run was repeated on the
same bank (bank_signoff_6, ``-j 8``, 13 minutes) and again ended with
SIGNOFF PASS and the same figures.
