Top: seventh whole sign-off run, on the layout of the port fault repairs
=========================================================================

The RTL changes of ``interface_faults`` (465b65f to 57c72f7, dd4c4b0) and
the read address channel's reshaped count (c5a1614) changed the top's
netlist, so the top was laid out again from synthesis. The tile's RTL and
flow did not change.

Rebuild
-------

Every result was rebuilt from an empty ``build/``, all flow runs on 4
threads. The tile came out as before (+8.55 ps setup and +6.83 ps hold in
the flow), and its whole sign-off run gave SIGNOFF PASS in 15 minutes with
the figures of ``top_signoff_5`` (setup +57.3 ps, hold +11.5 ps); only its
power moved, from 62.28 to 62.37 mW.

The top took about 15 minutes from synthesis through the ECO stage.

==========================  ===========  ===========  ===========
Stage (flow timing, ps)     Setup, SS    Hold, FF     Hold, SS
==========================  ===========  ===========  ===========
placed, rev A budgets       0.00         +22.1        --
placed, rev B budgets       -83.05       +22.1        --
global route, repaired      -65.1        +5.7         +15.4
detailed route              +4.27        +5.02        +6.35
ECO stage                   +4.27        +5.02        +6.35
==========================  ===========  ===========  ===========

The routed design has 0 router violations and 27 spots of global-route
overflow, all cleared by the detailed router; its area after the ECO stage
is 180,321 um2 (72% of the core).

.. image:: img/me_routed_s7.png
   :width: 600

Hold at sign-off
----------------

The first whole run of this layout (on 911c683's parent, 14:16 to 15:20,
stopped after its ``slack`` check) failed hold at FF by 0.03 ps::

    FAIL  slack        34 of 36 items passed, 3259 s
        fail hold/func/FF: -3.3e-05 ns (at least 0), cb_data[16] to u_input.in_data[16]$_DFFE_PP_/D; 1 of 23716 endpoints miss
        fail hold/shift/FF: -3.3e-05 ns (at least 0), cb_data[16] to u_input.in_data[16]$_DFFE_PP_/D; 1 of 23704 endpoints miss

The next current-block inputs read +0.7 to +1.9 ps (``cb_data[19]``,
``[127]``, ``[29]``, ``[72]``), where the ECO stage read about 5 ps more.
Their input delay counts from the mean clock arrival, and the sign-off
run's reference register (``u_wincache.u_pass_track.next_expect[44]``) is
clocked about 5 ps later than the flow's reading; the stage's hold margin
is 5 ps. The ECO stage now adds one BUFx2 in front of each register whose
hold from a ``cb_`` input is under 10 ps at FF in its own timing (911c683):
8 paths on this layout. The flow's setup and hold figures did not change.
Everything else that the stopped run had judged passed (lock to
``power``, among them gatesim 24 of 24, mutants, lvs and crossings).

Whole run
---------

``signoff run signoff/divot_me.toml -j 7 --record``, started at 15:24 on
911c683 beside the rev B run (``top_revb_2``), failed one item::

    PASS  lock, frozen (n/a), rebuilt, size, structure, design, equiv, bench (16 of 16), coverage, placement
    PASS  gatesim (24 of 24), rtl, crossings (9 of 9), mutants, lvs, power, parasitics, electrical (13 of 13)
    PASS  slack        36 of 36 items passed, 3166 s
    PASS  corners, drc, grid, exceptions, constrained, sdc, macros
    FAIL  clocks       15 of 16 items passed, 9487 s
        fail port_skew/func/SS/clk: 0.047528 ns (at most 0.03545), u_through_east.out_data[126]$_DFF_P_/CLK at 0.4646, mean 0.4171; 512 of 1731 port registers over
    PASS  ir           2 of 2 items passed, 10290 s
    PASS  routing, levels, goals
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=562.09 setup_slack_ns=0.020935 hold_slack_ns=0.001952 synth_cells=38588
    SIGNOFF FAIL divot_me (not signed off): 29 passed; failed: clocks; not applicable: frozen, antenna, faults, record

=========  ======  ==========  ==========
Mode       Corner  Setup (ps)  Hold (ps)
=========  ======  ==========  ==========
func       SS      +20.9       +10.4
func       TT      +161.0      +10.1
func       FF      +201.9      +2.0
shift      SS      +314.9      +10.4
shift      TT      +454.0      +10.1
shift      FF      +527.1      +2.0
=========  ======  ==========  ==========

(worst slack of each report in the run's ``timing/`` folder). The hold pad
lifted the current-block inputs from -0.03 ps to above +2 ps at FF.

Port skew fails on the 512 ``recon_out`` port registers, the second
through-bus stage, 47.5 ps after the mean arrival at SS. The tree stage puts
three delay buffers on that stage's clock gate, so that the gate's enable,
which crosses the spine, meets setup, and the ECO stage takes one off. On the
layout of ``top_signoff_6`` that left the stage within the limit (29.0 ps
port skew); on this layout's tree it does not. Taking a second buffer off
(about 12 ps at SS) would bring the registers near the limit but cost the
gate's enable its setup, which was not tried. The miss stands in
``signoff/pending``, and rev A is not signed off. The static drop is 1.04%
on VDD (7.29 mV) and 1.11% on VSS (7.75 mV) against the top's 1.5%, and the
power 562.1 mW at TT on the workload. The run took 2 h 57 min beside the rev
B run and the own checks; its figures replace those of ``top_signoff_6`` in
``runs/signoff.csv``.

The mutation check caught 28 of 30 in its main draw (26 needed) and 18 of
20 in control logic (14 needed). Two survivors are new: 13, bit 0 of the
read address channel's free-slot count stuck at 1, which no bench run
reaches, since none holds ``m_axi_arready`` low while five grants are
issued; and 23, the slot index of the claim cursor's held-pair check,
which the ``refetch`` run caught only while the window cache took a
PIC_SIZE change inside a picture. Both want better tests, which were not
written. 95 and 105 survive as before.

Own checks
----------

``make -k checks`` on this layout and the run's netlist and parasitics,
beside the two whole runs (about 65 minutes)::

    PASS scan chains / scan shift (tile)  8 chains of 1,014 to 1,015 flops, 1,271 shift cycles, 2,059 bits, 0 failing
    PASS scan chains / scan shift (top)   17 chains, 97 to 4,660 flops, 4,916 cycles, 8,950 bits, 0 failing
    PASS reset divot_tile / divot_me      284 and 351 samples, 0 unknown
    PASS flat func SS / FF                setup +3.6 / +169.1 ps, hold +11.2 / +5.8 ps
    PASS flat shift SS / FF               setup +314.9 / +527.1 ps, hold +11.2 / +5.8 ps
    PASS clock                            clk skew 83.0 ps, insertion 511.5 ps (limits 120, 650)
    PASS slvt divot_tile / divot_me       18.13% / 11.26% (limit 32%)
    PASS utilization                      tile 60.45% (62% +-2), widest channel 10.37 um (limit 12)

Equivalence: the ECO stage's netlist is equivalent to the RTL (``make
me-equiv``, 19 s, on the layout before the hold pad; the whole run's own
``equiv`` and ``rtl`` checks passed on this one).
