Nineteenth pass: a fix pass that repairs setup alone
====================================================

Run ``flow-19`` took ``flow-18``'s stages through the swap stage and ran
one fix pass that repairs setup alone (``FIX_REPAIRS=setup``, commits
0755e01 and 8e7825c), with no slew or hold repair and no driver buffer,
so that only the nets of the few setup repairs would be routed again. On
``flow-18`` the same setup repair had resized 30 cells and added 6
buffers.

The pass stopped in its first repair step, twice:

.. code-block:: text

   [INFO RSZ-0094] Found 20 endpoints with setup violations.
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_combine/gen_key_select\[3\].select_q$_DFF_P_/QN' and net 'u_combine/_02804_' at grid (35625, 51585): found route to 1 pins, expected 2

The pass starts the incremental global route before its repairs, and
without ``repair_design`` ahead of it the resizer took the wire of the
changed net from that route. The second attempt estimated the nets on
placement again and read the SPEF again before the repair, and stopped at
the same net. A probe on the same database with ``repair_design`` run first, on a slew
limit raised so that it changed nothing, stopped at the same net, so the
order of the repairs alone is not the cause; on ``flow-18`` the slew
repairs had changed the nets ahead of the setup repair. The cause was not
found, so the
setup-only option was taken out of ``flow/eco_fix.tcl`` again, the fix
stage runs no pass by default, and the flow's final database is
``flow-17``'s. The run has no database after the swap stage.
