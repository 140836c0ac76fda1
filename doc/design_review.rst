Design review
=============

The plan was read against the specification by reviewers who had no part in
writing it. Each finding below was worked through as a concrete case, and the
plan was changed as the table says. The last column names the bench run
(``tb/norma_wcb_tb.sv``, run by ``signoff run signoff/norma_wcb.toml --only bench``),
the model or the implementation run that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Line L times out while a beat to L is still in flight. The line is read
       for dispatch before that beat writes it, and the beat's bytes never
       leave.
     - high
     - A release closes the line's CAM entry in the cycle it is decided, and
       dispatch waits while any beat in S1 to S3 still holds the line.
     - Run ``test=timeout`` (timeout expiry swept over every cycle of a
       same-line beat, every accepted byte at egress exactly once), pipeline
       model ``model/murphi/pipeline.m``.
   * - 2
     - A line rewritten at one beat a cycle always has a beat in flight, so a
       release guarded on in-flight beats never happens before a fence.
     - high
     - As for 1. Only beats that already hold the line delay its dispatch,
       and later beats open a new line.
     - Run ``test=timeout`` (one line rewritten for ten TIMEOUT periods).
       Beats already in S0 to S3 when the line closes still join it, so such
       a line leaves once per 4 to 8 beats, not once per 4 as first written,
       and every line leaves full.
   * - 3
     - The allocation bypass was one beat deep while the CAM result was two
       cycles old, so a third beat could open a second line for the same
       address.
     - high
     - Every allocation is compared with the beats in S0 and S1 and stored in
       their hit vectors, so a beat sees every allocation made after its CAM
       compare. An assertion holds the hit vector one-hot.
     - Run ``test=workload`` (interleaved full-line streams), run
       ``test=random``, pipeline model, assertions in ``wcb_combine``.
   * - 4
     - Full detection read the mask word at the edge that writes it, so a
       reused slot was flagged full after 16 bytes.
     - high
     - The mask word is read at S2, one edge before the beat's write, with the
       word that the beat ahead writes at that edge forwarded, and zero for an
       allocating beat.
     - Run ``test=workload`` with the line memory model returning X on a read
       of a word written at the same edge, pipeline model.
   * - 5
     - Full detection and dispatch both read the mask memory, 1.25 reads a
       cycle at full rate.
     - high
     - A line released full is dispatched with an all-ones mask. Only partial
       releases read the mask, and they stop ingress for one cycle.
     - ``FIGURE line_bytes_per_cycle`` of run ``test=workload``, assertion
       against two mask reads in one cycle.
   * - 6
     - Scan can shift out key-derived engine state when ``test_mode`` and
       ``scan_enable`` rise together.
     - high
     - Key-derived registers form their own scan segments, gated by a flag
       that is set only by a capture edge in test mode, which also clears
       them. The key register is not scanned.
     - Run ``test=testmode`` at RTL and at gate level, and ``make
       scan-shift`` on the final netlist, which also fails when the key
       changes the cycle in which a beat is taken. The eight bits that
       differed on run ``flow-2`` came from the testbench, which left the
       last beat of the first run on the ingress bus; with both runs started
       from idle inputs the shift passes on that netlist, and on the final
       netlist of run ``flow-3``.
   * - 7
     - A revocation did not wait for beats that had read the old entry, so a
       beat of the page could open a line after done.
     - high
     - Beats of the page in S1 and S2 when the entry is cleared are dropped as
       revoked. Done waits until the page's lines have been dispatched.
     - Runs ``test=revoke`` and ``test=flush`` (offsets -4 to +4 around a
       beat, TIMEOUT at its maximum), message model
       ``model/murphi/protocol.m``.
   * - 8
     - The reset sweep erased table writes accepted right after reset.
     - high
     - The sweep counts as core reset, and the AXI4-Lite ready outputs stay
       low until it ends.
     - Run ``test=resets`` (set 255 written in the first cfg cycle after
       reset, a beat to that page 300 cycles later reaches egress).
   * - 9
     - Two Ascon rounds a cycle may miss at aged SS.
     - high
     - The engine was synthesized and placed alone at aged SS before the
       outline was sized.
     - ``runs/engine_alone.rst``.
   * - 10
     - Five engine output buses cannot meet in a 15 um east strip.
     - high
     - One-hot AND-OR merge chain through the engine tiles, egress region
       widened.
     - Global route of the block (``runs/``).
   * - 11
     - The table column was taller than the core.
     - medium
     - Macros keep 4 um from the north and south edges.
     - ``scripts/check_floorplan.py`` in CI on the placed database.
   * - 12
     - The sizing rule may pick four engines, and placement growth was
       underestimated.
     - medium
     - Growth is listed, and the floorplan follows ENGINES.
     - Placed instance count in ``doc/plan.rst`` and ``runs/``.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 13
     - An idle engine's clock gate is closed at test-mode entry, so the
       capture edge does not clear its state and the key can be shifted out.
     - high
     - The engine clock gates are held open while ``test_mode`` is high and
       the flag has not yet been set.
     - Run ``test=testmode`` (engines idle at entry), at RTL and at gate
       level, and ``make scan-shift`` on the final netlist (finding 6).
   * - 14
     - A table write gives a page with an open partial line to another domain,
       and the new domain's beats join the old domain's line under one tag.
     - high
     - TABLE_WRITE flushes the old and the new page, as REVOKE does, before
       the new entry takes effect.
     - Runs ``test=revoke`` and ``test=flush``, message and pipeline models.
   * - 15
     - Matching younger beats against older in-flight beats by address steers
       them into a line that has already closed, and their bytes are lost.
     - high
     - There is no match against older beats. A beat that misses in the CAM
       after the close opens a new line.
     - Run ``test=timeout``, pipeline model.
   * - 16
     - A one-cycle stall lets the allocating beat leave S4 before a younger
       beat of the same address reaches S2, so a second line is opened.
     - high
     - Allocations are stored into the hit vectors of the beats in S0 and S1,
       which survive any stall.
     - Runs ``test=timeout`` and ``test=capacity`` (a partial release's mask
       read between the two beats), pipeline model.
   * - 17
     - After a reset of one domain alone, the completion of an old revocation
       can be taken for a new one, or never come.
     - high
     - Four-phase command handshake. After a cfg reset the AXI4-Lite ready
       outputs stay low until the core side is idle. After a core reset a
       pending command is executed again.
     - Run ``test=resets``, message model.

