Tile utilization and the top's SLVT share
=========================================

Two targets were missed by the routed layouts of ``tile_route_1`` and
``top_route_1``. The tile's own utilization check read 67.98% against 62% +-2,
and the top's SLVT share read 43.29% of 73,317 cells against the limit of 32%.
Both levels were rebuilt from their floorplans in a build folder of their own,
the tile from the netlist of commit 910ac0e and the top from synthesis of the
spine RTL of commit 816e08d, which adds the refill registers per half.

Tile utilization
----------------

The outline was sized at 62% of the synthesized area, so everything that the
layout added counted against the target. Placement added about 2 points and
the tree and the repairs about 4 more. Of the 9,429 hold cells in the routed
tile, 4,371 stood on scan links, since the chains were ordered by place after
the first global placement and crossed clock leaves at almost every step.

Three changes were made. The outline now counts the synthesized standard cells
grown by 22% (``TILE_LAYOUT_GROWTH``) for what the layout adds. The chains are
stitched again after the tree, with the flops of each clock leaf next to each
other in the same west and east strips, so that only the 536 steps between
leaves need delay cells. Hold repair no longer takes SLVT delay cells. The
hold cells at the tree went from 6,735 to 3,550, and the routed tile holds
5,914, of which 1,227 are on scan links::

    outline 172.800 x 123.120 um, core 3180 sites x 456 rows, cells 6029.8 um2 (7356.3 um2 routed), SRAMs 5617.9 um2
    FIGURE tile_utilization_pct 60.03
    PASS utilization

SLVT share
----------

At the top, 17,135 of the 31,740 SLVT cells were buffers of the repairs
(``rebuffer`` 15,464 and ``load_slew`` 1,671), and most of the rest were
synthesized cells that setup repair had swapped to SLVT. The hold buffers and
the through-bus repeaters were already RVT and LVT, and the clock tree held
about 250 SLVT cells. The top's layout now keeps SLVT buffers and inverters out
of every step but the clock tree (``ME_SLVT_BUFFERS``), so the repairs buffer in
LVT and RVT and keep SLVT for sizing logic on late paths.

The tile passed at 22.9% before, but its first run in the larger outline came
to 33.9%. The repairs on the global routes size every cell together for slack
and area alone, and they turned about 5,000 LVT cells into SLVT. The tile's
global-route stage now takes no SLVT cell (``TILE_GROUTE_DONT_USE``).

Results
-------

Setup is the flow's own reading at SS on extracted wires, hold at FF (and SS
for the top). Skew and insertion of the tile are its own tree at SS, and those
of the top are across the hierarchy at SS from the top's clock-tree stage.

==================================  ===================  ===================
Figure                              Before               After
==================================  ===================  ===================
Tile outline                        163.8 x 116.6 um     172.8 x 123.1 um
Tile utilization (own check)        67.98%               60.03%
Tile hold cells, on scan links      9,429, 4,371         5,914, 1,227
Tile SLVT share                     22.87% of 49,298     16.51% of 44,787
Tile setup / hold                   +5.5 / +6.9 ps       +8.0 / +5.8 ps
Tile skew, latency                  111 ps, 145-256 ps   79 ps, 101-180 ps
Tile router markers, overflow       0, 0                 0, 0
Top outline                         686.1 x 333.2 um     722.3 x 346.1 um
Top SLVT share                      43.29% of 73,317     14.57% of 74,712
Top setup                           -263.9 ps            -390.7 ps
Top hold, FF / SS                   +0.8 / +4.0 ps       +2.3 / +6.4 ps
Top router markers, overflow        0, 8                 0, 11
Skew / insertion across levels      39.3 / 580.6 ps      31.4 / 587.2 ps
==================================  ===================  ===================

The growth was set from four runs of the tile:

=======  =======================  ===========  ===========  ===============
Growth   SLVT on global routes    Utilization  SLVT share   Setup / hold
=======  =======================  ===========  ===========  ===============
15%      allowed                  63.03%       33.86%       +9.5 / +8.0 ps
15%      kept out                 64.02%       12.34%       +0.8 / +6.5 ps
20%      kept out                 stopped      --           -28.7 ps at global route
22%      kept out                 60.63%       18.07%       +19.2 / +7.1 ps
=======  =======================  ===========  ===========  ===============

The run at 22% was repeated twice. One repeat matched it to the cell. The
other, whose inputs differed only in a comment of the floorplan script, gave
the 60.03% and +8.0 ps of the results table, and the top was built on it. The
runs are therefore not repeatable to the cell, and the routed utilization lands
near the low edge of the band.

The share costs the top setup slack. A second top on the same RTL and tile
views, with SLVT buffers and inverters allowed as before, routed at -241.1 ps
(hold +5.3 ps at FF, overflow 13, no router marker) and 42.43% SLVT of 69,688
cells. Keeping them out took the worst path to -390.7 ps, and the groups
``recon_out`` (+17.1 to -154.0 ps) and ``memory_out`` (-41.2 to -152.0 ps)
lost most.

The top's worst setup path starts at the window cache's reset copy
(``u_reset_cache.copy``) and ends at the ``fill_valid`` pin of the south-west
tile, since the new refill registers are still gated by that reset on their
way out. The next come from the broadcast registers to the far tiles and from
the merge registers. The ``rowdone_`` inputs, which now enter edge registers,
missed by 476 ps after the tree, with pins along the south edge beyond
``u_tile6`` and ``u_tile7``.

Not run on these layouts: the sign-off command (the static drop of the larger
tile with the 4.32 um M5 straps included), the flat timing across the
hierarchy, the scan shift check and equivalence.
