Top: fourth whole sign-off run, recorded, and proofs for two surviving mutants
==============================================================================

The third whole sign-off run (``top_signoff_3``, layout of 81253d1) failed
only on a stale row of ``signoff/pending`` for the port skew, which had been
removed, and stayed open on the static drop. This run signs off the same
layout again, with ``--record``, so that ``runs/signoff.csv`` holds this
layout's figures, and tries the ``ir`` rows again.

The layout is unchanged: RTL of 3898f48, flow of 81253d1, all flow runs on 4
threads. ``make`` built the tile's TT timing view again first, because its
script had changed since the view was made (the views' constraints read
under a name of their own); the new view has the same content as the old
one, and every input of this run has the same hash as in ``top_signoff_3``.

.. image:: img/me_routed_s3.png
   :width: 600

The picture is the routed top of 81253d1, as in ``top_signoff_3``.

Sign-off
--------

``signoff run signoff/divot_me.toml -j 8 --record`` took 2 h 21 min and at
most 24.5 GB, with the proofs below beside it for part of the time::

    PASS  lock, rebuilt, size, structure, design, bench, equiv, coverage, crossings, placement, gatesim, rtl, mutants
    PASS  power, parasitics, electrical (13 of 13), slack (36 of 36), corners, grid, drc, clocks (16 of 16)
    PASS  exceptions, constrained, sdc, lvs, macros, routing, levels, goals
    OPEN  ir           0 of 2 items passed, 8089 s
            fail drop/VDD: 6.3643 % (at most 1.5), 44.5 mV at u_tile4 (86.4, 61.336) [open: tool: ...]
            fail drop/VSS: 6.7437 % (at most 1.5), 47.2 mV at u_tile7 (635.904, 61.72) [open: tool: ...]
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN divot_me (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, faults, record

Every check passes but ``ir``, whose two items stand in ``signoff/pending``
with ``tool:`` reasons. They were run again and read as before to the tenth
of a millivolt: the solver still puts each tile's whole 62.28 mW on one node
of its M6 supply pin. The project's ``check-ir``, which spreads each tile's
current over the 192 crossings of the top's M7 straps with its M6 straps,
stands in for it (1.267% on VDD, 1.221% on VSS, limit 1.5%; the layout is
that of ``top_signoff_3``, where it ran).

Slack at sign-off, from the run's ``slack`` items (ps):

=========  ===========  ==========  ==========
Mode       Corner       Setup       Hold
=========  ===========  ==========  ==========
func       SS           +17.8       +12.7
func       TT           +158.6      +8.9
func       FF           +209.8      +3.4
shift      SS           +322.9      +12.7
shift      TT           +459.5      +8.9
shift      FF           +532.9      +3.4
=========  ===========  ==========  ==========

::

    setup/func/SS  0.017791 ns, u_through_west.out_valid$_DFF_P_/QN to u_through_east.u_data_gate.u_icg/ENA
    hold/func/FF   0.003368 ns, u_through_east.out_data[274]$_DFF_P_/QN to u_merge.merge_l0_col[27]$_DFF_P_/SI
    port_skew/func/SS/clk pass 0.030797 ns (at most 0.03545), u_through_west.out_data[293]$_DFF_P_/CLK; 0 of 1731 port registers over
    slew/func/TT   59.163 ps (at most 60), u_wincache.u_fill.east_data[175]$_DFF_P_/CLK; 0 of 9680 pins over
    total          563.7 mW on the run test=workload, mode func, corner TT

Every slack item reads as in ``top_signoff_3``'s report, and the extracted
parasitics of both runs are the same but for their headers. The record of
``top_signoff_3`` gave +157.5 and +203.7 ps for func setup at TT and FF,
which its report does not hold (it reads +158.6 and +209.8); that record is
corrected.

``runs/signoff.csv`` now holds this run's 17 figures for ``divot_me``. Cell
area reads 10,596 um2 (10,704 in the record of ``top_signoff_2``), wire
length 1.625 m, power 563.69 mW.

Mutants
-------

The mutation check passes with the same four survivors (28 of 30 and 18 of
20). Two of them differ from the RTL only while a reset is asserted, and
``make formal`` now proves that each leaves every legal reset in the RTL's
state (Proofs for surviving mutants)::

    SBY [slot_map_reset_proof] summary: engine_0 (abc pdr) returned PASS
    SBY [slot_map_reset_short] summary: engine_0 (abc bmc3) returned FAIL    (one-cycle resets: counterexample at step 18, as required)
    SBY [register_reset_proof] summary: engine_0 (abc pdr) returned PASS    (100 s)
    SBY [register_reset_short] summary: engine_0 (abc bmc3) returned FAIL   (one-cycle resets: counterexample at step 18, as required)
    formal slot_map_reset: PASS (the proof holds and the short resets fail)
    formal register_reset: PASS (the proof holds and the short resets fail)

``make formal`` took 5 min 11 s. The register block's proof holds for clock
periods within a factor of 8 of each other. With periods free to change
within a factor of 16 during a reset, the engine found a counterexample to
the property (the mutant leaves the reset in its hold state with the
request already low, one edge before idle); with fixed periods of any ratio
up to 15 it gave no answer in 30 minutes. Whether either case could change a
port was not decided. The two window-cache survivors (2 and 23) have no
proof; their reasons rest on the RTL and on probe runs.

The landing checks passed 17 of 17 on a clean clone of a534fcf in 1,436 s
(``.ci/run`` with an empty HOME), after this run.

Not run again: the project's own checks (they ran on this layout in
``top_signoff_3``, on the same final netlist and parasitics as this run's), the
tile's whole run (``top_signoff_2`` stands: layout and bench unchanged), and
the rev B ECO, which has not started.
