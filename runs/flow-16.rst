Sixteenth pass: repairs after the tree on a calibrated wire estimate
===================================================================

Run ``flow-16`` lays out the repaired RTL of run ``flow-15`` again from
that run's placement, with the tree step's repairs made on a scaled wire
estimate (commit b42bcd9). Synthesis, floorplan and placement have the
same stage inputs as ``flow-15`` and were taken from its folder; every
later stage ran again on twelve threads.

Cause and change
----------------

On ``flow-15`` the route stage's extraction read func setup at SS 104.8 ps
short, where the placement estimate of the same database read 45.4 ps
short. With the signal wire capacitance per micron scaled by 1.35 the
estimate read 99.0 ps short, so the tree step now repairs slew and setup
on that scale (``CTS_WIRE_CAP_SCALE``) with a 15 ps setup margin
(``CTS_SETUP_MARGIN``), hold on the platform's estimate, and repairs again
after legalization. The ECO stage estimates its new nets on the same
scale, runs one full round, and the route stage ends at iteration 12.

=============================================  ============  ============
Reading                                        ``flow-15``   ``flow-16``
=============================================  ============  ============
Tree step: design-repair buffers               5,461         11,984
Tree step: hold buffers                        6,638         6,480
Tree step: setup at SS, platform estimate      -45.4 ps      +1.9 ps
Tree step: setup at SS, estimate x 1.35        -99.0 ps      -39.0 ps
Global route: wire, overflow                   955,619 um, 0 998,969 um, 0
Route: violations at its end                   9 (iter. 30)  2 (iter. 12)
Route: time                                    2 h 19 min    1 h 22 min
Route: setup at SS on the extraction           -104.8 ps     -99.1 ps
Route: slew misses at SS on the extraction     1,599         1,317
Route: hold at FF on the extraction            -7.2 ps       -21.3 ps
=============================================  ============  ============

The tree step's figures on the scaled estimate are read by a probe with
the stage's written SDC and the platform's clock wire estimate. The tree
step's own report, on the tree's clock wire estimate, read +1.2 ps after
each of its three repair passes, with ``in_ready`` worst.

The scaled estimate moved the worst paths but not the routed slack. The
route stage's extraction is 6 ps better at SS than ``flow-15``'s for 7%
more cell area in repair buffers. Its worst endpoints are again in
``u_combine`` (``s1_hit_q[7]`` at -99.1 ps, then ``s1_hit_q``,
``u_dispatch/line_addr`` and the entry gate copies' enables at -30 to
-64 ps), while the ``cfg_clk`` group (``u_csr/axil_rdata``) meets by
5.5 ps. Both route ends are M6 spacing markers between ``VDD`` and signal
nets over ``u_combine/u_line_data2`` (x 76.6 um), as on ``flow-15``.

ECO round
---------

.. code-block:: text

   eco: before repair          slow setup WNS   -99.1 ps TNS   -2205.6 ps, hold WNS     3.0 ps TNS       0.0 ps,  1317 slew and   0 capacitance misses
   eco: before repair          fast setup WNS    29.0 ps TNS       0.0 ps, hold WNS   -21.3 ps TNS   -2311.5 ps,   159 slew and   0 capacitance misses
   eco: after hold repair      slow setup WNS     2.5 ps TNS       0.0 ps, hold WNS    27.7 ps TNS       0.0 ps,     4 slew and   0 capacitance misses
   eco: after hold repair      fast setup WNS    29.2 ps TNS       0.0 ps, hold WNS    10.0 ps TNS       0.0 ps,     1 slew and   0 capacitance misses
   eco: 3022 instances new (0 delay cells), 319 resized, 0 moved, 5956 nets to route again, 0 of them clock nets

The round's global route of the whole block stopped with GRT-0116 after
30 congestion iterations, with 96 overflowing edges (58 on M6) and
1,138,052 um of wire. Commit c35bb5d lets that route end with overflow,
and the stage ran again from its extraction with the same repairs. Its
global route ended with 68 overflowing edges (49 on M6) and 1,147,860 um
of wire, 15% more than the route stage's global route of the same
placement without the round's 3,022 cells. The detailed route counted:

.. code-block:: text

   34432 9423 8127 1694 1376 1301 1284 1242 1131 1063 1007

after its iterations 0 to 10, against 33,404 to 2 in the route stage
(``flow-15``'s round 1: 27,612 to 3). It was stopped in iteration 11, at
976 violations, because at that rate it could not end clean within its
12 iterations, and no database of the round was written.

Where the run stands
--------------------

Run ``flow-16`` has no ECO database and no sign-off. It decided three
things:

- A wire estimate that matches the extraction's worst slack on average
  does not close the routed timing when the tree step's repairs are made
  on it. The repairs doubled the slew buffers, yet the route came out at
  -99.1 ps, 5.7 ps better than ``flow-15``'s -104.8 ps. The failing paths are the same ``u_combine`` paths, whose
  routed wires sit in the busiest rows.
- The ECO round's full route cannot absorb 3,000 more cells on this
  placement: its global route overflows and its detailed route stalls
  near 1,000 violations.
- The route stage ends in 12 iterations with 2 violations in 1 h 22 min,
  against 9 after 30 iterations in 2 h 19 min.

The next layout needs room in the ``u_combine`` rows, not a finer
estimate.

The picture is the route stage's database, ``runs/flow-16.png``
(``scripts/layout_picture.py``), since the run wrote no final one.
