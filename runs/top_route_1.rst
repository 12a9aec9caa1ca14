Top: first routed top and GDS
=============================

The top was taken from synthesis through its clock tree, global and
detailed routing and the GDS merge, from a clean build folder, with the RTL of
commit b26964d and the views of the routed tile; a rerun on the RTL before
that commit gave the same layout.

.. image:: img/me_routed_r1.png
   :width: 640

Against the tree trial of the placement record, the scan ports lost their
functional-mode setup paths (a commented setup-only false path: with
``scan_en`` at 0 no flop loads a scan input, and shift mode times them at
10 ns), hold repair no longer spends setup slack, the memory-port fence moved
to the east edge in front of the rev B pin band with the rev A north pins
spread over the east 80 um, and the through-bus repeaters stand in three lanes
at a 125 um pitch.

=================================  ===============  ===============
Figure                             Trial 12 (tree)  Routed
=================================  ===============  ===============
Setup WNS after the tree, SS       -662 ps          -402.5 ps
Setup WNS on extracted wires, SS   --               -263.9 ps
Setup TNS on extracted wires       --               -690.7 ns
Hold, FF / SS                      -1.9 ps          +0.8 / +4.0 ps
Global-route overflow              24               8
Router violations                  --               0
Skew / insertion across levels     30.7 / 555.5 ps  39.3 / 580.6 ps
=================================  ===============  ===============

Routed worst setup slack by group (ps): block_in -40, block_ready +88,
recon_in -39, recon_middle -251, recon_out -103, memory_in -199, memory_out
-114, results_in -172, results_out +21.

The worst paths start at the refill beat register at the east edge
(``u_wincache.u_fill.fill_data_q``) and end at the fill pins of the south-west
tile, about 600 um away through 15 repeaters::

    Startpoint: u_wincache.u_fill.fill_data_q[237]$_DFFE_PP_
    Endpoint: u_tile4 (rising edge-triggered flip-flop clocked by clk)
                                1163.9   data arrival time
                                 900.0   data required time
                                -263.9   slack (VIOLATED)

Next come the raw inputs ``rowdone_valid`` and ``m_axi_rvalid``, which fan out
before their first register, and the through-bus middle segment, which holds
at global route but loses about 340 ps to the tree's spread and to coupling
once routed. The refill path and the input fan-outs call for RTL stages (a
refill register per half of the block, registered raw inputs). The through-bus
stays a flow problem, since the plan forbids retiming it.

Not run on this layout: the sign-off command as a whole, and equivalence of
``6_route.v`` (proved on an earlier routed top, see the tools log).
