Top: rev B ECO on the layout with the second gate buffer off
=============================================================

Rev B was made again by its ECO stage (``flow/me/8_revb.tcl``) on the routed
rev A top of ``top_signoff_8`` (adcca7d). The rev B run of ``top_revb_2``
read the same port skew miss as rev A (47.5 ps), and the project's flat
timing missed setup by 18.4 ps at SS from ``m_axi_arready`` and by 10.1 ps
from ``res_ready``. The flat timing counts the port budgets from the mean
clock arrival over the tiles' registers as well, which lies later than the
mean over the spine's registers that the stage counts from. Probed on that
layout, the stage read 31 ps more setup than flat timing on the
``m_axi_arready`` path and 14 ps more on the ``res_ready`` path. The stage's
repairs now time every ``clk`` input 35 ps later than its budget and restore
the constraints before the reports (adcca7d).

Stage
-----

The stage took about 6 minutes on 4 threads. Timing of the rev A layout with
the rev B budgets, then of the ECO's result (the stage's own timing, which
takes late data 5% slower than the sign-off timer):

=====================  ==================  ==============  ==============
Figure (ps)            Rev A, rev B limits  After, 911c683  After, adcca7d
=====================  ==================  ==============  ==============
setup, SS              -36.65              +0.37           +3.53
memory port inputs     -13.0               +12.6           +36.5
``res_ready``          +19.0               +3.9            +35.1
hold, FF / SS          +5.45 / --          +5.71 / +18.44  +5.71 / +18.44
=====================  ==================  ==============  ==============

The 316 memory port pins moved, 345 cells moved with them, 44 repeaters off
the new way were taken out, and the repairs added 607 hold buffers (69 at
placement, 538 on the routed rounds). The router left 0 markers. A count of
the start and final DEFs gives 609 cells added, 44 removed, 1,020 moved and
290 resized, so 1,629 added or moved (2.31% of 70,657) against the goal of
2,826.

.. image:: img/me_routed_revb_3.png
   :width: 600

Whole run
---------

``signoff run signoff/divot_me_revb.toml -j 5``, restarted at 21:02 on
1250fe8, whose RTL and layout are those of adcca7d and whose bench holds
``m_axi_arready`` low at a picture start, ended after 3 h 42 min (paused 14
times, about 40 minutes in all, while free memory fell under 4 GB beside the
rev A run)::

    PASS  lock, rebuilt, size, design, structure, equiv, placement, bench (16 of 16), coverage, gatesim (24 of 24), rtl
    PASS  frozen       6 of 6 items passed, 559 s
            note: pins: frozen.except allows 316 changes
    PASS  crossings (9 of 9), mutants, lvs, power, grid, electrical, parasitics, corners, macros, ir, drc
    PASS  slack        36 of 36 items passed, 5077 s
    PASS  exceptions, constrained, sdc, routing, levels
    PASS  goals        3 of 3 items passed
    FAIL  clocks       16 of 17 items passed, 12563 s
        fail pending/port_skew/func/SS/clk: nothing fails under the pending row divot_me_revb:clocks:port_skew/func/SS/clk: remove the row
    FAIL  record       15 of 20 items passed
        fail eco_cells_added_or_moved: 1629, recorded as 1071 (within 21.4)
        fail excepted_endpoints: 355, recorded as 350 (within 0.02)
        fail exceptions: 17, recorded as 16 (within 0.02)
        fail max_delays_ns: 10.709, recorded as 0.709 (within 0.0142)
        fail synth_cells: 38588, recorded as 37682 (within 754)
    SIGNOFF FAIL divot_me_revb (not signed off): 30 passed; failed: clocks, record; not applicable: antenna, faults

Every design check passes. Port skew reads 28.2 ps at SS (limit 35.45 ps),
as in rev A, whose tree rev B keeps, and the ECO's own count is 1,629 cells
added or moved (goal 2,826). The run read ``signoff/pending`` at its start,
before the port skew row came out (15792dd), so ``clocks`` fails on that row
alone. ``record`` fails because ``runs/signoff.csv`` still holds the rev B
figures of an earlier layout: the last rev B run started with ``--record``
(``top_revb_2``) was stopped before it wrote them. Rev B is not signed off
until a whole run with ``--record``, on the present pending list, passes.

=========  ======  ==========  ==========
Mode       Corner  Setup (ps)  Hold (ps)
=========  ======  ==========  ==========
func       SS      +21.0       +18.7
func       TT      +120.7      +11.4
func       FF      +159.9      +1.4
shift      SS      +314.9      +18.7
shift      TT      +454.0      +11.4
shift      FF      +527.1      +1.4
=========  ======  ==========  ==========

(the run's figures ``setup_slack_MODE_CORNER_ns`` and ``hold_slack_...``).
The static drop is 1.27% on VDD (8.87 mV) and 1.13% on VSS (7.92 mV) against
1.5%, and the power 562.4 mW at TT on the workload. The mutation check
caught 29 of 30 in its main draw and 18 of 20 in control logic: the new
``backpressure`` step catches bit 0 of the read address channel's free-slot
count stuck at 1, and the three survivors are those of Divot-ME bench runs,
Not checked.

Own checks
----------

The rev B run's first start (at 19:38, beside the rev A run) was killed by
the kernel for memory at 20:43, after its ``power`` check, and its netlist
and parasitics, already written, were copied aside. The own checks read
that copy (``make -k check-scan-me check-flat check-clock check-slvt`` with
the rev B settings of ``make checks-revb`` and the copy's folder)::

    PASS scan chains / scan shift         17 chains, 97 to 4,660 flops, 4,916 cycles, 8,950 bits, 0 failing
    PASS flat func SS / FF                setup +3.7 / +126.2 ps, hold +18.7 / +5.8 ps
    PASS flat shift SS / FF               setup +314.9 / +527.1 ps, hold +18.7 / +5.8 ps
    PASS clock                            clk skew 83.0 ps, insertion 511.5 ps (limits 120, 650)
    PASS slvt divot_tile / divot_me       18.13% / 11.19% (limit 32%)

The flat setup from ``m_axi_arready`` and ``res_ready`` passes, and the row
``check-flat-revb`` left ``signoff/pending`` (15792dd).
