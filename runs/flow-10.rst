Tenth pass: the second ECO round without the limit, repaired to 25 ps
=====================================================================

Run ``flow-10`` resumed ``flow-8``'s folder (``build/norma_wcb``, route
stage and earlier as built for ``flow-8``) at the ECO stage, by ``make
signoff RECORD=1`` on eight threads at commit cce6603. It was stopped when
its ECO stage had ended and its final stage had begun, to leave the work in
a committed state, so it has no sign-off and is not recorded. Against ``flow-8`` it
carries two changes to ``flow/eco.tcl`` (design review finding 47):

- setup is repaired to 5 ps in a full round, as on ``flow-8``, and to
  25 ps in a guides round;
- the guides round's changed nets are routed globally without a capacity
  limit, as on ``flow-8`` (``flow-9``'s limit is taken off again).

Round 1
-------

The first round repeats ``flow-8``'s exactly, as its inputs are the same:
its detailed route ran 25,299, 4,442, 3,429, 82, 21, 19, 19 and 0
violations, and its report reads func setup at SS +1.0 ps after the
repair and -40.1 ps (TNS -522.0 ps) after the route, with 158 slew misses
at SS and hold -1.0 ps at FF.

Round 2
-------

.. code-block:: text

   eco: after setup repair, func slow setup WNS     0.7 ps TNS       0.0 ps, hold WNS    21.3 ps TNS       0.0 ps,     6 slew and   0 capacitance misses
   eco: after hold repair      fast setup WNS    28.1 ps TNS       0.0 ps, hold WNS    10.0 ps TNS       0.0 ps,     0 slew and   0 capacitance misses
   eco: 1046 instances new (0 delay cells), 148 resized, 0 moved, 2297 nets to route again, 0 of them clock nets
   [INFO GRT-0009] rerouting 2058 nets.
   [INFO GRT-0018] Total wirelength: 25281 um

With the 25 ps margin the round adds 1,046 cells and resizes 148, against
1,040 and 93 on ``flow-8`` with 5 ps, and routes 2,297 nets again (2,175).
The changed nets' global wire is 25,281 um on 2,058 nets, 12.3 um a net,
as on ``flow-8`` (12.2 um) and not ``eco-9a`` with the limit (14.8 um).
The worst func endpoint after the repair is again ``in_ready`` at +0.7 ps.

Its detailed route ran:

.. code-block:: text

   30010 5360 4313 210 63 47 47 15 15 12 12 10 10 7 7 7 6 6 6 5 5 5 5 5 8 8 5 5 5 5

and the round's report after its route reads:

.. code-block:: text

   eco: 5 violations left by the detailed route (iteration 30)
   eco: after repair, func     slow setup WNS    -0.9 ps TNS      -1.0 ps, hold WNS    24.7 ps TNS       0.0 ps,    35 slew and   0 capacitance misses
   eco: after repair, func     fast setup WNS    28.1 ps TNS       0.0 ps, hold WNS     4.6 ps TNS       0.0 ps,    13 slew and   0 capacitance misses

These are OpenSTA's figures in the ECO session on its own extraction, with
the aged late derate at both corners (so hold at FF reads about 12 ps
below sign-off's), not sign-off's.

=============================  =====================  =====================
Second round, after its route  ``flow-8`` (5 ps)      ``flow-10`` (25 ps)
=============================  =====================  =====================
Func setup at SS (ECO)         --                     -0.9 ps (TNS -1.0)
Func setup at SS (sign-off)    -10.9 ps (TNS -58.4)   not run
Slew misses at SS / FF (ECO)   52 / 8 (test pins      35 / 13
                               free)
Detailed-route violations      8                      5
=============================  =====================  =====================

``flow-8``'s ECO report read setup with the test pins free only, so its
func figure after the route is sign-off's. The 25 ps margin holds func
setup within 1 ps of zero through the route, against a loss of 16 ps from
5 ps on ``flow-8``. The 5 violations left are the same kind as
``flow-8``'s 8: M6 spacing between the memory grid's VSS stack landings
at x = 21.7 and 34.7 um, y 84.8 to 92.4 um, over ``u_table_way1``, and
nets of ``u_csr``, ``u_owner`` and ``u_passthrough`` (design review
finding 46). The route stayed at 5 from iteration 19 on, with one rise
to 8.

The stage's databases (``5_4_eco_2.odb``, ``5_route.odb``) are kept in
the run folder, and its ``eco.done`` stamp is written, so the next
``make signoff`` at cce6603's flow inputs resumes at the final stage.
