Top: scan enable tree, denser middle grid and the second whole sign-off run
===========================================================================

The first whole sign-off run of the top (``top_signoff_1``, commit 3898f48)
failed on the scan enable's slew and on the static drop. These runs gave the
scan enable a tree of its own, fed the grid at every M7 strap and halved the
M5 pitch over the die's middle, delayed the through-bus stages' clock gates,
and repaired the tree's routed slew. All flow runs are on 4 threads; the RTL is
the frozen RTL of 3898f48.

.. image:: img/me_routed_s2.png
   :width: 600

Causes and fixes
----------------

Scan enable. Timing-driven placement buffered ``scan_en`` like a data net,
into a chain up to 18 buffers deep; its last merge registers read 0.364 ns of
slew at sign-off (limit 0.32). The net is now held from the placement's
repairs, and once the chains are stitched its 9,699 loads are split in halves
down to leaves of at most 24 pins within 40 um: 776 buffers, worst slew at a
scan-enable pin 86 ps at placement. Placed setup at SS went from -36.6 to
-15.5 ps with this change alone.

Static drop. The solver put its source points on one M7 strap in four, while
the parent's horizontal M8 straps cross every M7 strap of their net. With a
point at each crossing the layout of 3898f48 read 1.26% on VDD instead of
1.85%. The rest peaked at the clock root and the hub in the die's middle
(about 10 uW/um2), where one single-cut M2 to M5 via stack carried 132 uA and
dropped about 6 mV. M5 straps at half the pitch over a 60 um band there
brought the spine's drop to 0.98% on VDD and on VSS, in the same solver with
the earlier run's power and the tiles at no power.

Through-bus gates. With the denser grid the second through-bus stage's gate
enable missed setup by 11.3 ps on the routed top (flow), and ``recon_in``
by 3.5 ps. Each stage's gate takes its clock a subtree, about 200 ps, ahead
of its 512 registers. One delay buffer on the first gate's clock input and
three on the second's took the routed top to +0.94 ps setup and +5.09 ps
hold in the flow. Two on the first gate were tried: ``recon_in`` stayed at
-0.9 ps and the middle segment fell to +3.6 ps, so one was kept.

Tree root. A first sign-off run of this layout (commit 718d97b, stopped after
the timing checks) read 0.327 ns at the far input of the tree's root net,
which drove six entries up to 200 um away::

    fail slew/func/SS: 1 pins over; worst scan_enable_buffer_202/A 0.3267 ns (at most 0.32)

The routed repairs do not see a net under case analysis. The routing stage now
frees ``scan_en`` for one more round with 10% of the limit in hand: 6 buffers
on 5 nets, worst slew in the tree 215 ps, timing unchanged. A tree with a
buffer at each halving above 100 um was also tried at placement; it changed
the repairs after it and the routed top read -80.1 ps, so it was dropped.

Flow figures
------------

=========================================  ============  ============
Flow's timing (ps), SS setup, FF hold      3898f48       392b91e
=========================================  ============  ============
placed, rev A budgets                      -36.6         -23.3
placed, rev B budgets (``m_axi_``, res)    -73.0         -73.8
after the clock tree, repaired             --            -49.8
global route, repaired                     --            -58.9
routed setup                               +0.39         +0.94
routed hold                                +6.7          +5.09
=========================================  ============  ============

Placed with the rev B budgets, the memory port misses by 73.8 ps at its
inputs and 64.1 ps at its outputs, and ``res_ready`` by 6.9 ps. The rev A
pins still stand above the fourth north tile there; rev B moves them in front
of the registers (review B2).

The routed top: TNS 0, no router markers, global-route overflow on 11 gcell
edges, busiest cut of the spine 68.0% of the tracks left after the reserve,
clock insertion across the hierarchy 610.7 ps at SS (flow's estimate after
the tree), 8 delay buffers at the root.

Sign-off
--------

The tile's whole run on the frozen RTL, with the top's bench as its own,
gave SIGNOFF PASS (27 checks, 15 minutes on 8 threads): setup +57.3 ps at SS,
hold +11.5 ps, power 62.28 mW. Its figures are in ``runs/signoff.csv``, and
its layout is unchanged (``img/tile_routed_l3.png``).

