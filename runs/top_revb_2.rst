Top: rev B ECO on the layout of the port fault repairs
=======================================================

Rev B was made again by its ECO stage (``flow/me/8_revb.tcl``) on the new
routed rev A top of ``top_signoff_7`` (911c683), with ``res_ready`` at 38%
and only the ``res_`` outputs at 50% (Specification, Rev B ECO). The stage
no longer takes hold buffers out of ``res_ready``'s fan-out or moves its
loads.

Stage
-----

The stage took 6 minutes on 4 threads. Timing of the rev A layout with the
rev B budgets, then of the ECO's result (the stage's own timing, which
takes late data 5% slower than the sign-off timer):

=====================  ==================  ==============
Figure (ps)            Rev A, rev B limits  After the ECO
=====================  ==================  ==============
setup, SS              -44.5               +0.37
memory port inputs     -14.2               +12.6
hold, FF / SS          +4.23 / --          +5.71 / +18.44
=====================  ==================  ==============

The 316 memory port pins moved, 345 cells moved with them, 44 repeaters off
the new way were taken out, and the repairs added 620 hold buffers (63 at
placement, 557 on the routed rounds, most on the memory port's inputs,
whose short east-edge wires give less hold than rev A's north pins). The
router left 0 violations and 0 markers. A count of the start and final
DEFs gives 620 cells added, 44 removed, 1,018 moved and 285 resized, so 1,638
added or moved (2.3%) against the goal of 2,826; the sign-off run had not
reported its own figure when this record was written. The equivalence check
proved the stage's netlist equal to the RTL (``make me-revb-equiv``, 19 s, on
the layout before the hold pad of the rev A ECO).

.. image:: img/me_routed_revb_2.png
   :width: 600

Whole run
---------

``signoff run signoff/divot_me_revb.toml -j 7 --record``, started at 15:31
beside the rev A run, was paused five times, 20 minutes in all, while
free memory fell to 2 GB or less. By 18:10 it had passed::

    PASS  lock, rebuilt, size, structure, design, equiv, bench, antenna (n/a), crossings, coverage
    PASS  frozen       6 of 6 items passed, 516 s
            note: pins: frozen.except allows 316 changes
    PASS  placement, gatesim (24 of 24), rtl, mutants, grid, macros, power, parasitics, electrical
    PASS  slack        36 of 36 items passed, 2926 s
    PASS  corners, drc
    FAIL  clocks       15 of 16 items passed, 9997 s
        fail port_skew/func/SS/clk: 0.047501 ns (at most 0.03545), u_through_east.out_data[132]$_DFF_P_/CLK at 0.4646, mean 0.4171; 512 of 1731 port registers over
    PASS  constrained, exceptions, sdc
    PASS  ir           2 of 2 items passed, 10439 s
    PASS  lvs          7 of 7 items passed, 10691 s

=========  ======  ==========  ==========
Mode       Corner  Setup (ps)  Hold (ps)
=========  ======  ==========  ==========
func       SS      +21.0       +18.7
func       TT      +106.2      +11.4
func       FF      +151.2      +4.3
shift      SS      +314.9      +18.7
shift      FF      +527.1      +4.3
=========  ======  ==========  ==========

(worst slack of each report in the run's ``timing/`` folder). Port skew
fails as in rev A, whose clock tree rev B keeps frozen (``top_signoff_7``).
Its ``routing``, ``levels``, ``goals`` and ``record`` checks had not ended
at 18:38, when the run was stopped to land, so the sign-off's own count of
added and moved cells was not reported. The static drop is 1.28% on VDD and
1.13% on VSS (limit 1.5%). Rev
B is not signed off.

Own checks
----------

``make checks-revb`` from the run's netlist and parasitics::

    PASS scan chains / scan shift         17 chains, 0 failing
    FAIL flat func SS: setup slack -18.4 ps at u_wincache.u_ar_channel.fifo_count[1]$_DFF_P_/D
    PASS flat func FF                     setup +118.2 ps, hold +5.8 ps (SS hold +18.7 ps)
    PASS flat shift SS / FF               setup +314.9 / +527.1 ps, hold +18.7 / +5.8 ps
    PASS clock                            clk skew 83.0 ps, insertion 511.5 ps (limits 120, 650)
    PASS slvt divot_tile / divot_me       18.13% / 11.18% (limit 32%)

The flat timing reads the memory port's ready path at -18.4 ps, where the
sign-off run reads +21.0 ps over the whole design. Read flat, the mean clock
arrival counts the tiles' own registers and lies later than the sign-off
command's, and the port budget counts from it, so the registers at the east
edge have less room. The row ``check-flat-revb`` in ``signoff/pending``
carries the new figure.
