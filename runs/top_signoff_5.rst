Top: fifth whole sign-off run, on the layout after the claim cursor fix
=======================================================================

The claim cursor fix (f0b6a29) and the refill data load (df2e341) changed the
RTL after freeze, and the top was laid out again (``top_route_4``). This run
takes that layout through the whole sign-off at both levels, with
``--record`` at the top, runs the project's own checks on it, and tries the
``ir`` rows again.

Every result was rebuilt from an empty ``build/`` at commit 8f9112b: RTL of
df2e341, the tile's flow unchanged, the top's flow of ec59e76 with high repair
effort. All flow runs are on 4 threads. The rebuild gave the same flow
figures as the layout of ec59e76 in ``top_route_4``, to the hundredth of a
picosecond: placed -19.08 ps (rev A), -77.53 ps with the rev B budgets (at the
memory port), routed and after the ECO +1.37 ps setup at SS, +5.18 ps hold at
FF, 0 router violations, 29 wires of global-route overflow, all cleared by
the detailed router, and 180,174 um2 of design area. The tile came out of the
same flow in 3.5 minutes with +8.55 ps setup and +6.83 ps hold in the flow.

While the layout was rebuilt, ``make -j3`` stopped once: the three timing
views of the tile ran side by side and shared one log name (1c5d979,
8f9112b give each corner's session its own log). The TT and FF views were
then written again, each in a session of its own.

.. image:: img/me_routed_s5.png
   :width: 600

The picture is the routed top of ec59e76, which this rebuild equals.

Tile
----

``signoff run signoff/divot_tile.toml -j 8`` took 15 min 41 s::

    PASS  slack        36 of 36 items passed, 254 s
    PASS  ir           2 of 2 items passed, 762 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS divot_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Its figures equal ``runs/signoff.csv``'s (setup +57.3 ps, hold +11.5 ps,
62.28 mW, 33,911 synthesized cells).

Top
---

``signoff run signoff/divot_me.toml -j 8 --record`` took 2 h 39 min, with
the own checks and the landing checks beside it for part of the time::

    PASS  lock, rebuilt, size, structure, design, equiv, bench, coverage, gatesim, rtl, mutants
    PASS  lvs, power, placement, crossings, grid, parasitics, electrical (13 of 13), slack (36 of 36)
    PASS  corners, macros, drc, exceptions, constrained, sdc, levels, goals
    OPEN  ir           0 of 2 items passed, 3850 s
            fail drop/VDD: 6.3647 % (at most 1.5), 44.6 mV at u_tile4 (86.4, 61.336) [open: tool: ...]
            fail drop/VSS: 6.745 % (at most 1.5), 47.2 mV at u_tile7 (635.904, 61.72) [open: tool: ...]
    FAIL  clocks       15 of 16 items passed, 8966 s
            fail port_skew/func/SS/clk: 0.038859 ns (at most 0.03545), u_through_west.out_data[374]$_DFF_P_/CLK at 0.4696, mean 0.4307; 109 of 1731 port registers over
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL divot_me (not signed off): 28 passed; failed: clocks; open: ir; not applicable: frozen, antenna, faults, record

The port skew of the ``clk`` port registers fails at SS: the first
through-bus stage's registers, which capture the ``recon_in_`` ports, lie
34.3 ps after the mean arrival on average and up to 38.9 ps (limit 35.45 ps,
5% of the period); at TT and FF the same registers lie 32.1 and 27.7 ps
after it. On the layout of 81253d1 the worst of them lay 30.8 ps after it.
The stage's clock gate carries one delay buffer from the tree stage, and the
tree of this layout puts its registers 11 ps later than that of 81253d1.
The fix is in Port skew fix below.

Slack at sign-off, the worst of each mode and corner in the run's timing
tables (ps):

=========  ===========  ==========  ==========
Mode       Corner       Setup       Hold
=========  ===========  ==========  ==========
func       SS           +21.4       +13.2
func       TT           +147.3      +8.8
func       FF           +203.0      +3.6
shift      SS           +354.5      +13.2
shift      TT           +474.4      +8.8
shift      FF           +534.4      +3.6
=========  ===========  ==========  ==========