Findings of the models
----------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 18
     - A revocation that completes when its page's open lines are dispatched
       reports done while a line of the page, released earlier by timeout,
       still waits in an engine or the egress queue.
     - high
     - A command completes when every line released up to the end of its
       flush has left egress.
     - Run ``test=flush`` (``out_ready`` held low), message model, unit bench
       ``tests/unit/core_tb.sv``.
   * - 19
     - A table write that clears the old entry, drains and only then writes
       the new one lets a beat pass on the other way's entry of the same page
       and then share a line with the new owner's beats.
     - high
     - The new entry is written first, the beats that read the old one are
       marked revoked, and the pages' lines are closed while ingress is
       stopped.
     - Pipeline model, unit bench, run ``test=revoke``.
   * - 20
     - With a capacity threshold of 31 of 32 lines, the head of the release
       queue can be held by a beat in S1 while the S2 beat waits for a free
       line, and nothing frees one.
     - high
     - The threshold stays at 30, two lines below the buffer size. This was
       argued by counting and is not shown by the models.
     - Run ``test=capacity``.

Findings of the layout
----------------------

These findings come from the sign-off run and the layout of run ``flow-3``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 21
     - The detailed route fails in the combine region while the global
       route shows no overflow there. The line memories face west, so the
       320-bit read bus leaves on their west edge and turns back east
       through the gaps of the west column, and the CAM packs beside it at
       83 to 95% cell area.
     - high
     - The line memories face east (MY), rows are cut back 4 um in front
       of every memory pin edge, global placement pads each cell by one
       site, and the global route is judged with capacities calibrated on
       the failed route.
     - Run ``floorplan-5`` (calibration and trials at global route), the
       detailed route and sign-off's routing, drc and lvs checks of run
       ``flow-5``.
   * - 22
     - The clock tree balances gated against free branches by delay pads,
       which leaves half the period of insertion delay, 71.8 ps of
       port-register skew, 98 ps of clock-pin slew and 7 to 10% of the
       instances as hold buffers.
     - high
     - Every register hangs on one H-tree, and each clock gate is copied
       into the leaf clusters of its registers, so gated and free
       registers are reached through the same levels. The trunk is
       repeated every 60 um.
     - Run ``tree-5`` (tree step on the placement of ``flow-3``), sign-off's
       clocks check, ``make check-clock-slew`` and the review below, on
       run ``flow-5``; sign-off's clocks check of run ``flow-6`` (port skew
       43.6 ps at SS, clock-pin slew 44.7 ps at TT).
   * - 23
     - No repair runs on the routed wires, and the ECO stage's incremental
       global route stalls on the trunk rule (GRT-0273).
     - high
     - The ECO stage repairs slew, capacitance, setup and hold on the
       extracted parasitics at aged SS and fresh FF, keeps the trunk nets
       as routed, and routes only the changed nets again.
     - Run ``eco-5`` (on a copy of the route of ``flow-3``), sign-off's
       slack and electrical checks of runs ``flow-5`` and ``flow-6``. On
       ``flow-6`` the stage ran and routed clean (finding 41), and setup
       at SS went from -67.2 to -20.6 ps and slew misses from 1,268 to 468;
       the trunk nets are routed again with the rest in its full route.
   * - 24
     - The line memories drop 2.03% on VSS with five cuts a level, and ten
       cuts break M7.W.2.
     - medium
     - The memory stacks are built from the kit's fixed five-cut V5 vias,
       where the generate rule had placed a single cut.
     - Run ``grid-5`` (sign-off's ir and drc checks on the grid rebuilt
       under the layout of ``flow-3``), sign-off's ir check of run
       ``flow-5``.
   * - 25
     - The 16 ``scan_out`` ports are driven by their AND gates with no
       buffer, which sign-off's port-buffer item fails.
     - medium
     - A buffer follows each gate (``scan_out_buffer_N``).
     - Run ``grid-5`` (sign-off's electrical check on a copy of ``flow-3``
       with the buffers), sign-off's electrical check of run ``flow-5``.
   * - 26
     - A second ``make`` in the folder of a recorded run rebuilt its tree
       and global-route databases, and a routing limit set on the command
       line was in no stamp.
     - medium
     - A run that differs from the committed settings names a variant file
       (``flow/variants``), settings given on the command line enter every
       stage's stamp, and a folder marked as recorded refuses to rebuild.
     - ``tests/flow/recorded_guard.sh`` in ``make ci``.
   * - 27
     - The README shows only the placed database of ``flow-1``, and the
       final picture shows only filler cells.
     - low
     - ``scripts/layout_picture.py`` draws the final layout by unit, with
       the macros and the clock trunks by layer.
     - ``runs/final.png`` of run ``flow-5``.

