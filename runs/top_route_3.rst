Top: setup closed in the flow
=============================

The landing run of commit eea83a5 left the routed top at -347 ps (flow's own
timing, SS). These runs found four causes in the flow and four long paths in
the RTL, and took the routed top to +3.6 ps setup and +5.2 ps hold in the
flow's timing. All runs are on 4 threads, from synthesis to GDS in about ten
minutes. The spine's registers are not yet scan flip-flops in these runs.

.. image:: img/me_routed_r3.png
   :width: 600

Causes
------

Crosstalk terms of the timing aim. The flow's aim read the top with the
crosstalk terms and noise cures of a sign-off that models coupling, so the
placement repairs strung small buffers on 8,100 nets into or over the tiles
(``RSZ-9972``), and a 330 um wire to ``u_tile0`` took eleven BUFx2 and BUFx3
cells and 640 ps. The sign-off command reads no crosstalk. Without those terms
the placed top went from -362.9 ps to -2.7 ps.

The clock tree stage sourced the common design settings after the tree but not
the top's, so its repairs ran with the crosstalk terms again (-916 ps before
repair where a fresh session read -78 ps). It now sources both.

The aim took the Liberty tables 6% faster at 0.63 V. The first routed top that
read +1.0 ps in the flow read -51.1 ps at sign-off (``slack``, below), on a
path that the flow timed at 626 ps and sign-off at 697 ps. The top's aim now
takes late data 5% slower, which brings the two readings together.

Synthesis charged every port path a 174 ps clock tree, found the clock out of
reach by 114 ps (``m_axi_araddr``, FLOW-040) and relaxed the whole clock, so
the lanes' 9-bit sums came out as ripple adders (-55 ps at global route). The
top's port budgets count from the mean clock arrival, so its synthesis now
charges the ports no tree and meets 709 ps with 14 ps to spare by its
estimate. The tile keeps its synthesis as it was; it was rebuilt from a clean
synthesis and reproduced its routed DEF and GDS bit for bit.

Two flow faults came up on the way. The clock tree's balance loop let the three
heads overtake each other until 40 delay buffers had taken the insertion from
570 to 816 ps; it now ends within one buffer's delay. Make passed the views'
constraints and the top's synthesis script to every prerequisite, so the
tile's netlist depended on the target asked for; those settings are now kept
to their own targets.

RTL changes
-----------

Each was called for by the report line given, and the bench passes all 13
items after each, at 16.00 cycles a pass and a latency of 17.

====================================  ==========================================  =================================
Path                                  Report                                      Change
====================================  ==========================================  =================================
tile 0 valid to 500 merge registers   -21.3 ps, global route                      merge inputs load every cycle
core reset copy to refill data        -51.1 ps, sign-off ``setup/func/SS``        no reset on refill data registers
tag queue head to ``rready``          -53.3 ps, routed (aim at sign-off)          rready leaves out the beat sent
                                                                                  in the same cycle; 4-beat slice
lane work pair to release register    -43.1 ps, routed                            registered last row to the
                                                                                  scoreboard, release a cycle later
lane request to request credits       -73.6 ps, global route                      credits stay with the arbiter,
                                                                                  registered handshake from the port
====================================  ==========================================  =================================

Results
-------

=====================================  ==========  ==========  ==========  ========  ========
Run (flow's timing, SS setup, FF hold)  Placed      Tree        Global      Routed    Hold
=====================================  ==========  ==========  ==========  ========  ========
as landed (eea83a5)                    -362.9      -474.4      -505.7      -347.0    +0.8
aim without crosstalk terms            -2.7        -49.3       -21.3       +1.0      +14.0
aim at sign-off's reading, RTL fixes   -56.4       -110.5      -73.6       -5.0      +5.3
synthesis without tree at the ports    -6.4        -57.1       -33.4       +3.6      +5.2
=====================================  ==========  ==========  ==========  ========  ========

The last run: TNS 0, global-route overflow 19 on 19 gcell edges, no router
markers left, busiest cut of the spine 64.4% of the tracks left after the
reserve, clock insertion across the hierarchy 570 ps at SS with the three
heads within 22 ps.

Sign-off
--------

The routed top of the run "aim without crosstalk terms" went through
``signoff run --only slack,electrical``::

    FAIL  electrical   10 of 13 items passed
            fail slew/func/SS: 4 pins over; worst _38562_/B 0.3686 ns (at most 0.32)
            fail port_buffers: 206 ports meet logic with no buffer or pad between
    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.051096 ns (at least 0), u_reset_cache.copy$_SDFF_PP0_/QN
              to u_wincache.u_fill.west_data[70]$_DFF_P_/D; 278 of 13634 endpoints miss
    figures: setup_slack_ns=-0.051096 hold_slack_ns=0.014237

The slew misses were on the core reset copy's net, whose refill data loads
are gone. Placement now buffers every port, and the repairs keep those
buffers.

The last run's routed top then passed both checks::

    PASS  electrical   13 of 13 items passed, 1293 s
    PASS  slack        36 of 36 items passed, 1294 s
            note: timed by the project's Liberty views as given, not flat: divot_tile
    figures: period_ns=0.709 setup_slack_ns=0.002695 hold_slack_ns=0.012966

Setup +2.7 ps at SS and hold +13.0 ps at FF, against +3.6 and +5.2 ps in the
flow. The other checks of the sign-off command were not run on this layout,
and the spine's registers were still plain flip-flops.
