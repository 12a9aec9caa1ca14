Top: tenth whole sign-off run, spare hold buffers off the block inputs
======================================================================

The rev A run of a1f90f2 (``top_signoff_9``) passed every check but levels,
and the project's flat timing of that layout missed setup at SS by 21.3 ps
on the current-block and through-bus inputs, whose paths kept six to ten
hold buffers that the fast corner could spare. a53f758 and 66a5a51 let the
ECO stage take spare hold buffers off every endpoint of the ``cb_`` and
``recon_in_`` inputs within 45 ps of setup, where every endpoint that a
buffer reaches keeps 20 ps of hold at FF. The tile's whole run with
``--record`` on the present RTL (``tile_signoff_3``) passed, which the
levels check reads.

Layout
------

Synthesis, floorplan, placement, tree and routing are those of a1f90f2 (the
stages were not redone, since their inputs did not change); ``make me
me-revb`` at 1fcb989 redid the ECO stage, the GDS and rev B. The ECO stage
took 2,142 hold buffers off the input paths, on 694 endpoints (1,757 at
a1f90f2), and its router left no marker. Flow timing at the ECO stage:
setup +2.41 ps at SS, hold +5.52 ps at FF and +15.08 ps at SS; the input
groups read ``block_in`` +37.8, ``recon_in`` +33.5, ``recon_middle`` +20.5,
``recon_out`` +59.0, ``memory_in`` +71.7 and ``results_in`` +26.0 ps. The
top has 69,540 instances other than fill and tap cells (69,532 cells and
the 8 tiles). The placed timing is that of a1f90f2, -87.6 ps at SS.

.. image:: img/me_routed_s10.png
   :width: 600

Whole run
---------

``signoff run signoff/divot_me.toml -j 8 --record``, started at 08:41 on
1fcb989, ended after 4 h 28 min. Two rev B runs started beside it were
killed by the machine's out-of-memory handler (``top_revb_5``); this run
went on::

    PASS  lock, rebuilt, size, structure, design, equiv, bench (16 of 16), coverage, placement
    PASS  gatesim      24 of 24 items passed, 617 s
    PASS  mutants      2 of 2 items passed, 1250 s
    PASS  crossings (9 of 9), grid, power, electrical (13 of 13), parasitics
    PASS  slack        36 of 36 items passed, 3842 s
    PASS  macros, corners, lvs
    PASS  drc          3 of 3 items passed, 9835 s
    PASS  clocks       16 of 16 items passed, 14842 s
    PASS  exceptions, constrained, sdc
    PASS  ir           2 of 2 items passed, 15396 s
    PASS  routing      6 of 6 items passed, 16045 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS divot_me: 30 passed; not applicable: frozen, antenna, faults, record

=========  ======  ==========  ==========
Mode       Corner  Setup (ps)  Hold (ps)
=========  ======  ==========  ==========
func       SS      +18.8       +15.1
func       TT      +143.3      +9.4
func       FF      +199.9      +5.4
shift      SS      +338.8      +15.1
shift      TT      +469.2      +9.4
shift      FF      +540.3      +5.4
=========  ======  ==========  ==========

(the run's figures ``setup_slack_MODE_CORNER_ns`` and ``hold_slack_...``).
Port skew of the ``clk`` port registers is 31.0 ps at SS
(``u_through_east.out_data[439]`` at 450.9 ps against the mean of 419.9 ps;
limit 35.45 ps), 16.8 ps at TT and 10.3 ps at FF. The static drop is 1.12%
on VDD (7.83 mV) and 1.15% on VSS (8.04 mV) against the top's 1.5%, and the
clock slew 45.0 ps at TT (limit 60). The power is 578.7 mW at TT on the
workload; each tile counts with the 64.49 mW of its own run, 2.12 mW more
than in ``top_signoff_9``. The mutation check caught 28 of 30 in its main
draw and 18 of 20 in control logic, with the survivors of ``top_signoff_9``
(23 and 25 in the main draw, 95 and 105 in control logic). DRC ran on 511 of
the die's 2,555 windows, as the command draws them. With ``--record`` the run
wrote its 17 figures to ``runs/signoff.csv`` (synthesized cells 38,436, setup
18.8 ps, hold 5.4 ps, power 578.7 mW).

Own checks
----------

``make -k checks`` on this layout and the run's netlist and parasitics (a
copy, taken while the run went on), beside the run::

    PASS scan chains / scan shift (tile)  8 chains, 0 failing
    PASS scan chains / scan shift (top)   17 chains, 74,639 flops, 4,916 shift cycles, 0 failing
    PASS reset divot_tile / divot_me      284 and 351 samples, 0 unknown
    PASS flat func SS                     setup +1.8 ps, hold +15.1 ps
    PASS flat func FF                     setup +170.8 ps, hold +5.4 ps
    PASS flat shift SS / FF               setup +338.8 / +540.3 ps, hold +15.1 / +5.4 ps
    PASS clock                            clk skew 83.3 ps, insertion 513.4 ps (limits 120, 650)
    PASS slvt divot_tile / divot_me       18.13% / 11.43% (limit 32%)
    PASS utilization                      tile 60.45% (62% +-2), widest channel 10.37 um (limit 12)

Flat timing read +1.8 ps of setup at SS, against -21.3 ps on the layout of
a1f90f2 and +2.1 ps on the trial of this ECO stage (``top_signoff_9``, Flat
timing), and +5.4 ps of hold at FF.