On run ``flow-5`` the detailed route ends with no violation and sign-off's
routing, drc, lvs, ir (1.46%), clocks (port skew 36.9 ps) and port-buffer
item pass, which closes findings 21, 24 and 25 and the sign-off part of 22.
Finding 23 stayed open on ``flow-5``: the ECO stage's detailed route did
not converge (``runs/flow-5.rst``), so no repair ran on its routed wires.
On ``flow-6`` the stage repairs and routes clean, but its full route moves
the wires after the repairs (``runs/flow-6.rst``), so slack and electrical
stay open. The project's clock slew and clock wire checks still fail.

Review of the clock tree
------------------------

The Clocks section of ``doc/plan.rst`` was read against the specification
and the rest of the plan, from those two documents alone, before the first
full run of the new tree.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 28
     - A gate copy is about 10 ps slower than a cluster buffer on the same
       leaf-region net, and a CAM entry register sits behind two copies, so
       equal depth is not equal delay and short paths between free and
       gated registers need hold buffers.
     - medium
     - Not changed. The difference is left to hold repair and is judged at
       sign-off.
     - Sign-off's slack and clocks checks of run ``flow-5``. The skew
       between copies and cluster buffers in one region is not reported
       on its own.
   * - 29
     - The netlist after the tree has 1,306 gate copies where synthesis has
       132 gates, which an equivalence check that matches latches by name
       can report as different, and a gate's enable fans out to every copy.
     - medium
     - The copies keep the original's enable and test enable and are named
       after it. Sign-off's rtl check compares the RTL with the synthesized
       netlist, which has no copies.
     - Sign-off's rtl and electrical checks, ``make four-state`` and
       ``make scan-shift`` on the final netlist of run ``flow-5``. The rtl
       and equiv checks pass there, but electrical and slack fail on the
       copies' unbuffered enable and test-enable nets (7,424 slew misses,
       setup -130.1 ps at SS). The tree step of run ``flow-6`` buffers
       those nets (5,211 buffers); its sign-off still misses setup by
       20.6 ps on 15 copy enables.
   * - 30
     - The test enable of the gates that synthesis adds is not stated; if it
       stayed tied, their registers would shift only when enabled.
     - medium
     - Already in the flow: the scan stitch moves every synthesized gate's
       test enable from its tie to ``scan_enable`` (``flow/scan_stitch.tcl``).
     - ``make scan-shift`` on the final netlist of run ``flow-5``.
   * - 31
     - ``cfg_clk`` and ``core_clk`` enter on separate ports, so their offset
       at the top is in no constraint of the block.
     - high
     - The block is timed with both clocks from their ports and rising edges
       aligned. The offset that the top may leave between the two ports is
       an integration requirement and must be given in
       ``doc/integration.rst``.
     - Open in ``doc/integration.rst``, open items.
   * - 32
     - In shift, a free-running divider would clock ``cfg_clk`` at half the
       rate of ``core_clk``.
     - medium
     - Already in the constraints: the shift mode has both clocks at 100 MHz
       with rising edges aligned (``constraints/shift.sdc``).
     - Sign-off's slack check in mode shift.
   * - 33
     - Port budgets that ignore the insertion delay leave an egress register
       little of its budget.
     - high
     - Already in the constraints: port delays count from the mean register
       clock arrival of each clock (``constraints/func.sdc``).
     - Sign-off's slack check of run ``flow-5``.
   * - 34
     - A balance pad that drives a long branch wire can break the clock slew
       limit, and a pad matched at SS is off at FF.
     - high
     - Not changed. Every tree pin is held to the limit at each corner and
       mode by the project's own check.
     - ``make check-clock-slew`` and sign-off's clocks check at SS, TT and FF
       on runs ``flow-5`` and ``flow-6``. On ``flow-6`` the worst tree pin is
       the ``core_clk`` port net (finding 40), not a pad.
   * - 35
     - A memory's clock buffer on a leaf-region net changes the arrival of
       the registers beside it after the pads are planned.
     - medium
     - Not changed. The memory paths are judged at sign-off, on the
       typical-only memory views, so their figures are estimates.
     - Sign-off's slack check of run ``flow-5``.
   * - 36
     - The global router reserves no room for the trunk rule's double
       spacing, so the detailed router can move trunk wire off M6 and M7.
     - high
     - Under study in run ``clock-wire-5``.
     - ``make clock-wire-report`` on run ``flow-5``.
   * - 37
     - The figures are called estimates for the placement parasitics only,
       not for the typical-only memory views.
     - medium
     - The plan names both reasons.
     - ``doc/plan.rst``, Clocks.
   * - 38
     - The skew definition and the port registers of ``cfg_clk`` are not
       stated, and no check is named for slew at every tree pin.
     - medium
     - The plan names sign-off's definition and the project's slew check.
     - ``doc/plan.rst``, Clocks.
   * - 39
     - Six H-tree levels give 64 leaf nets, which does not match regions of
       18 x 11 um, and the cluster driver cells are not named.
     - low
     - The plan gives the region count and the cells.
     - ``doc/plan.rst``, Clocks.

