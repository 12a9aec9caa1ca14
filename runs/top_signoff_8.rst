Top: eighth whole sign-off run, two delay buffers off the second through-bus gate
==================================================================================

The layout of 911c683 failed port skew alone: its ``recon_out`` port
registers, the second through-bus stage, were clocked 47.5 ps after the mean
arrival at SS against the limit of 35.45 ps (``top_signoff_7``). The ECO stage
took one of the three delay buffers off that stage's clock gate. At the ECO
stage of that layout the gate's enable kept 47.0 ps of setup, the paths from
the first stage 77.8 ps, and the second buffer read 21.3 ps at SS. The ECO
stage now takes two buffers off (adcca7d). Nothing before the ECO stage
changed, so the stage ran again on the routed design of 911c683.

ECO stage
---------

==========================  ===========  ===========
Flow timing (ps)            911c683      adcca7d
==========================  ===========  ===========
setup, SS                   +4.27        +4.27
hold, FF                    +5.02        +5.02
hold, SS                    +6.35        +6.35
``recon_middle`` setup      +47.0        +27.1
``recon_out`` setup         +43.0        +64.6
==========================  ===========  ===========

``recon_middle`` holds the paths into the second stage, the gate's enable
among them. The first stage's hold-buffer removal (1,129 buffers) and the
current-block hold pads (8 paths) came out as before.

.. image:: img/me_routed_s8.png
   :width: 600

Whole run
---------

``signoff run signoff/divot_me.toml -j 7``, started at 19:38 on adcca7d beside
the rev B run (``top_revb_3``), ended after 3 h 26 min with every check but
one passed::

    PASS  lock, rebuilt, size, structure, design, equiv, bench (16 of 16), coverage, gatesim (24 of 24), rtl
    PASS  crossings (9 of 9), grid, mutants, placement, lvs, power, electrical (13 of 13), parasitics
    PASS  slack        36 of 36 items passed, 4101 s
    PASS  corners, drc, constrained, exceptions, sdc, ir, macros, routing, levels, goals, record (19 of 19)
    FAIL  clocks       16 of 17 items passed, 11048 s
        fail pending/port_skew/func/SS/clk: nothing fails under the pending row divot_me:clocks:port_skew/func/SS/clk: remove the row
    SIGNOFF FAIL divot_me (not signed off): 30 passed; failed: clocks; not applicable: frozen, antenna, faults

Port skew now passes at every corner. The miss that ``signoff/pending``
listed is gone, and the command fails a pending row under which nothing
fails, so the run's verdict is FAIL on that row alone. The row came out at
15792dd. Rev A is not signed off until a whole run without it passes::

    pass port_skew/func/SS/clk: 0.028218 ns (at most 0.03545), u_through_east.out_data[126]$_DFF_P_/CLK at 0.4443, mean 0.416; 0 of 1731 port registers over
    pass port_skew/func/TT/clk: 0.015267 ns (at most 0.03545), u_through_east.out_data[126]$_DFF_P_/CLK at 0.335, mean 0.3197
    pass port_skew/func/FF/clk: 0.018659 ns (at most 0.03545), u_wincache.u_scoreboard.port_rows[7]$_DFF_P_/CLK at 0.2513, mean 0.27

=========  ======  ==========  ==========
Mode       Corner  Setup (ps)  Hold (ps)
=========  ======  ==========  ==========
func       SS      +20.9       +9.2
func       TT      +162.4      +9.8
func       FF      +202.7      +1.3
shift      SS      +314.9      +9.2
shift      TT      +454.0      +9.8
shift      FF      +527.1      +1.3
=========  ======  ==========  ==========

(the run's figures ``setup_slack_MODE_CORNER_ns`` and ``hold_slack_...``).
The static drop is 1.04% on VDD (7.29 mV) and 1.11% on VSS (7.75 mV) against
the top's 1.5%, the power 562.1 mW at TT on the workload, and the clock slew
51.8 ps at TT (limit 60). The record check read every figure of
``runs/signoff.csv`` within its tolerance (hold 1.3 ps against the recorded
2.0 ps), so the file keeps the figures of the run of 911c683.

This run's bench and mutation check ran on the bench of adcca7d. The
mutation check caught 28 of 30 in its main draw and 18 of 20 in control
logic, with the survivors of ``top_signoff_7``. The rev B run of 1250fe8,
whose bench holds ``m_axi_arready`` low through more grants than the address
queue holds, caught 29 of 30 (``top_revb_3``).

Own checks
----------

``make -k checks`` on this layout and the run's netlist and parasitics,
beside the rev B run and the landing checks (about 95 minutes)::

    PASS scan chains / scan shift (tile)  8 chains of 1,014 to 1,015 flops, 1,271 shift cycles, 2,059 bits, 0 failing
    PASS scan chains / scan shift (top)   17 chains, 97 to 4,660 flops, 4,916 cycles, 8,950 bits, 0 failing
    PASS reset divot_tile / divot_me      284 and 351 samples, 0 unknown
    PASS flat func SS / FF                setup +3.2 / +168.9 ps, hold +11.2 / +5.8 ps
    PASS flat shift SS / FF               setup +314.9 / +527.1 ps, hold +11.2 / +5.8 ps
    PASS clock                            clk skew 83.0 ps, insertion 511.5 ps (limits 120, 650)
    PASS slvt divot_tile / divot_me       18.13% / 11.25% (limit 32%)
    PASS utilization                      tile 60.45% (62% +-2), widest channel 10.37 um (limit 12)

The second stage's earlier clock cost the flat setup 0.4 ps (+3.6 ps on the
layout of 911c683).
