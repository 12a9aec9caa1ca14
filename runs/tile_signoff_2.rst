Tile: IR-drop fix and the first SIGNOFF PASS
============================================

The first whole sign-off run of the tile (record ``tile_route_1``) failed only
the static drop and the run record::

    FAIL  ir           0 of 2 items passed, 879 s
            fail drop/VDD: 1.0853 % (at most 1), 7.6 mV at rebuffer8945 (101.088, 41.85)
            fail drop/VSS: 1.0159 % (at most 1), 7.11 mV at clkbuf_0__08638_ (102.06, 41.58)

The worst points lie in the logic between the middle SRAM pair, where the M1
and M2 rails carry the current furthest to an M5 strap. The M5 straps went from
a 5.4 um to a 4.32 um pitch, which shortens every rail segment by a fifth; the
M6 straps, which are the tile's supply pins, stayed as they were. The tile was
rebuilt from its floorplan (RTL of commit 910ac0e, flow of commit 26a4357) and
the sign-off command run whole again with ``--record``::

    PASS  slack        36 of 36 items passed, 254 s
    PASS  ir           2 of 2 items passed, 763 s
    PASS  drc          3 of 3 items passed, 780 s
    PASS  mutants      2 of 2 items passed, 805 s
    SIGNOFF PASS divot_tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=====================  =============  =============
Figure                 Run 1          Run 2
=====================  =============  =============
Static drop, VDD       1.085%         within 1.0%
Static drop, VSS       1.016%         within 1.0%
Setup slack            +65.6 ps       +66.5 ps
Hold slack             +12.3 ps       +11.8 ps
Power (workload, TT)   62.2 mW        62.4 mW
Synthesized cells      33,911         33,911
Verdict                FAIL           PASS
=====================  =============  =============

The tile's four surviving mutants (two in the rate table, two in the landing
buffer's lowest-free-entry pick) lie within the bars. What the sign-off
command does not measure is still open on this layout: the own utilization
check reads 67.98% against 62% +-2, since hold repair added about 7,100
buffers after placement. The SLVT share (22.9%) and the channel widths pass.
The sign-off run's figures are in ``runs/signoff.csv``.