The top's whole run on the layout of 392b91e, with the tile's run beside it,
took 2 h 46 min on 8 threads, with the landing checks and the project's own
checks beside it for part of the time::

    PASS  rebuilt, size, structure, design, bench, equiv, coverage, gatesim, crossings, rtl, mutants
    PASS  lvs          7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  macros       7 of 7 items passed
    FAIL  electrical   13 of 14 items passed
            fail pending/slew/*: nothing fails under the pending row divot_me:electrical:slew/*: remove the row
    PASS  parasitics, slack (36 of 36), corners, drc, exceptions, constrained, sdc, power, routing, levels, goals
    FAIL  clocks       14 of 16 items passed
            fail port_skew/func/SS/clk: 0.047565 ns (at most 0.03545), u_through_east.out_data[368]$_DFF_P_/CLK at 0.4764, mean 0.4288; 512 of 1731 port registers over
            fail port_skew/func/TT/clk: 0.037152 ns (at most 0.03545), ...; 203 of 1731 port registers over
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 6.3647 % (at most 1.5), 44.6 mV at u_tile4 (86.4, 61.336)
            fail drop/VSS: 6.7437 % (at most 1.5), 47.2 mV at u_tile7 (635.904, 61.72)
    figures: setup_slack_ns=0.01842 hold_slack_ns=0.005026 power_mw=564.53 cell_area_um2=10704
    SIGNOFF FAIL divot_me (not signed off): 26 passed; failed: clocks, electrical; open: ir

Slack at sign-off, from the run's timing reports (ps):

=========  ===========  ==========  ==========
Mode       Corner       Setup       Hold
=========  ===========  ==========  ==========
func       SS           +18.4       +12.7
func       TT           +132.0      +8.9
func       FF           +193.0      +5.0
shift      SS           +322.9      +12.7
=========  ===========  ==========  ==========

The slew limit now passes at every pin; ``electrical`` fails only because
``signoff/pending`` still listed it, and the row is removed. The DRC deck ran
on 511 of the die's 2,555 windows.

``clocks`` is new in this run. The three delay buffers on the second
through-bus stage's clock gate put its 512 registers, which are also the
``recon_out_`` port registers, 47.6 ps after the mean arrival at SS, where the
port skew limit is 5% of the period (35.45 ps). Fewer buffers, or another way
to give the gate's enable its time, are the next work; it stands in
``signoff/pending``.

``ir`` now carries the tiles' power (62.28 mW each from the tile's run), and
the solver places each tile's whole current on one node of its M6 supply pin
(``u_tile4`` at (86.4, 61.3)), where 89 mA meet one via. The spine's cells
read up to 1.86% (VDD) and 2.01% (VSS) in the same solution, at the spine's
edges, where that current runs along the straps that the tiles' nodes share
with the spine; ``check-ir``, with the current spread, reads at most 1.07% at a
spine cell. That node does not exist in the
layout, so the row stands in ``signoff/pending`` as a fault of the command,
and the project's ``check-ir`` below stands in for it.

The project's own checks
------------------------

All ran on the routed top of 392b91e (the scan shift and the flat timing also
on 718d97b, with the same figures), the tile of this run and the power of
the top's sign-off run, through ``make``
targets of ``checks/checks.mk``::

    PASS scan shift      top: 17 chains, 8,943 bits compared, 0 failing; tile: 8 chains, 0 failing
    PASS reset           divot_tile 284 samples, divot_me 351 samples, no control output unknown
    PASS slvt            divot_tile 18.13%, divot_me 16.96% (at most 32%)
    PASS utilization     tile 60.45%, widest channel 10.368 um
    PASS clock           clk: 74,551 pins, insertion 511.6 ps, skew 89.6 ps (limits 650 and 120 ps)
    FAIL flat func SS:   setup slack -8.8 ps at u_through_west.out_data[467]$_DFF_P_/D (TNS -926.3 ps)
    PASS flat func FF    setup +160.7 ps, hold +5.0 ps
    PASS flat shift SS   setup +322.9 ps, hold +12.7 ps
    PASS flat shift FF   setup +532.9 ps, hold +5.0 ps
    PASS ir VDD          1.267% at a tile's current sink (at most 1.5%)
    PASS ir VSS          1.221%

Flat timing misses only on the ``recon_in_`` inputs of the through-bus first
stage. The port budgets count from the mean clock arrival at the registers;
in the flat netlist that mean includes the tiles' 65,000 registers, which sit
at the end of the trunk and the tile's own tree, and it lies later than the
spine's mean that sign-off reads. The same paths carry eight hold buffers,
most of them added at the clock tree stage, where the two-corner session read
the gated first stage's clock at the fast corner almost as late as at the
slow one (383.5 ps against 384.7 ps); once routed, their hold slack at FF is
+76.5 ps. Setup there reads +0.9 ps in the flow and passes at sign-off. The
miss stands in ``signoff/pending``.

The static drop check (``check-ir``) is new. The sign-off solver takes each
tile's whole current at one node of its supply pin (6.36% on VDD on the
layout of 718d97b, at the node of ``u_tile4``). The check spreads each tile's
62.28 mW over the 192 crossings of the top's M7 straps with the tile's M6
straps of each net, gives the spine's cells their power from the sign-off
run and solves the same open grid solver. Its self-test with eight times the
tiles' power fails at 10.1%.

Not run on this layout: the rev B ECO and its sign-off, which have not
started. The four surviving mutants (2, 23, 95 and 105) have no better test
yet.
