Top: rev B ECO and its first whole sign-off run
================================================

Rev B moves the memory port to the middle of the east edge and raises the
``res_`` budgets to 50% and the ``m_axi_`` budgets to 52%. The ECO stage
``flow/me/8_revb.tcl`` (Specification, Rev B ECO) runs on the routed rev A
top (``7_eco`` of 9ec1a25, rebuilt unchanged since) and was signed off with
``signoff/divot_me_revb.toml`` at commit 0aab43e.

Rev A against the rev B budgets
-------------------------------

``signoff run signoff/divot_me_revb.toml --only slack,clocks,sdc`` on the
rev A layout (20 minutes for the timing sessions)::

    FAIL  slack        35 of 36 items passed, 1176 s
            fail setup/func/SS: -0.044394 ns (at least 0), res_ready to u_result_queue.out_data[72]$_DFFE_PP_/D; 66 of 23652 endpoints miss, by 1.072 ns in all

Only ``res_ready`` fails. The result queue's output registers are clocked
about 64 ps before the mean arrival that the budgets count from, and the
path carried four hold buffers (120 ps at SS) that rev A's hold repair put
on the shared part of the ready's fan-out against the 38% budget. The
memory port meets 52% at sign-off even on its north pins. The layout
stage's own timing, which takes late data 5% slower, read -67.2 ps on
``res_ready`` and -43.2 ps on the memory port's inputs.

Trials
------

Each trial ran the whole stage (6 minutes on 4 threads). Slack is the
stage's own at SS, and sign-off's where a run was made.

=====================================================  ==========  =========  ==========================
Change                                                 Setup       Hold (FF)  Outcome
=====================================================  ==========  =========  ==========================
hold buffers taken off failing paths after the move    -51.5       -24.0      the paths read stale wires
res_ready's hold buffers out, repair, route, rounds    -14.7       +5.2       sign-off +8.7 / +0.6 ps
the same, first repair after routing, top effort       -25.9       +5.2       dropped
every net estimated before the first repair            -0.6        +5.2       16,089 cells resized
hold margin 10 ps                                      -26.4       +10.0      925 hold buffers added
clock cells locked (two leaf buffers had moved)        -25.7       +5.2       frozen clock tree holds
loads of res_ready regrouped (this run)                -3.5        +5.2       sign-off +15.0 / +1.1 ps
ready buffer at its pin, memory inputs held at -5 ps   -31.0       +5.2       dropped
=====================================================  ==========  =========  ==========================

The first trial took hold buffers off every path that failed after the pin
move, but the moved nets still carried rev A's extracted wires to the north
edge (a 564 ps wire on ``m_axi_araddr[8]``), so nearly every memory-port
path looked failing and 156 buffers went. Only ``res_ready``'s fan-out is
cleared now, on the extracted rev A wires.

The frozen check of the second trial failed on the clock tree::

    fail clock_tree: 2 changes: clkbuf_leaf_26_clock_spine_clock (was BUFx6f_ASAP7_75t_SL on clkbuf_3_2__f_clock_spine_clock.Y at 701.73 193.32 R0, is BUFx6f_ASAP7_75t_SL on clkbuf_3_2__f_clock_spine_clock.Y at 700.38 193.59 MX), ...

Legalization had moved two leaf buffers beside the moved port cells. The
stage now locks every clock cell in place as well as keeping it from the
repairs. That changed the legalization around the result queue, and the
worst path went from -14.7 to -25.7 ps. It ran from the ready's inverter at
y = 150.9 um to an inverter at y = 196.0 um, a buffer beside it, and back
to two gates of the lower group at y = 150.1 um. The result queue's gates
stand in two groups 45 um apart. The stage now moves each late load of
``res_ready``'s tree that lies more than 20 um from its driver to the
nearest repeater of the same polarity (4 loads), and the worst path went to
-3.5 ps, with no hold buffer left on it::

    res_ready (in)                           23.4   ^
    input26390/Y (BUFx6f_ASAP7_75t_L)        31.0
    remap45501/Y (OAI21x1_ASAP7_75t_SL)      ...
    rebuffer15638/Y (BUFx12f_ASAP7_75t_L)    43.0   fanout 48
    _39828_/Y (OA332x2_ASAP7_75t_SL)         59.0
    u_result_queue.out_data[17]$_DFFE_PP_/D  -3.5 ps at the stage, +15.0 ps at sign-off

The stage's slack stays below zero, so the landing step ``me_revb_setup``
is listed in ``signoff/pending`` with the sign-off figure beside it.

Whole sign-off
--------------

