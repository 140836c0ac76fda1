Trials tree-13 and tree-13b: tree slew targets from the routed-to-estimate ratios
==================================================================================

The project's clock slew check (``make check-clock-slew``) reads 49.9 ps at
SS on runs ``flow-10`` and ``flow-12``, 9 tree pins over the 45 ps limit,
most of them at the inputs of trunk clones on two M6/M7 trunk nets of 78
and 79 um. The tree step (``flow/post_cts.tcl``, proc ``slew_target``)
sizes each tree cell against a target by the span of its net's pins: 37 ps
under 25 um, 33 ps under 75 um and 26 ps beyond. The ratios of routed to
estimated slew that the step's comment gives from run ``flow-5`` (1.19 under
25 um of wire, 1.44 from 25 to 50 um, 1.77 from 50 to 75 um, 2.37 at
175 um) put 45 ps at 37.8, 31.2, 25.4 and 19.0 ps of estimate, so a net of
50 to 75 um sized to 33 ps is expected to read up to about 58 ps once
routed.

Trial ``tree-13`` ran the tree step (``do-cts``) on the placed database of
run ``flow-13`` with a copy of ``flow/post_cts.tcl`` whose targets are
37 ps under 25 um, 31 ps under 50 um, 25 ps under 75 um and 19 ps beyond,
on four threads, and then the global route (``do-5_1_grt``). A probe read
the slew at every input pin of a clock net at SS on the global router's
estimate (``estimate_parasitics -global_routing`` on ``5_1_grt.odb`` with
``4_cts.sdc``), on this database and on ``flow-13``'s own global route.
The trial's folder took the chain order (``scan_chains.json``) as
``flow-13``'s tree step had rewritten it, so its shift paths, and with them
some hold buffers, may differ from a tree step on the stitched order. The
copy and the probe ran from the uncommitted ``build/`` folder; they
are not part of the flow.

====================================  ===================  ===================
Figure                                ``flow-13``          ``tree-13``
====================================  ===================  ===================
Slew rounds, tree cells changed       282 81 10 5 9 13     292 93 19 16 25 6
                                      2 15                 5 6
``core_clk`` sinks behind a buffer    259.1 to 297.3 ps    265.9 to 293.9 ps
``core_clk`` sinks behind a gate      266.2 to 308.3 ps    266.6 to 310.5 ps
Design-repair buffers                 5,238                5,425
Hold buffers                          6,563                6,580
Global-route wire                     924,428 um           929,878 um
Clock pins over 45 ps at SS (GRT)     14                   7
Worst clock-pin slew at SS (GRT)      50.9 ps              45.8 ps
====================================  ===================  ===================

The worst pin is ``clkbuf_clone_97/A`` on ``flow-13`` and
``u_owner/_7771__copy_17/CLK`` on ``tree-13``. The global-route estimate reads close to the routed check on ``flow-10``, whose tree is the same:
50.9 ps at ``clkbuf_clone_97/A`` against 49.1 ps routed, and 47.1 ps at
``u_combine/gen_group[1].gen_entry[7].open_bit_q/CLK`` against 49.9 ps. With
the lower targets the trunk-clone inputs leave the list; what stays over
45 ps lies at leaf pins (a clock-gate copy of ``u_owner``, a leaf buffer,
two ``u_combine`` registers, two engine gate copies) between 45.0 and
45.8 ps. The slew rounds still changed 6 cells in their last round (8
rounds), and the trunk repeater ``clkbuf_trunk_core_clk_1`` stays over its
new 19 ps target at 37.6 ps (the step leaves trunk repeaters as sized).

Trial ``tree-13b`` repeated ``tree-13`` with the leaf target at 36 ps
(45.8 over 37 ps is a ratio of 1.24, which puts 45 ps at 36.3 ps of
estimate), the other targets as in ``tree-13``. Its slew rounds changed
326, 97, 23, 25, 18, 5, 4 and 3 cells; the design repair added 5,190
buffers and hold repair 6,580; the global route had 929,862 um of wire.
The probe read 18 clock pins over 45 ps at SS, worst 53.1 ps at
``u_combine/gen_group[1].gen_entry[7].open_bit_q/CLK``, then 48.5 ps at
the engine gate copy ``gen_engine[2].u_engine/u_clock_gate/u_icg_copy_12``
and at ``clkbuf_clone_73/A``: worse than both ``tree-13`` and ``flow-13``.

So a 1 ps change of one target moves the worst estimated pin by 7 ps and
the count over the limit from 7 to 18: the tree step's slew rounds, its
balance pads and the global route that follows change together, and
neither trial is a fix. These targets are not taken into the flow. The
figures rest on the global router's estimate, which on ``flow-13``'s
tree reads within about 3 ps of the routed check at the pins compared
above. Not run: a detailed route, the ECO and fix stages, and sign-off on
either tree, so their routed figures are not known.
