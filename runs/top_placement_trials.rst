Top: first placed trials and the through-bus repeaters
======================================================

The top was placed at full size around the eight tile abstracts (block
686.1 x 333.2 um, 100 um spine, channels of 10.26 um) with the spine RTL of
commit ab9f961 and a port-register stand-in for the window cache, then with the
real window cache.

Trial 4: first placement
------------------------

Placed setup at SS read -487.8 ps WNS and -528.6 ns TNS. By group (ps):
``cb_`` inputs -263, ``cb_ready`` -307, through-bus middle segment -291 (-459
on global routes), through-bus out -207, memory port out -249, ``res_ready``
-191, ``res_`` outputs -29 (-114 with the rev B budget of 50%). The paths
showed four causes: one reset register gated the ready and valid outputs on all
four edges, the ``cb_`` inputs passed about 570 ps of centre-clamp logic before
their first register, ``res_ready`` fanned out into every result-queue enable,
and the repair step had shrunk the through-bus repeaters to BUFx2 while the
global router put the bus on M2 and M4.

The first three were fixed in the RTL (commit ab9f961 carries one reset copy
for each edge, raw input registers with the clamp a stage later, and an
output register with a skid at ``res_ready``). The through-bus got fixed BUFx12f
repeaters every 100 um and its own layers (M6 and M7).

Trial 10: through-bus repeaters
-------------------------------

===============================  =========  =========
Through-bus middle segment       Trial 4    Trial 10
===============================  =========  =========
Placed slack                     -290.6 ps  +136.1 ps
Global-route slack               -459.0 ps  +92.0 ps
Global-route overflow            4          4
Busiest cut (gcell boundaries)   51.6%      48.8%
===============================  =========  =========

BUFx6f at 125 um gave -55.8 ps and BUFx8 at 100 um -8.6 ps at global route,
so BUFx12f at 100 um was kept.

Trial 12: real window cache and the clock tree
----------------------------------------------

With the window cache the top synthesized to 35,118 cells. The tree's trunk
reaches the eight tile clock pins on M6 and M7, and the spine's registers hang
on their own branch: across the hierarchy at SS the insertion is 555.5 ps at
most (limit 650) and the skew 30.7 ps (limit 120), counting the tile's own
insertion from its timing view.

.. image:: img/me_placed_t12.png
   :width: 640

Setup after the tree is far open: WNS -661.8 ps at SS, led by the scan ports
in functional mode (a south-edge ``scan_in`` to a north tile's scan input
through about 900 ps of wire), then the memory port (-436 in, -441 out) and
``res_ready`` (-437). Hold repair added 5,532 buffers, since it was run at both
corners. Global-route overflow was 24 near the memory-port fence. These are the
next run's work; detailed routing of the top was not started.

Not run: detailed routing, GDS and sign-off of the top.
