Release 1.0
===========

Release 1.0 of ``norma_wcb`` is the final database of run ``flow-6``
(``runs/flow-6.rst``) and the views that ``make views`` wrote from it. It
is **not signed off**.

The run
-------

- One ``make signoff RECORD=1`` on a clean checkout in ``build/norma_wcb``,
  on eight threads, started at commit 2c5bfb8. Its ECO stage read
  ``flow/eco.tcl`` of commit 58c585a, committed while the run was in
  detailed routing; no earlier stage reads that file, so every stage's
  stamp matches commit 58c585a, which is the commit that the release's
  figures were built from.
- ``make signoff`` ran ``signoff run signoff/norma_wcb.toml -D
  flow=norma_wcb -j 8 --record``, which wrote ``runs/signoff.csv``, and
  beside it the project's own checks and ``make views``.
- Verdict of the sign-off run: **SIGNOFF OPEN**, 26 checks passed, slack
  and electrical open (``signoff/pending``); frozen, antenna, rebuilt,
  levels, faults and record not applicable.
- Verdict of ``signoff run signoff/norma_wcb.toml -D flow=norma_wcb
  --release --out build/signoff/release_flow6 -j 8`` on the same database:
  **SIGNOFF FAIL**, 27 checks passed (the record among them, which
  compares the database with ``runs/signoff.csv``), slack and electrical
  failed, since the release bars allow nothing open; frozen, antenna,
  rebuilt, levels and faults not applicable.

Timing of each mode at each corner
----------------------------------

From the sign-off run; every slack through a memory rests on the
typical-only memory views and is an estimate.

======  ======  ==============================  ==============================
Mode    Corner  Setup WNS                       Hold WNS
======  ======  ==============================  ==============================
func    SS      -20.6 ps (15 endpoints, TNS     +13.3 ps
                -200.2 ps)
func    TT      +20.8 ps (output ``in_ready``)  +13.2 ps
func    FF      +29.8 ps (output ``in_ready``)  -0.6 ps (1 endpoint)
shift   SS      +4,742.3 ps                     +13.3 ps
shift   TT      +4,819.8 ps                     +13.2 ps
shift   FF      +4,851.4 ps                     -0.6 ps (1 endpoint)
======  ======  ==============================  ==============================

What stays open
---------------

===================  ==========================================================
Item                 Figure on ``flow-6``
===================  ==========================================================
Setup (sign-off)     -20.6 ps at SS, 15 endpoints, clock-gate copy enables
Hold (sign-off)      -0.6 ps at FF, one memory address pin
Slew (sign-off)      468 pins over 70 ps at SS, 76 at TT, 62 at FF; worst
                     228.1 ps on the ``core_clk`` port net
Clock slew (own)     228.1 ps at SS, 20 of 18,087 tree pins over 45 ps
Clock wire (own)     1,025.1 um of trunk wire off M6 and M7 on 404 of 1,125
                     trunk nets
===================  ==========================================================

Passing: routing (0 violations), drc, lvs, ir (1.46% on VSS), clocks (port
skew 43.6 ps at SS, clock-pin slew 44.7 ps at TT), equiv, rtl, gatesim,
bench, coverage, mutants, and the project's Vt mix (16.75% SLVT), outline,
aging derate, four-state and scan-shift checks.

Views
-----

Written and read back by ``make views`` in ``build/norma_wcb/views``:

=====================================  ==========  ==========================
View                                   Size        Corners
=====================================  ==========  ==========================
GDS                                    150.4 MB    --
LEF abstract                           325 kB      --
Liberty, SS aged with derates          1.64 MB     SS
Liberty, TT                            1.64 MB     TT
Liberty, FF                            1.64 MB     FF
Netlist, and with physical cells       18.3 MB,    --
                                       22.0 MB
SPEF                                   174 MB      each of SS, TT, FF
SDC of func and shift                  5 kB        --
Clock wire report                      322 kB      --
=====================================  ==========  ==========================

The Liberty models agree with flat timing of the block over 2,904 arcs a
corner within +2.2 ps at SS (``in_ready``), -2.1 ps at TT and -2.6 ps at
FF (``out_data[15]``). ``doc/integration.rst`` gives how to use them.
