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
