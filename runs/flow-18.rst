Eighteenth pass: the fix stage after the swaps, with its full repairs
=====================================================================

Run ``flow-18`` took ``flow-17``'s stages through the ECO round, ran the
swap stage before the fix stage (commit ee7e6a5) and then the fix stage's
first pass with its full repairs (slew, setup and hold, with driver
buffers), on twelve threads in ``build/flow18``. The fix pass now gives the
trunk rule back only to the trunk nets that it routes again (see
``runs/flow-17.rst``).

The swap stage repeated ``flow-17``'s swaps exactly (396 cells, func setup
-45.1 ps at SS, 367 slew misses). The fix pass read:

.. code-block:: text

   fix: before repair          slow setup WNS   -45.1 ps TNS    -141.4 ps, hold WNS    22.7 ps TNS       0.0 ps,   367 slew and   0 capacitance misses
   fix: after repair_design    slow setup WNS   -56.6 ps TNS    -165.3 ps, hold WNS    22.7 ps TNS       0.0 ps,     2 slew and   0 capacitance misses
   fix: after setup repair     slow setup WNS     2.3 ps TNS       0.0 ps, hold WNS    22.7 ps TNS       0.0 ps,     2 slew and   0 capacitance misses
   fix: 1377 instances new, 81 resized, 0 moved; 5044 nets to route again, 0 of them with the trunk rule
   fix: 5044 nets to route: 5040 on the global router's guides, 37 guides drawn for the rest, 3 times widened to a memory; 101441 nets keep their wires

The setup repair itself resized 30 cells and added 6 buffers, so nearly
all of the new cells are slew buffers. The first attempt stopped in the
detailed route's second iteration with DRT-1231 at
``u_owner/log_q[3][15]/SI``. The second attempt, with that pin's net
routed again, counted:

=========  ==========
Iteration  Violations
=========  ==========
0          22,084
1          4,916
2          3,795
3          2,769
4          2,357
5          2,122
6          1,993
7          1,841
=========  ==========

The pass was stopped in iteration 8, since it could not end clean within
its 12 iterations. Without the trunk rule on the kept trunks, the route no
longer counts thousands of spacing violations on M6 and M7, but a pass
that routes 5,000 nets again in the rows of ``u_combine`` does not
converge either. Commit 0755e01 adds a setup-only pass (``FIX_REPAIRS=
setup``), which run ``flow-19`` uses. The run has no database after the
swap stage and no sign-off.
