Twentieth pass: the committed flow from an empty folder
=======================================================

Run ``flow-20`` builds the repaired design from an empty folder with the
committed flow on twelve threads (``build/flow20``). Its stage inputs up
to the tree step are those of ``flow-15``, and the route stage ends its
detailed route at iteration 12 (commit 25f07dc), because the ECO stage
routes the block again and this route serves only its extraction. The
fix stage is no longer part of the build (commit 9277114), so the final
stage reads the swap stage's database.

What it showed
--------------

The tree step repeated ``flow-15``'s (6,638 hold buffers) and the global
route gave 955,569 um of wire without overflow, against 955,619 um. The
detailed route counted these violations after its iterations 0 to 12:

.. code-block:: text

   31439 5696 4715 234 96 66 64 64 18 18 18 11 11

It took 3 h 25 min (``detailed_route``, 12,283 s), against 1 h 22 min for
``flow-16``'s 12 iterations on another placement. Iteration 0 took about
30 minutes, because a CI run shared the cores for its first half hour,
and each iteration from the fourth on took 10 to 20 minutes. On the
route's extraction the ECO round read about what ``flow-15``'s route had
read, and its repairs reached +1.8 ps before its full route:

.. code-block:: text

   eco: before repair          slow setup WNS  -105.8 ps TNS   -3533.4 ps, hold WNS    16.8 ps TNS       0.0 ps,  1545 slew and   0 capacitance misses
   eco: before repair          fast setup WNS    28.7 ps TNS       0.0 ps, hold WNS    -8.2 ps TNS    -317.8 ps,   169 slew and   0 capacitance misses
   eco: after setup repair     slow setup WNS     1.8 ps TNS       0.0 ps, hold WNS    15.6 ps TNS       0.0 ps,    11 slew and   0 capacitance misses

``flow-15``'s route had read -104.8 ps and 1,599 slew misses at SS. The
round added 3,101 cells and resized 463, and its full route counted
27,660 violations after iteration 0, about 40 minutes after the round
started (27,612 on ``flow-15``). The round's route, the swap stage and
the sign-off could not end in the time that was left, so the run has
no ECO database and no sign-off.

Two ideas were judged on the way and not taken:

- A global placement with ``-timing_driven_net_weight_max 5`` (default
  1.9) and the same 10% of nets gave a database that is bit-identical to
  the default's (same md5 of ``3_3_place_gp.odb``), so the option has no
  effect on this design and was dropped.
- Swapping the drivers of clock nets over 45 ps at SS to SLVT, as a step
  of the swap stage, was probed on this run's tree-step database with the
  placement estimate in place of the SPEF. Of the 34 clock nets over the
  limit, 32 stayed over after all 34 drivers were swapped, so the slew of
  those nets is set by their wires. The timing after the swaps read setup
  as exactly 0.0 ps, which was not explained. The step was not added.

Where the run stands
--------------------

Run ``flow-17`` stays the latest finished layout. ``flow-20``'s stages up
to the detailed route serve a later run of the same commit, since their
stamps match the committed flow.
