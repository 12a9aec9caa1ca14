Tile: first pass to GDS and the whole sign-off run
==================================================

The tile went from the RTL of commit 910ac0e through floorplan (164.0 x
116.6 um, 3,037 sites by 432 rows), scan swap and stitching (8 chains of 1,014
to 1,015 flops), placement, its own clock tree, routing on M2 to M6, GDS and
the abstract and timing views in about eight minutes on four threads. The
floorplan check passed on the placed tile.

.. image:: img/tile_routed_r1.png
   :width: 480

At placement the tile met setup with +19.4 ps at the slow corner. After the
tree and routing, the flow's own extracted timing read +7.4 ps setup at SS and
+6.9 ps hold at FF, with no router violation. The tree's latency spread from
151 ps (SRAM clock pins) to 245 ps (landing-buffer registers), 94 ps of skew.

The sign-off command was then run whole on this layout (``signoff run
signoff/divot_tile.toml``); its lines are in the run's own record below once
it ends.

=======================  ==================  ============
Figure                   Placed              Routed
=======================  ==================  ============
Setup WNS, SS            +19.4 ps            +7.4 ps
Hold, FF                 ideal clocks        +6.9 ps
Router violations        --                  0
Utilization (own check)  63.9%               --
SLVT share (own check)   16.9%               --
=======================  ==================  ============
