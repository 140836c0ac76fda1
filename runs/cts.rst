First clock tree of norma_wcb
=============================

Run ``cts-1`` took the placed database of ``place-4`` through the stock clock
tree step with the project's ``flow/post_cts.tcl`` (the SDC is read again with
``clock_tree_built`` set, then timing repair). It was run to see how far the
stock tree is from the clock plan, before the tree scripts are written.

Setup closed after repair (the tree step's repair log ends at +0.2 ps), but
hold did not:

.. code-block:: text

   [INFO RSZ-0046] Found 4823 endpoints with hold violations.
       0 |       0 |       0 |            0 |    +0.0% | -421.077 | -193951.484 | u_owner/body_q[10]$_DFFE_PP_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The cause is the tree itself. With propagated clocks at SS, ``core_clk``
reaches its registers between 340 and 666 ps (327 ps of skew), while
``cfg_clk`` reaches them between 173 and 234 ps. The command registers of
``wcb_csr`` on ``cfg_clk`` feed the command registers of ``wcb_owner`` on
``core_clk``, which are clocked up to 430 ps later, so those paths miss hold by
up to 326 ps. The plan asks for the ``cfg_clk`` tree to be built to the
``core_clk`` insertion delay and for trunks on M6 and M7, and the stock tree
does neither. The 130 clock gates that synthesis adds are not balanced against
the free branches either.

=====================  ===============
Figure (SS, cts-1)     Value
=====================  ===============
core_clk latency       340 to 666 ps
cfg_clk latency        173 to 234 ps
Setup after repair     +0.2 ps (repair log)
Hold, worst            -326 ps
=====================  ===============

Next: the project's own clock tree script, with the clock wire RC of M5 and
larger buffers, the macros hung on the register tree, the gated branches
balanced and ``cfg_clk`` balanced to ``core_clk``. Routing was not started.
