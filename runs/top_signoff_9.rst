Top: ninth whole sign-off run, the AHB slave's request loaded once
==================================================================

The AHB slave passed a write to the core on ``issue``, which still took the
raw ``hresetn`` pin at the edge after the write data were sampled, and the
request data, ``req_write`` and ``req_addr`` followed ``issue`` at that edge.
An asynchronous fall there could be seen high by ``req``'s flip-flop and low
by the others, so ``req`` rose with a master's reset data or with the type
and address of the previous request. 8972876 loads the request once, at the
first edge of the data phase, and sets ``data_held`` from the state alone;
the proof ``ahb_write_data`` gained the task ``split``, which gives the
request data flip-flops their own view of the fall and fails at step 12 on
the slave before the change. The top was synthesized and laid out again;
the tile did not change.

The first layout of the change missed the rev B stage by 31.8 ps behind
``m_axi_arready`` (``top_revb_4``), so the top's synthesis maps the memory
port's inputs against the rev B budget (5278312). This run is of the layout
of a1f90f2, which holds both.

Layout
------

Synthesis gave 38,444 cells (38,596 at adcca7d). The stages, on 4 threads,
took about 11 minutes from synthesis to the ECO stage. Flow timing (ps):

=========================  ===========  ===========
Figure                     Route stage  ECO stage
=========================  ===========  ===========
setup, SS                  +0.60        +2.41
hold, FF                   +5.52        +5.52
hold, SS                   +15.08       +15.08
``block_in``               +3.5         +3.5
``recon_in``               +0.6         +10.9
``recon_middle``           +56.0        +20.4
``recon_out``              +15.7        +59.0
``memory_in``              +71.7        +71.7
``memory_in``, rev B       --           -11.2
=========================  ===========  ===========

The placed timing (``place_revA.rpt``, ideal clocks) read -87.6 ps at SS
(TNS -649 ps), on the configuration broadcast from ``u_broadcast.cfg_height[9]``
to ``u_tile3`` through a chain of 20 repeaters, against the target of -35 ps;
the layout of adcca7d read 0.0 ps there. The stages after placement closed
it. The ECO stage took 1,757 spare hold buffers off the ``recon_in`` register
paths and padded no current-block input; its router left no marker. The top
has 69,925 instances other than fill and tap cells (69,917 cells and the 8
tiles).

.. image:: img/me_routed_s9.png
   :width: 600

Whole run
---------