Findings of run flow-6
----------------------

These findings come from the tree-step and routed databases of run
``flow-6``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 40
     - The tree step's slew repair splits a driver and places the clone at
       the centre of the loads that it takes, which lengthens the net above
       it. With the lower slew targets of long nets, the splits climbed the
       trunk until the ``core_clk`` port buffer had a clone 160 um east of
       the port, on the port's own net (228.1 ps at sign-off, SS), with 120
       clones of BUFx24_ASAP7_75t_L above the leaf drivers.
     - high
     - A trunk net's clone is placed beside its driver, and the port
       buffers and trunk repeaters are left to their own sizing
       (``flow/post_cts.tcl``, after release 1.0).
     - Trial ``tree-6b`` (tree step on the placement of ``flow-6``);
       ``make check-clock-slew`` and sign-off's electrical check on the
       next full run. ``flow-6`` itself carries the fault.
   * - 41
     - The ECO's detailed route does not converge when it routes between
       finished wires (flow-5) or on the guides of an incremental global
       route without a capacity limit (trial ``eco-6a``).
     - high
     - The ECO stage removes every wire and guide and routes the repaired
       block again, globally with the route stage's capacities and then
       in detail (``ECO_ROUTE=full``).
     - Trial ``eco-6b`` and the ECO stage of run ``flow-6``.

