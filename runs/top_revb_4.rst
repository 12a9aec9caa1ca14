Top: rev B ECO on the rev A top of a1f90f2
==========================================

Rev B was made by its ECO stage (``flow/me/8_revb.tcl``) on the routed rev A
top of ``top_signoff_9`` (a1f90f2): the RTL with the AHB slave's request
loaded once (8972876), synthesized with the memory port's inputs mapped
against the rev B budget (5278312).

First layout of the RTL change
------------------------------

The first layout of 8972876, synthesized as before with rev A's budgets only
(38,057 cells), reached the rev B stage with the memory port's inputs at
-39.1 ps against the rev B budget, and the stage ended at -31.8 ps setup
(``memory_in``; -66.8 ps in its repairs, which time the ``clk`` inputs 35 ps
later), TNS -69.35 ps, after it resized 656 cells and added 375 hold
buffers. The path ran from ``m_axi_arready`` through six gates of the read
address channel's count update (AND2, OR3, OA21, AO221, INV, AO33, 183 ps)
to ``fifo_count[2]``; the layout of adcca7d had mapped it in five (153 ps).
The stage may only size and buffer. A rev A ECO stage that timed the memory
port's inputs 120 ps later in its repair, where remapping is allowed, moved
that path by 3 ps and resized 1,290 cells, so the trial was dropped. Timed
alone with 368 ps of input delay, the synthesized netlist's worst path from
``m_axi_arready`` took 230 ps; synthesized with the rev B input delay on the
memory port's inputs (5278312, 38,444 cells) it took 132 ps.

Stage
-----

Timing of the rev A layout with the rev B budgets, then of the ECO's result
(the stage's own timing, which takes late data 5% slower than the sign-off
timer):

=====================  ===================  ==============
Figure (ps)            Rev A, rev B limits  After
=====================  ===================  ==============
setup, SS              -58.71               +1.08
memory port inputs     -11.2                +56.1
``res_ready``          +28.1                +36.4
results outputs        +31.5                +14.4
hold, FF / SS          +5.52 / --           +5.41 / +19.80
=====================  ===================  ==============

The 316 memory port pins moved, 340 cells moved with them, 38 repeaters off
the new way were taken out, and the repairs added 348 hold buffers (47 at
placement, 301 on the routed rounds). The router left 0 markers. A count of
the rev A and rev B DEFs, fill and tap cells apart, gives 348 cells added, 38
removed, 869 moved and 482 resized, so 1,217 added or moved (1.74% of 69,925)
against the goal of 2,797.

.. image:: img/me_routed_revb_4.png
   :width: 600

Whole run
---------

``signoff run signoff/divot_me_revb.toml -j 5 --record``, started at 03:11 on
a1f90f2 beside the rev A run (``top_signoff_9``), was killed by the machine's
out-of-memory handler about 25 minutes in, with its main process at 20 GB,
although a watch paused it while free memory was under 4 GB. It had passed::

    PASS  lock, rebuilt, size (2 of 2), structure (7 of 7), design (14 of 14), equiv (6 of 6)
    PASS  bench        16 of 16 items passed, 606 s
    PASS  frozen       6 of 6 items passed, 733 s
            note: pins: frozen.except allows 316 changes
    PASS  coverage     3 of 3 items passed, 822 s

The other checks did not run, so rev B has no verdict on this layout. The
rev B layout of the next commit differs from this one (``top_signoff_9``,
Flat timing), so the whole run is to be made on that one, alone on the
machine.

Own checks
----------

On this layout and the netlist and parasitics of the killed run, with the
rev B constraints (``check-scan-me``, ``check-flat``, ``check-clock`` and
``check-slvt``), beside the rev A run::

    PASS scan chains / scan shift (top)   17 chains, 0 failing
    PASS flat func SS / FF                setup +5.8 / +144.4 ps, hold +19.4 / +5.7 ps
    PASS flat shift SS / FF               setup +338.8 / +540.3 ps, hold +19.4 / +5.7 ps
    PASS clock                            clk skew 83.3 ps, insertion 513.4 ps (limits 120, 650)
    PASS slvt divot_tile / divot_me       18.13% / 11.36% (limit 32%)