``signoff run signoff/divot_me_revb.toml -j 8 --record --out
build/signoff/divot_me_revb`` on the layout of 0aab43e took 2 hours 12
minutes::

    PASS  frozen       6 of 6 items passed, 438 s
            note: pins: frozen.except allows 316 changes
    PASS  slack        36 of 36 items passed, 2251 s
    PASS  drc          3 of 3 items passed, 4121 s
    PASS  clocks       16 of 16 items passed, 7133 s
    PASS  ir           2 of 2 items passed, 7654 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    figures: ... setup_slack_ns=0.015044 hold_slack_ns=0.001113 ... eco_cells_added_or_moved=1071
    SIGNOFF PASS divot_me_revb: 31 passed; not applicable: antenna, faults, record

==================================  =====================  ======================
Figure                              Rev A (top_signoff_6)  Rev B (this run)
==================================  =====================  ======================
setup at SS (ps)                    +21.5                  +15.0
hold at FF / SS (ps)                +5.1 / +13.2           +1.1 / +18.4
port skew, SS (ps)                  29.0                   29.0
static drop VDD                     1.21%                  1.21% (8.46 mV)
power (mW)                          558.2                  558.3
cells added / moved / removed       --                     155 / 916 / 102
cells resized, nets rerouted        --                     206, 2,851
==================================  =====================  ======================

The cells added and moved, 1,071, are 1.6% of rev A's 68,968 instances
other than fill and taps, against the 4% limit. The tile is not changed (0
of its 2%). The worst hold is on the memory port's inputs
(``m_axi_rdata[141]`` to ``u_wincache.u_fill.port_beat[141]``), 1.1 ps at FF,
where the stage's own timing read 5.2 ps. The equivalence check proved the ECO's netlist
equal to the RTL in 14 s (``make me-revb-equiv``).

.. image:: img/me_routed_revb_1.png
   :width: 600

The north edge has no pins left; the memory port's pins fill the middle of
the east edge between the ``res_`` and ``recon_out_`` pins.

Own checks
----------

``make checks-revb`` on the same layout and run:

===============================  ========================  ======
Check                            Figure                    Result
===============================  ========================  ======
scan shift, 17 chains            4,914 cycles, 0 failing   PASS
flat timing, func SS             -10.6 ps setup            FAIL
flat timing, func FF             +115.7 / +5.1 ps          PASS
flat timing, shift SS / FF       +354.5 / +534.4 ps        PASS
skew across the hierarchy        69.4 ps (limit 120)       PASS
insertion across the hierarchy   506.9 ps (limit 650)      PASS
SLVT share of the top            11.06% (limit 32%)        PASS
===============================  ========================  ======

Flat timing fails on the same path as the stage's worst, ``res_ready`` to
``u_result_queue.out_data[17]``. Read flat, the mean clock arrival counts the
tiles' own registers and lies at 484.9 ps, 26 ps after the sign-off
command's 458.6 ps, which counts each tile at its clock pin. The capture
register is clocked at 394.4 ps, so the path has 90 ps less than a register
at the mean. The miss stands in ``signoff/pending`` as ``check-flat-revb``.
It needs another 11 ps on the ready's fan-out without moving the clock tree
(the ready's input buffer sits 25 um from its pin, and its OAI21 has no
stronger size). The one trial of moving that buffer within the stage lost
28 ps to the repair's other choices. Moved alone on the final layout, in a
session that was not saved, it was legalized 21 um from the pin and gained
1.0 ps at the stage's timing (-3.5 to -2.5 ps), so the rows at the pin are
not the lever.

A trial after this run, not committed and not signed off as a whole, swapped
the capture registers of ``res_ready``'s paths within 12 ps of a miss to
SLVT of the same footprint (84 registers, whose setup time falls from about
29 to 13 ps at SS) ahead of the routed rounds. The stage then read +0.9 ps,
``--only slack`` read +17.9 ps setup and +0.95 ps hold, and flat timing at
SS read -6.1 ps (TNS -14.2 ps), now from ``m_axi_arready`` to
``u_wincache.u_ar_channel.arvalid_q``. The repairs leave registers at their
threshold flavour, so the swap is a step of its own. Closing flat timing
needs that and about 6 ps more on the memory port's ready input.

Not run: the four-state reset simulation and the scan shift of the tile,
which read no part of the rev B layout, and the utilization check, whose
tile and channels the ECO does not change.

Landing
-------

The landing checks on a clean clone of 9a32f9a passed 22 of 23 steps and
failed ``me_revb_setup`` (-3.5 ps, the stage's own setup), which is now
listed. On a clean clone of 5939b5e they passed 22 steps with that one
listed, in 1,465 s of steps, and the clone's rev B netlist and timing report
equal the ones signed off here. At 18f5ed6 the stage calls its placement
step through a hook; rebuilt there, its DEF, netlist and timing report equal
those of the clone.