::

    setup/func/SS  +21.4 ps, u_through_west.out_valid$_DFF_P_/QN to u_through_east.u_data_gate.u_icg/ENA
    hold/func/FF   +3.6 ps, recon_in_data[300] to u_through_west.out_data[300]$_DFF_P_/D
    slew/func/TT   58.69 ps (at most 60), u_wincache.u_fill.fill_valid_q[1]$_DFF_P_/CLK; 0 of 9681 pins over
    total          558.2 mW on the run test=workload, mode func, corner TT
    mutants        29 of 30 caught (at least 85%); control 18 of 20 (at least 70%); survivors 2, 95, 105
    coverage       99.758% of lines, 99.591% of branches

The worst setup path at SS is the one that bound ``top_signoff_4`` (+17.8 ps
there), the through-bus valid into the east stage's clock gate.

``ir`` was tried again: the solver still takes each tile's whole 62.28 mW at
one node of its M6 supply pin and reads 6.3647% on VDD (44.6 mV at
``u_tile4``) and 6.745% on VSS (47.2 mV at ``u_tile7``), against 6.3643% and
6.7437% on the layout of 81253d1. Both rows stay in ``signoff/pending``
with ``tool:`` reasons, and the figures there now name this run.

Own checks
----------

``make -k check-scan-tile check-scan-me check-reset check-slvt
check-utilization`` (48 min 31 s, the top's scan model build most of it),
then ``make -k check-ir`` (9 min 53 s) and ``make -k check-flat check-clock``
once the run's parasitics were written. Every check passed::

    PASS scan chains / scan shift (tile)  8 chains of 1,014 to 1,015 flops, 1,271 shift cycles, 2,059 bits compared, 0 failing
    PASS scan chains / scan shift (top)   17 chains, 95 to 4,658 flops, 4 plain flops (reset synchronizers), 4,914 cycles, 8,942 bits, 0 failing
    PASS reset divot_tile                 284 samples, 0 unknown
    PASS reset divot_me                   351 samples, 0 unknown
    PASS slvt divot_tile                  18.13% (8,356 of 46,078 cells; limit 32%)
    PASS slvt divot_me                    10.95% (7,548 of 68,961 cells; limit 32%)
    PASS utilization                      tile 60.45% (62% +-2), widest channel 10.37 um (limit 12)
    PASS ir VDD                           1.267% at current_sink_3048 (limit 1.5%)
    PASS ir VSS                           1.221% at current_sink_2688 (limit 1.5%)
    PASS flat func SS / FF                setup +0.5 / +178.8 ps, hold +13.2 / +5.1 ps
    PASS flat shift SS / FF               setup +354.5 / +534.4 ps, hold +13.2 / +5.1 ps
    PASS clock                            clk: 74,552 pins, skew 69.4 ps (limit 120), insertion 507.0 ps (limit 650); hclk: 2.9 / 169.3 ps

Flat setup at SS reads +0.5 ps, at ``cb_data[45]`` into the input register,
where the top's run reads +24.3 ps for the same path. The port budgets count
from the mean clock arrival at the registers; the flat session reads that
mean over every register, the tiles' 64,936 flip-flops included, and the
input's external delay starts 483.8 ps after the clock edge there, against
430.7 ps at the top alone, whose mean leaves the tiles' registers out. The flat check
is therefore the stricter one on port paths, and both pass. On the layout of
81253d1 the flat worst setup equalled the top's (+17.8 ps). The SLVT share of
the top reads 10.95%, against 17.25% on the layout of 81253d1.

The landing checks ran on a clean clone of 8f9112b with an empty HOME
(``.ci/run``): 17 passed, 0 failed, 0 listed, in 1,540 s (25 min 40 s),
beside this run.

Port skew fix
-------------

The first stage's gate carried one delay buffer (BUFx4, SLVT) for the
``recon_in_`` setup, which the run above shows to have room: +107.2 ps at SS
on ``recon_in_data`` into the stage, +48.3 ps on ``recon_in_valid`` into its
valid register, which the gate does not clock. The ECO stage now takes that
buffer off as well as one of the second stage's three (9ec1a25), after it
has taken off the input paths' spare hold buffers, so the earlier clock adds
to their hold. ``make me`` redid the ECO stage, GDS and pictures from the
same routed database in 4 min 5 s: 1,213 hold buffers off, setup +1.30 ps and
hold +5.18 ps in the flow, no router violations.

.. image:: img/me_routed_s6.png
   :width: 600

The picture is the routed top of 9ec1a25.

``signoff run signoff/divot_me.toml -j 8 --only
parasitics,slack,electrical,corners,clocks,routing --out
build/signoff/me_eco2`` on it::

    PASS  electrical   13 of 13 items passed, 1604 s
    PASS  parasitics   3 of 3 items passed, 1606 s
    PASS  slack        36 of 36 items passed, 1607 s
    PASS  corners      11 of 11 items passed, 1607 s
    PASS  clocks       16 of 16 items passed, 6451 s
    PASS  routing      6 of 6 items passed, 6832 s
    SIGNOFF PARTIAL divot_me (not signed off): 6 passed; not run: lock, design, bench, ...

    port_skew/func/SS/clk 0.028979 ns (at most 0.03545), u_through_east.out_data[284]$_DFF_P_/CLK at 0.4584, mean 0.4294; 0 of 1731 port registers over
    port_skew/func/TT/clk 0.019286 ns (at most 0.03545), u_through_east.out_data[284]$_DFF_P_/CLK at 0.3473, mean 0.328; 0 of 1731 port registers over
    port_skew/func/FF/clk 0.013208 ns (at most 0.03545), u_through_east.out_data[284]$_DFF_P_/CLK at 0.2886, mean 0.2754; 0 of 1731 port registers over
    slew/func/TT          58.69 ps (at most 60), u_wincache.u_fill.fill_valid_q[1]$_DFF_P_/CLK; 0 of 9681 pins over

The run took 1 h 54 min, beside the whole run below. The worst ``clk`` port
register is now in the second stage, 29.0 ps after the mean arrival at SS;
from the run's SS timing tables, the first stage's registers lie up to
15.8 ps after it (0.4453 against 0.4294 ns). Setup at SS is +21.5 ps (the
same through-bus valid into the second gate), hold at FF +5.1 ps, at
``u_through_east.out_data[505]`` on its scan input; the ``recon_in_`` paths
now keep +19.7 ps of hold at FF (+3.6 ps before).

The own checks that read the top's layout ran again on it, from the whole
run's netlist and parasitics below: ``make -k check-flat check-clock
check-slvt check-utilization`` (27 min 29 s) and ``make -k check-scan-me``.
All passed::

    PASS flat func SS / FF                setup +0.9 / +178.9 ps, hold +13.2 / +5.1 ps
    PASS flat shift SS / FF               setup +354.5 / +534.4 ps, hold +13.2 / +5.1 ps
    PASS clock                            clk: skew 69.4 ps, insertion 507.0 ps; hclk: 2.9 / 169.3 ps
    PASS slvt divot_me                    10.94% (7,547 of 68,960 cells)
    PASS utilization                      tile 60.45%, widest channel 10.37 um
    PASS scan chains / scan shift (top)   17 chains, 4,914 cycles, 8,942 bits, 0 failing

    PASS ir VDD / VSS                     1.267% / 1.221% (limit 1.5%), once the whole run's power was written

The whole run on this layout, ``signoff run signoff/divot_me.toml -j 8
--record``, started beside the partial one, took 2 h 20 min::

    PASS  lock, rebuilt, size, structure, design, equiv, bench (16 of 16), coverage, gatesim (24 of 24), rtl
    PASS  placement, crossings, mutants, parasitics, electrical (13 of 13), slack (36 of 36), corners, lvs, drc
    PASS  clocks (16 of 16), exceptions, power, grid, macros, routing, constrained, sdc, levels, goals
    OPEN  ir           0 of 2 items passed, 8083 s
            fail drop/VDD: 6.3647 % (at most 1.5), 44.6 mV at u_tile4 (86.4, 61.336) [open: tool: ...]
            fail drop/VSS: 6.745 % (at most 1.5), 47.2 mV at u_tile7 (635.904, 61.72) [open: tool: ...]
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN divot_me (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, faults, record

Its slack, port skew and slew items read as in the partial run (setup
+21.5 ps at SS, hold +5.1 ps at FF and +13.2 ps at SS, port skew 29.0 ps,
clock slew 58.69 ps at TT), power 558.2 mW, and the static drop reads as on
the layout of ec59e76. ``runs/signoff.csv`` now holds this run's figures,
and the ``ir`` rows of ``signoff/pending`` name this layout.

The landing checks passed again on a clean clone of 9ec1a25 with an empty
HOME: 17 passed, 0 failed, 0 listed, in 1,439 s (24 min), beside this run.

Not run again: the rev B ECO, which has not started.
