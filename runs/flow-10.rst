Tenth pass: the second ECO round without the limit, repaired to 25 ps
=====================================================================

Run ``flow-10`` resumed ``flow-8``'s folder (``build/norma_wcb``, route
stage and earlier as built for ``flow-8``) at the ECO stage, by ``make
signoff RECORD=1`` on eight threads at commit cce6603. It was stopped in
its second round's detailed route, before the final stage, to leave the
work in a committed state, and it is not recorded. Against ``flow-8`` it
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

   30010 5360 4313 210 63 47 47 15 15 12 12 10 10 7 7 7

``flow-8``'s second round ran 29,503, 5,029, 4,241, 213, 72, 63, 63, 17,
17, 12, 12, 11, 11, 9 and ended at 8 after iteration 30. The iterations
after the third took 3.5 to 5.5 minutes each here, so the route would have
needed about another hour to reach its limit of 30, and it was stopped. So no figure after this round's route was read: whether
the 25 ps margin holds setup through the route, and how many violations
are left over the table memory, are open.
