Top: sixth whole sign-off run, with the tile's supply pins in pieces
====================================================================

The top's whole runs on the layouts of ec59e76 and 9ec1a25 failed only the
static drop, at 6.36% on VDD and 6.75% on VSS against the top's 1.5%. The
drop analysis feeds a block's current at the centre of each shape of its
supply pin, and the tile's abstract gave each of its twelve M6 straps as one
172 um shape, so each tile's 89 mA entered the top's grid at the middle of
its straps, on the two M7 straps nearest the middle. In the layout the
tile's current leaves its straps at every crossing with a top M7 strap of
its net, 192 for each net.

Change
------

The tile's abstract now gives each M6 strap as 17 pieces of the top's M7
pitch (10.8 um), one around each crossing (f0e169d). The pieces of VDD end
at 3.348 um and those of VSS at 8.748 um (modulo 10.8) in the tile's frame,
under the other net's M7 straps, because the top's straps of each net cross
the four columns at offsets that differ by up to 1.3 um. The metal is the
same, and so are the tile's timing views.

A first try ended the pieces midway between the tile's own M5 straps
(4.32 um). Some VSS ends then fell under a top M7 strap, and the grid
generator gave those crossings a narrower via or none (a via of 0.392 um in
place of 0.544 um at x = 342.976 um). The top's grid stage now fails on
that, and was seen to fail on an abstract with VSS pieces cut at 3.612 um
(modulo 10.8)::

    Error: 2_grid.tcl, 84 u_tile2: VSS via at (531.788, 343.82) is 0.32 um wide, not the strap's 0.544

With the pieces of f0e169d it reports 192 full vias for each net and tile.
``make me`` rebuilt the top from its floorplan in 10 minutes on 4 threads.
Its grid's special nets, the routed DEF, the ECO stage's DEF and netlist
equal those of 9ec1a25, so the layout and the picture below are that of
``top_signoff_5``.

.. image:: img/me_routed_s6.png
   :width: 600

The tile was not laid out again. Its GDS, netlist and whole sign-off run
(SIGNOFF PASS, +57.3 ps setup, +11.5 ps hold) are those of
``top_signoff_5``. Its routed picture, from the same build:

.. image:: img/tile_routed_s6.png
   :width: 400

Static drop first
-----------------

``signoff run signoff/divot_me.toml --only power,ir -j 4 --out
build/signoff/me_ir`` took 25 minutes::

    PASS  power        4 of 4 items passed, 392 s
    PASS  ir           2 of 2 items passed, 1113 s
            note: nothing fails under the pending row divot_me:ir:drop/VDD in signoff 1.6d: remove the row if its fault is mended
    SIGNOFF PARTIAL divot_me (not signed off): 2 passed; ...

=========  ===================  ======================
Net        Whole straps         Pieces (this run)
=========  ===================  ======================
VDD        6.36%, 44.6 mV       1.21%, 8.45 mV
VSS        6.75%, 47.2 mV       1.11%, 7.74 mV
=========  ===================  ======================

The project's own check, which spread each tile's current over its 192
crossings by itself, read 1.27% and 1.22%. The two ``ir`` rows left
``signoff/pending``, and the own check was removed (f3bea90), since the
command measures the same drop now.

Whole run
---------

``signoff run signoff/divot_me.toml -j 8 --record``, started on f0e169d
beside the partial run, took 2 h 13 min::

    PASS  lock, rebuilt, size, structure, design, equiv, bench (16 of 16), coverage, gatesim (24 of 24), rtl, mutants
    PASS  lvs, crossings, grid, placement, macros, parasitics, electrical (13 of 13), slack (36 of 36), corners
    PASS  power, drc, clocks (16 of 16), constrained, exceptions, sdc, routing, levels, goals
    PASS  ir           2 of 2 items passed, 7760 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS divot_me: 30 passed; not applicable: frozen, antenna, faults, record

The run read the open items at its start, when the ``ir`` rows still stood,
and noted that nothing failed under them. Its 17 recorded figures equal
those of the run on 9ec1a25, so ``runs/signoff.csv`` did not change.

=========  ===========  ==========  ==========
Mode       Corner       Setup (ps)  Hold (ps)
=========  ===========  ==========  ==========
func       SS           +21.5       +13.2
func       TT           +148.5      +8.8
func       FF           +203.5      +5.1
shift      SS           +354.5      +13.2
shift      TT           +474.4      +8.8
shift      FF           +534.4      +5.1
=========  ===========  ==========  ==========

