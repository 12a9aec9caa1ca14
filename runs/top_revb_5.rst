Top: rev B ECO on the rev A top of 1fcb989
==========================================

Rev B was made by its ECO stage (``flow/me/8_revb.tcl``) on the routed rev A
top of ``top_signoff_10`` (1fcb989), whose ECO stage takes 2,142 spare hold
buffers off the current-block and through-bus input paths. The rev B goal
was set to 4% of that top's 69,540 instances other than fill and tap cells,
2,781 (the top of a1f90f2 had 69,925).

Stage
-----

Timing of the rev A layout with the rev B budgets, then of the ECO's result
(the stage's own timing):

=====================  ===================  ==============
Figure (ps)            Rev A, rev B limits  After
=====================  ===================  ==============
setup, SS              -58.71               +0.97
memory port inputs     -11.2                +55.8
memory port outputs    +40.8                +87.8
``res_ready``          +28.1                +38.1
results outputs        +31.5                +10.2
hold, FF / SS          +5.52 / --           +5.60 / +19.80
=====================  ===================  ==============

The 316 memory port pins moved, 340 cells moved with them, 38 repeaters off
the new way were taken out, and the repairs added 344 hold buffers (47 at
placement, 297 on the routed rounds). The router left 0 markers. A count of
the rev A and rev B DEFs, fill and tap cells apart, gives 344 cells added, 38
removed, 872 moved and 114 resized, so 1,216 added or moved (1.75% of
69,540) against the goal of 2,781.

.. image:: img/me_routed_revb_5.png
   :width: 600

Whole runs killed for memory
----------------------------

Three whole runs of rev B (``signoff run signoff/divot_me_revb.toml -j 6
--record``) were started beside the rev A run of ``top_signoff_10``, with the
out-of-memory handler told to take rev B first (a first start was stopped
a few minutes in, to set the goal above). Each was killed by
the handler: at about 09:46, with its main process at 14.8 GB and the
project's scan simulation of rev A running too; at about 10:08, at 14.1 GB;
and at about 10:49, at 28.0 GB, while the rev A run's main process held 14
GB. The last had passed lock, rebuilt, size, design, structure, bench,
equiv, coverage, frozen, gatesim, grid, crossings, placement, rtl and
macros. The rev A run went on each time. It took 4 h 28 min, most of it in
DRC and in two timing audits of about 80 minutes each; a whole run of rev B
after it would have needed about as long, more than the time left, so rev B
has no verdict on this layout.

Partial runs
------------

After the rev A run ended, with the machine to itself:

``signoff run signoff/divot_me_revb.toml --only parasitics`` (beside the end
of the rev A run) wrote the netlist and parasitics that the project's own
checks read, and passed parasitics (3 of 3).

``signoff run signoff/divot_me_revb.toml -j 8 --only frozen,goals,slack,ir,placement,size``::

    PASS  size         2 of 2 items passed, 90 s
    PASS  placement    4 of 4 items passed, 262 s
    PASS  frozen       6 of 6 items passed, 450 s
            note: pins: frozen.except allows 316 changes
    PASS  slack        36 of 36 items passed, 2428 s

=========  ======  ==========  ==========
Mode       Corner  Setup (ps)  Hold (ps)
=========  ======  ==========  ==========
func       SS      +18.8       +19.4
func       TT      +126.5      +10.3
func       FF      +168.9      +4.5
shift      SS      +338.8      +19.4
shift      TT      +469.2      +10.3
shift      FF      +540.3      +4.5
=========  ======  ==========  ==========

(the least slack in each of the run's ``timing/MODE/CORNER`` setup and hold
reports)::

    PASS  ir           2 of 2 items passed, 3749 s
            pass drop/VDD: 1.3287 % (at most 1.5), 9.3 mV at _40975_ (688.689, 193.59)
            pass drop/VSS: 1.1454 % (at most 1.5), 8.02 mV at rebuffer17771 (688.419, 193.32)
    SIGNOFF FAIL divot_me_revb (not signed off): 5 passed; failed: goals; not run: lock, design, ...

The goals check passed its ECO goal (``eco_cells_added_or_moved``: 1216, at
most 2781; 344 added, 872 moved, 38 removed, 114 resized) and failed its two
bench goals, since the bench was not in this run and measured no figure.
Clocks (port skew), DRC, LVS, the bench, mutants and the rest of the whole
run were not run on this layout.

Own checks
----------

On this layout and the netlist and parasitics of the partial run, with the
rev B constraints (``check-scan-me``, ``check-flat``, ``check-clock`` and
``check-slvt`` with ``CHECK_REVISION=B``)::

    PASS scan chains / scan shift (top)   17 chains, 74,639 flops, 0 failing
    PASS flat func SS / FF                setup +11.1 / +143.4 ps, hold +19.4 / +5.7 ps
    PASS flat shift SS / FF               setup +338.8 / +540.3 ps, hold +19.4 / +5.7 ps
    PASS clock                            clk skew 83.3 ps, insertion 513.4 ps (limits 120, 650)
    PASS slvt divot_tile / divot_me       18.13% / 11.42% (limit 32%)

Flat setup at SS read +11.1 ps (+5.8 ps on the rev B layout of a1f90f2,
``top_revb_4``).