Findings of run flow-7
----------------------

These findings come from the stopped run ``flow-7a``, the ECO trials on
the repaired database of ``flow-6`` (``runs/flow-7.rst``) and run
``flow-7``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 42
     - The ECO's full route draws every net anew, so the repairs meet new
       wires: on ``flow-6`` setup at SS went from +1.3 ps after the repairs
       to -26.5 ps after the route, and slew misses from 23 to 468.
     - high
     - The ECO stage runs in rounds (``ECO_ROUNDS``, ``flow/flow.mk``): a
       full round, then a round that repairs on the full round's
       extraction and routes in detail from the kept guides
       (``ECO_ROUTE=guides``). Slew is repaired 15% below the limit, since
       a route from the same guides moved slews by up to 9.6% (99th
       percentile).
     - Trials ``eco-6d`` (incremental detailed route: stopped with
       DRT-1231 at 2,739 violations) and ``eco-6e`` (guides: 0
       violations, setup -3.4 ps and 173 slew misses at SS in OpenSTA on
       its extraction); the ECO stage of run ``flow-7``.
   * - 43
     - A second ECO round stopped in ``repair_design`` with EST-0104
       (inconsistent parasitics state): removing fillers that the first
       round had joined to the supply nets marked those nets' parasitics
       invalid after they were read.
     - medium
     - ``flow/eco.tcl`` removes the fillers before it reads the
       parasitics.
     - Trials ``eco-6d`` and ``eco-6e``, whose repairs ran on the first
       round's database; the second ECO round of run ``flow-7``.
   * - 44
     - With each trunk clone one row above its driver, two trunk-rule via
       stacks stood 0.27 to 0.54 um apart (all 95 clones had another tree
       buffer within 3 um), and the detailed route of ``flow-7a`` stalled
       at about 215 violations from iteration 7 on, three quarters of them
       M6 spacing and shorts (``flow-6``: 27). The route was stopped before
       it wrote its markers, so their places were not read; the clones are
       the only change from ``flow-6`` before the route.
     - high
     - A trunk clone stands at least 5 um from its driver towards its
       loads, and further while another trunk cell stands within 2 um
       (``flow/post_cts.tcl``). Upper-tree cell pairs within 1.5 um: 20 on
       ``flow-6``, 57 with the 5 um step alone, 42 with the further step.
     - The detailed route of run ``flow-7``, which fell more slowly than
       ``flow-6``'s and still had 25 violations, on M6, after 20
       iterations when it was stopped; trial ``drt-7d`` (the trunk rule
       off the clone nets) had 76 M6 violations after iteration 3 against
       164. Open: neither placement of the clones gives ``flow-6``'s route
       and a clean port net together.
   * - 45
     - The markers that the detailed route of ``flow-7`` wrote after
       iterations 5, 10 and 15 (162, 119 and 34 violations) lie in one
       place: 121, 105 and 33 of them in x 20 to 40 um, y 20 to 30 um, on
       M6 over ``u_owner/u_table_way0`` and its east halo, between signal,
       clock and supply nets. The clones there had been aimed 5 um west of
       the level buffers beside the memory, over the memory itself, where
       the test for a nearby trunk cell finds none; the legalizer then
       stacked them in the first site column east of the halo. That box
       held 15 clock buffers (7 clones) and 19 clock-gate copies on
       ``flow-7``, against 7 (1 clone) and 5 on ``flow-6``, whose route
       had 6 violations there after iteration 5.
     - high
     - A trunk clone's trial points over a macro or within 2.5 um of one
       are passed over, and a split whose point lies over a macro takes the
       place of its load nearest that point (``flow/post_cts.tcl``). On the
       tree step of run ``flow-8`` the box holds 6 clock buffers (1 clone)
       and 5 gate copies, and 19 upper-tree cell pairs stand within 1.5 um
       (``flow-6``: 20, ``flow-7``: 42).
     - The detailed route of run ``flow-8`` (``runs/flow-8.rst``): 75
       violations after iteration 3 (``flow-6``: 97, ``flow-7``: 287) and
       none after iteration 8.
   * - 46
     - The last violations of each route stand on M6 over the two table
       memories, between signal wires and the memories' supply shapes:
       ``flow-6``'s worst square after iteration 5, ``flow-7``'s tail over
       ``u_table_way0``, and the 8 M6 spacing violations, ``VSS`` against
       nets of ``u_csr`` over ``u_table_way1``, with which the second ECO
       round of ``flow-8`` ended at its 30 iteration limit.
     - high
     - Open. The 8 stand beside the 0.51 um M6 landings of the memory
       grid's VSS stacks. The second ECO round's incremental global route
       ran without a capacity limit, so its 2,007 changed nets took their
       shortest paths over the memory whatever the kept nets filled. With
       the limit (5a8cb50) the route ends clean, but the changed nets'
       wire grows 23% and setup falls by about 50 ps, so cce6603 takes the
       limit off again; ``flow-10`` then ends with 5 of them. Routing the
       7 named nets again within their own
       guides, every other wire kept, stalls at 7. The fix stage
       (``flow/eco_fix.tcl``, after the ECO) routes the named nets again
       with every other wire kept, within guides that it draws itself: the
       pins' span and 3 um, the memory under the marker taken in, and M6
       left out 0.6 um around each marker. Without the memory (trial
       ``cl-10``) the 5 nets of ``flow-10`` end at 4 M6 shorts with kept
       nets at the stack columns; with the 212 nets of the stage's
       repairs in its guides, run ``flow-11``'s route (memory taken in)
       and trial ``fix-b`` (no memory) both stalled on one worker in their
       third iteration and were stopped, at 47 and 50 violations.
       Closed on run ``flow-12``: the fix stage routes the changed nets on
       the incremental global router's guides and keeps the drawn guide
       over the memory for the named nets only (finding 49); its second
       pass ends clean and sign-off counts 0 routing violations, 0 drc
       markers, and lvs passes. The route stage of run ``flow-15`` ends
       its tail on the same kind of marker over a line memory
       (``u_combine/u_line_data2``, 9 at its limit of 30 iterations); the ECO
       rounds route every net again after it. Open again on run
       ``flow-15``'s sign-off: its first ECO round's route leaves 3 M6
       spacing violations between VDD and signal nets at x 82.850 um over
       ``u_line_data2``, and its route-only fix pass on those nets ran to
       3,077 violations and was stopped (``signoff/pending``, routing).
       The route stage of run ``flow-16`` ends at its 12 iterations with 2
       of them, ``VDD`` against nets of ``u_dispatch`` and ``u_combine``
       at x 76.6 um over ``u_line_data2``. The sign-off of run
       ``flow-17``, whose wires are ``flow-15``'s, counts the same 3. The
       3,077 violations of the route-only pass came from the trunk rule on
       the kept trunk wires; with it off the pass counted 61 after its
       first iteration, and it was not run to its end. Run ``flow-21``
       put an M6 blockage 0.08 um beyond each M6 pad of the memory grid
       before the global route. Its route stage, stopped at iteration 5
       with 2,366 violations, counted 205 that named a blockage and 160
       that named VDD or VSS, because the router kept the wide-metal
       spacing from the blockages too. The blockages are not part of the
       build; with the minimum width as their design-rule width they run
       at commit 3637bd1, and no route has run with that. The sign-off
       of run ``flow-23``, the latest layout, counts 3 such markers
       between VDD and signal nets at x 82.850 um over ``u_line_data2``.
     - Sign-off of run ``flow-8`` (routing fails on these 8); trial
       ``eco-9a`` and run ``flow-9`` (the limit: 0 violations, func setup
       at SS -56.2 and -49.7 ps after the route); trial ``cl-8`` (97 to 7
       violations in 8 iterations, stopped); all in ``runs/flow-9.rst``.
       Trial ``cl-10`` and run ``flow-11`` (``runs/flow-11.rst``).
       Trial ``fix-w`` (the 5 named nets alone, memory-wide guides: 160,
       13, 4, 0 violations) and run ``flow-12``'s recorded sign-off
       (``runs/flow-12.rst``). The route and sign-off of run ``flow-15``
       (``runs/flow-15.rst``), the route of run ``flow-16``
       (``runs/flow-16.rst``), the sign-off and route-only trial of
       run ``flow-17`` (``runs/flow-17.rst``), the route stage of run
       ``flow-21`` (``runs/flow-21.rst``), and the sign-offs of runs
       ``flow-22`` (``runs/flow-22.rst``) and ``flow-23``
       (``runs/flow-23.rst``).
   * - 47
     - The ECO's setup repair stops at the output ``in_ready`` (RSZ-0062,
       +0.7 ps on a path from the input ``core_rst_n`` that it does not
       improve), and each route after it moves slack: the first round's
       full route from +1.0 ps to -40.1 ps on ``flow-8`` (5 ps margin) and
       to -54.7 ps on ``flow-9`` (15 ps margin), the second round's route
       from its 5 ps repair to -10.9 ps at sign-off on ``flow-8``.
     - high
     - The stop holds back no register path: on trial ``eco-9r`` (the
       repair alone on ``flow-8``'s first-round database, 15 ps margin)
       every other endpoint reached the margin. A larger margin before a
       full route bought nothing on ``flow-9``, since every signal wire is
       new. A full round repairs to 15 ps and a guides round to 25 ps; on
       run ``flow-23`` the full round's repair still stops at +1.8 ps on
       this endpoint, and its route leaves -164.0 ps at SS on
       ``u_combine/s1_hit_q[26]``.
     - Trial ``eco-9r`` and run ``flow-9`` (``runs/flow-9.rst``). Run
       ``flow-10`` (``runs/flow-10.rst``): with the 25 ps margin the
       ECO's func reading after the second route is -0.9 ps at SS (TNS
       -1.0 ps), against -10.9 ps at sign-off on ``flow-8``, and its
       sign-off reads -0.9 ps on 2 endpoints.
   * - 48
     - ``repair_design`` leaves slew misses on routed nets whose wire is
       several times the span of their pins: on ``flow-10``'s
       second-round database it left 14 of 35 pins over at SS, on 4 nets
       (62 um of wire over a 16 um span from ``u_combine/_17469_``),
       since it sizes and buffers against its own estimate of a new wire.
     - high
     - The fix stage routes the nets still over the slew limit after its
       repairs again, within their pins' span and 3 um, with every other
       wire kept.
     - OpenSTA on ``flow-10``'s second-round database and extraction
       (``runs/flow-11.rst``). Open: run ``flow-11``'s fix stage repaired
       the 35 to 14 on those 4 nets, and its route of them did not end in
       four attempts, so no sign-off has read the result. Run
       ``flow-12`` (``runs/flow-12.rst``): sign-off reads 17 pins over at
       SS, none at TT or FF. Two nets of 16 and 17 um span, from the
       OA211x2 ``u_combine/_17469_`` (91.9 ps) and the XNOR2x2
       ``u_combine/_20672_`` (85.4 ps), stay over through both fix passes,
       since their estimate passes and the repair leaves them; the rest
       are nets that the second pass buffered 10% under the limit on its
       estimate and that read 70 to 73 ps once routed. Still open, in
       ``signoff/pending``. Commit 4f1440b adds two settings of the fix
       stage for these causes, off by default: ``FIX_SLEW_MARGIN`` (a
       slew target further under the limit, to cover the measured 10 to
       16% gap) and ``FIX_DRIVER_BUFFERS=1`` (a buffer beside the driver
       of each net that the repairs leave over the limit, put in by odb,
       since ``insert_buffer`` stopped with a segmentation fault on this
       database). The odb insertion was tried on ``flow-13``'s placed
       database only. On run ``flow-13`` (``runs/flow-13.rst``) the
       first fix pass with ``FIX_SLEW_MARGIN=20`` and
       ``FIX_DRIVER_BUFFERS=1`` put in 1,639 cells (one driver buffer)
       against 108 with the defaults, and after its route read 98 slew
       misses and -40.8 ps func setup at SS with 72 violations, against
       35, -4.0 ps and 4; it was stopped, and the wider target stays
       off. That run decided against the 20% target, not against the
       driver buffers, which put in one cell there, so commit 70181ae
       turns the buffers on by default at the 10% target; run ``flow-14``
       (``runs/flow-14.rst``) is the first with them: its first fix pass
       left 4 nets over the limit after its repairs and put in 4 driver
       buffers, which took the slew misses at SS from 10 to 3 on the
       estimate before the route. Still open until a sign-off reads the
       routed result.
   * - 49
     - The fix stage's detailed route on guides that it draws itself (one
       rectangle a layer over each changed net's pins' span) stalls in its
       first guides tiles iteration on one worker (run ``flow-11``, trials
       ``fix-b`` and ``fix-c``). On the global router's guides (trial
       ``fix-g``) the route runs through, but ends at 10 shorts, each
       between a changed net and a kept net whose wire passes over a pin
       of a new or resized cell, which the router does not move.
     - high
     - 482862c routes the changed nets on the incremental global router's
       guides and the named nets on the drawn guides over their memory;
       60c1011 routes again every kept signal net with an M1 or M2 wire or
       a V1 or V2 via within 0.05 um of a changed cell's pin, within its
       old guides, ends each pass's route by iteration 12, and leaves what
       remains to a second pass.
     - Trials ``fix-g`` (1,186 to 10 violations in 15 iterations) and
       ``fix-g2`` (a second pass on it, 569 to 1); run ``flow-12``
       (pass 1 2,248 to 2 in 12 iterations, pass 2 496 to 0 in 6), all in
       ``runs/flow-12.rst``.
   * - 50
     - A rebuild from the committed files does not repeat the layout of
       record: on run ``flow-13`` synthesis, placement, the tree step and
       the global route repeat ``flow-8`` in every figure compared (the tree
       step's lines, the global route's wire), but the detailed
       route, with the same database, settings and eight threads, counts
       28,275 violations in its first iteration against 27,512 and ends
       clean after seven iterations against nine, so every later stage
       differs from ``flow-12``'s.
     - medium
     - Open: the cause is not known. Until it is, each run of record is
       judged by its own sign-off, and a figure of ``flow-12`` stands for
       that run only.
     - Run ``flow-13`` (``runs/flow-13.rst``). The ECO stage's second
       round, started again after a stop, printed the same repair lines
       and counted the same violations in each of the 28 route iterations
       that both attempts reached, so within one machine and thread count
       the ECO route repeats. Run ``flow-14`` (``runs/flow-14.rst``), on
       the next machine of the same kind, repeats the tree step's lines
       but its global route has 924,393 um of wire against 924,428 um, and
       its detailed route counts 27,577 violations in the first iteration
       against 28,275. A second global route of ``flow-14``'s tree-step
       database on the same machine and eight threads (folder ``grtrep``)
       wrote a database with the same SHA-1 prefix
       (``b4960b25060fe62a3d8a``) and the same wire, so the global route
       repeats within a machine and differs between machines from the
       same inputs.
   * - 51
     - The fix stage's detailed route, in its incremental mode with every
       other wire kept, stops with DRT-1231 ("Pin ... does not have
       access point") when a kept net's wire ends on a pin's shape in a
       worker's box that holds none of the pin's access points: run
       ``flow-13``'s first pass stopped so, at 70% of its first
       iteration, at the SE pin of ``u_combine/flush_vec_q[12]``, where an
       M2 wire of the scan enable net ends on the pin's M2 strip, with the
       default settings and with ``FIX_SLEW_MARGIN=20`` alike.
     - high
     - Commit 4104108 runs the pass again with the named pin's net routed
       again on a drawn guide, up to ``FIX_ACCESS_RETRIES`` times. The
       access points held in odb do not predict the case (the wire ends
       of 97,269 nets lie off their pins' preferred access points on the
       ECO's second-round database), so the pin is learnt from the stop.
     - Run ``flow-13`` (``runs/flow-13.rst``); the list file's check fails
       on a pin that the database does not hold.
   * - 52
     - The fix stage's driver buffers (finding 48) go in after the pass's
       hold repair, and a buffer that takes a long wire off a weak gate can
       speed up a short path: on trial ``ecof`` (the fix stage straight
       after ``flow-14``'s first ECO round, seven threads) six buffers took
       hold at FF from +10.0 to -2.7 ps (one endpoint) before the pass's
       route, and the last pass has no later hold repair.
     - high
     - Commit f808a11 repairs hold again once the driver buffers are in,
       and reports slack after it.
     - Trial ``ecof`` and run ``flow-14`` (``runs/flow-14.rst``): the fix
       pass's line "after hold repair of the driver buffers" at FF.