Port skew of the ``clk`` port registers is 29.0 ps at SS (limit 35.45 ps),
clock slew 58.69 ps (limit 60 ps), power 558.2 mW on the workload at TT, and
coverage 99.76% of lines and 99.59% of branches. The mutation check caught
29 of 30 in its main draw and 18 of 20 in control logic, with survivors 2,
95 and 105, on the bench of f0e169d.

Mutation check on the new bench
-------------------------------

The bench gained a check of the claim rule at the memory port (8fecf8a) and
a step of the ``backpressure`` run that moves the window with the memory
port idle, at every slot pair and queue entry (cea3b77). ``signoff run
signoff/divot_me.toml --only bench,coverage,mutants -j 4 --out
build/signoff/me_mutants`` on cea3b77 took 18 minutes::

    PASS  bench        16 of 16 items passed, 130 s
    PASS  coverage     3 of 3 items passed, 130 s
    PASS  mutants      2 of 2 items passed, 798 s
            note: survivor 95 (control): rtl/me/wc_slot_map.v:361: ...
            note: survivor 105 (control): rtl/me/me_registers.v:61: ...

Survivor 2, the in-flight mask of slot pair 6 at the passes-in-flight
queue's entry 1, is now caught (30 of 30 in the main draw). On the bench of
8fecf8a alone it still survived, since it shows only when no pass in a
later entry reads the slot pair and the port is idle at the window move.
The two left have their proofs (``make formal``).

Own checks
----------

On this layout: ``make -k check-scan-tile check-scan-me check-reset
check-slvt check-utilization`` (34 min 15 s, beside the whole run), and
``make -k check-flat check-clock`` from the whole run's netlist and
parasitics (23 min 48 s). Every check passed, with the figures of
``top_signoff_5``::

    PASS scan chains / scan shift (tile)  8 chains of 1,014 to 1,015 flops, 1,271 shift cycles, 2,059 bits, 0 failing
    PASS scan chains / scan shift (top)   17 chains, 95 to 4,658 flops, 4,914 cycles, 8,942 bits, 0 failing
    PASS reset divot_tile / divot_me      284 and 351 samples, 0 unknown
    PASS slvt divot_tile / divot_me       18.13% / 10.94% (limit 32%)
    PASS utilization                      tile 60.45% (62% +-2), widest channel 10.37 um (limit 12)
    PASS flat func SS / FF                setup +0.9 / +178.9 ps, hold +13.2 / +5.1 ps
    PASS flat shift SS / FF               setup +354.5 / +534.4 ps, hold +13.2 / +5.1 ps
    PASS clock                            clk: 74,552 pins, skew 69.4 ps (limit 120), insertion 507.0 ps (limit 650); hclk: 2.9 / 169.3 ps

The landing checks passed on a clean clone of f3bea90 with an empty HOME
(``.ci/run``): 17 passed, 0 failed, 0 listed, in 21 min 11 s, beside the
own checks.

Whole run on the final bench
----------------------------

``signoff run signoff/divot_me.toml -j 8 --record`` ran again on 0d16807,
whose RTL and layout are those above and whose bench is that of cea3b77. It
took 2 h 4 min::

    PASS  lock, rebuilt, size, structure, design, equiv, bench (16 of 16), coverage, placement, gatesim (24 of 24), rtl
    PASS  mutants      2 of 2 items passed, 742 s
    PASS  grid, macros, crossings, electrical (13 of 13), parasitics, slack (36 of 36), corners, power, lvs, drc
    PASS  clocks (16 of 16), exceptions, sdc, constrained, routing, levels, goals
    PASS  ir           2 of 2 items passed, 7162 s
    SIGNOFF PASS divot_me: 30 passed; not applicable: frozen, antenna, faults, record

Its figures equal those of the first whole run (setup +21.5 ps, hold
+5.1 ps, port skew 29.0 ps, slew 58.69 ps, 558.2 mW, drop 1.21% and 1.11%,
coverage 99.76% and 99.59%), but for the mutation check, which now catches
30 of 30 in its main draw and 18 of 20 in control logic (survivors 95 and
105, both proved). The gate-level runs of the bench, the new
``backpressure`` step included, pass on both netlists.

Not run again: the rev B ECO, which has not started.
