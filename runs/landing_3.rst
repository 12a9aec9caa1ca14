Both levels: landing run on the resized tile
============================================

The landing checks (``make landing``) ran on a clean clone of commit eea83a5,
which sizes the tile for its routed area, re-stitches the scan chains by clock
leaf and keeps the top's repair buffers off SLVT (record
``utilization_slvt_3``). Every step passed but two::

    PASS   bench (550 s)
    PASS   tile_flow (202 s)
    FAIL   tile_floorplan (5 s)
    PASS   me_flow (384 s)
    LISTED me_setup (0 s)
    PASS   me_early (69 s)
    PASS   me_equiv (18 s)
    14 passed, 1 failed

The floorplan check ran on the placed tile, where one chain read 739 of its
1,015 flops, since the chains are complete only after the second stitch after
the tree; it now reads the routed tile, where all eight chains hold their
flops. A sign-off run of the rebuilt tile then failed one item::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[5]

The re-stitch had dropped the old links' buffers together with the port's.
Each scan output that a flop drives straight now gets a buffer at the port,
and ``electrical``, ``placement`` and ``routing`` pass on the rebuilt tile.

=======================================  ===========  ===========
Figure                                   Before       This run
=======================================  ===========  ===========
Tile utilization (own check)             67.98%       60.63%
Tile SLVT share (own check)              22.87%       18.07%
Top SLVT share (own check)               43.49%       16.00%
Channels between tiles                   10.26 um     10.37 um
Top routed setup, SS (flow)              -242.0 ps    -347.0 ps
Top routed hold, FF (flow)               +4.5 ps      +0.8 ps
Top global-route overflow                19           17
=======================================  ===========  ===========

Routed top setup by group (ps): block_in -96, block_ready +63, recon_in -136,
recon_middle -230, recon_out -56, memory_in -142, memory_out -160,
results_in -283, results_out +53. Keeping repair buffers off SLVT cost the top
about 150 ps of worst slack on the same RTL (-241 ps with them); the setup of
the top remains the main open item.

Whole sign-off of the resized tile
----------------------------------

The sign-off command was then run whole on the rebuilt tile (flow of commit
d65b349, RTL of commit 910ac0e) with ``--record``::

    PASS  electrical   13 of 13 items passed, 183 s
    PASS  slack        36 of 36 items passed, 185 s
    PASS  drc          3 of 3 items passed, 696 s
    PASS  mutants      2 of 2 items passed, 713 s
    PASS  ir           2 of 2 items passed, 738 s
    SIGNOFF PASS divot_tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup +57.3 ps and hold +11.5 ps at sign-off, 62.3 mW in the workload at TT,
core 21,142 um2. The figures are in ``runs/signoff.csv``.