``signoff run signoff/divot_me.toml -j 7 --record``, started at 03:03 on
a1f90f2 beside the rev B run (``top_revb_4``), ended after 4 h 10 min with
29 checks passed and one failed::

    PASS  lock, rebuilt, size, structure, design, equiv, bench (16 of 16), coverage, crossings (9 of 9)
    PASS  gatesim (24 of 24), rtl, mutants, lvs, placement, power, electrical (13 of 13), parasitics
    PASS  slack        36 of 36 items passed, 4553 s
    PASS  corners, drc, exceptions, constrained, sdc, grid, macros, routing, ir, goals
    PASS  clocks       16 of 16 items passed, 13234 s
    FAIL  levels       0 of 1 items passed, 0 s
        fail divot_tile: build/signoff/divot_tile/report.json says PASS, but changed since: rtl/me/me_ahb_slave.v
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL divot_me (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, faults, record

The tile's bench is the whole design's, so the tile's sign-off reads the
top's RTL too, and its last whole run (``top_signoff_7``) predates the AHB
slave change. The tile itself did not change. Its whole run on this RTL
(``signoff run signoff/divot_tile.toml -j 8``, after the top's run, 23
minutes) passed 27 checks and failed the record check alone: the tile's power
on the workload read 64.49 mW against the 62.37 mW of ``runs/signoff.csv``
(tolerance 1.25 mW). The tile is signed off on this RTL only once a whole run
with ``--record`` passes, and the top's levels check reads that run.

=========  ======  ==========  ==========
Mode       Corner  Setup (ps)  Hold (ps)
=========  ======  ==========  ==========
func       SS      +17.9       +15.1
func       TT      +114.3      +9.4
func       FF      +166.7      +5.4
shift      SS      +338.8      +15.1
shift      TT      +469.2      +9.4
shift      FF      +540.3      +5.4
=========  ======  ==========  ==========

(the run's figures ``setup_slack_MODE_CORNER_ns`` and ``hold_slack_...``).
Port skew of the ``clk`` port registers is 30.9 ps at SS
(``u_through_east.out_data[439]`` at 450.9 ps against the mean of 419.9 ps;
limit 35.45 ps), 16.8 ps at TT and 10.3 ps at FF. The static drop is 1.12%
on VDD (7.83 mV) and 1.15% on VSS (8.04 mV) against the top's 1.5%, the power
562.0 mW at TT on the workload, and the clock slew 45.0 ps at TT (limit 60).
The mutation check caught 28 of 30 in its main draw and 18 of 20 in control
logic; the new survivor is mutant 25, the AHB slave's request address loaded
at every edge of the wait state, which the proof ``ahb_req_addr`` covers.
With ``--record`` the run wrote its 17 figures to ``runs/signoff.csv``
(synthesized cells 38,436, setup 17.9 ps, hold 5.4 ps, power 562.0 mW).

Own checks
----------

``make -k checks`` on this layout and the run's netlist and parasitics,
beside the rev A and rev B runs::

    PASS scan chains / scan shift (tile)  8 chains, 0 failing
    PASS scan chains / scan shift (top)   17 chains, 97 to 4,660 flops, 0 failing
    PASS reset divot_tile / divot_me      284 and 351 samples, 0 unknown
    FAIL flat func SS                     setup -21.3 ps at u_through_west.u_data_gate.u_icg/ENA, TNS -728.1 ps; hold +15.1 ps
    PASS flat func FF                     setup +138.5 ps, hold +5.4 ps
    PASS flat shift SS / FF               setup +338.8 / +540.3 ps, hold +15.1 / +5.4 ps
    PASS clock                            clk skew 83.3 ps, insertion 513.4 ps (limits 120, 650)
    PASS slvt divot_tile / divot_me       18.13% / 11.37% (limit 32%)
    PASS utilization                      tile 60.45% (62% +-2), widest channel 10.37 um (limit 12)

Flat timing
-----------

Flat timing counts the port budgets from the mean clock arrival over every
register, the tiles' among them, which lies later than the mean over the
spine's registers that the top's own timing and the sign-off run count from.
Its worst paths are the current-block and through-bus inputs:
``recon_in_valid`` to the first through-bus stage's clock gate (-21.3 ps) and
``cb_data`` to ``u_input.in_data`` (-19.5 ps and up). The ECO stage read
those paths at +5.9 to +13.1 ps of setup, with 60 to 70 ps of hold at FF
(99 ps at the gate), after six to ten hold buffers from the tree stage's
repair.

a53f758 and 66a5a51 let the ECO stage take spare hold buffers off every
endpoint of the ``cb_`` and ``recon_in_`` inputs within 45 ps of setup as well, where every
endpoint that a buffer reaches keeps 20 ps of hold at FF. Trials on the
routed design of a1f90f2, with flat timing read on the trial's own
extraction (one SPEF for both corners) and netlist:

======================================  =========  ==================  ==================
Inputs whose endpoints give up buffers  Buffers    Flat setup SS (ps)  Worst endpoint
======================================  =========  ==================  ==================
``recon_in`` registers (a1f90f2)        1,757      -21.3 (sign-off's)  clock gate enable
``cb_``, ``recon_in_``                  2,142      +2.1                ``rowdone_rows[6]``
``cb_``, ``recon_in_``, ``rowdone_``,   2,157      -3.3                ``res_ready``
``res_ready``
======================================  =========  ==================  ==================

With ``res_ready`` the buffers that came off had also driven its long wires,
and its path lost 7.4 ps, so the change takes the ``cb_`` and ``recon_in_``
inputs alone (66a5a51). The trial's flat hold at FF stayed at +5.5 ps, and
the rev B stage on it ended at +0.97 ps setup and +5.60 ps hold at FF, with
flat timing at +9.8 ps and +5.9 ps. The layout of 66a5a51 has had no whole
sign-off run.
