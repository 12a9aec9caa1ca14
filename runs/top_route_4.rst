Top: reflow after the claim cursor fix
======================================

The claim cursor fix (f0b6a29, Divot-ME specification, Counterexamples)
changed ten lines of the prefetch, and the top was laid out again from
synthesis. The routed layout of 81253d1 had closed at +0.9 ps in the flow;
the new one came out at -34.7 ps with 776 failing endpoints, although the
placement of the window cache's units moved by less than 5 um. This record
gives the causes that the paths showed and the changes that closed the top
again. All runs are on 4 threads; the tile is unchanged.

.. image:: img/me_routed_s5.png
   :width: 600

The picture is the routed top of ec59e76.

Causes
------

Refill data enable. All 256 bits of the refill data register missed by up
to 34.7 ps. Their load enable was the send decision, which reads the tag
queue's head through a 24-entry select and the landing credits, and the tag
queue stands by the arbiter, 260 um west of the register::

    441.3  u_wincache.u_tag_queue.read_index[3]$_DFFE_PP_/CLK
    ...    14 gates and 13 buffers, the last a BUFx12f with 46 loads
   1108.7  u_wincache.u_fill.fill_data_q[127]$_DFFE_PP_/D
    -34.7  slack (VIOLATED), capture clock 67 ps earlier than the launch

The data are qualified by each tile's refill valid bit, so the register now
loads the slice's head beat in every cycle (df2e341), as the merge inputs do
since ``top_route_3``.

Repair effort. On the netlist of f0b6a29, the repairs at normal effort
stopped at -34.7 ps (``RSZ-0062``, ``RCX-0912 Round 1 undone: too little
gain``). At high effort the same netlist reached -26.3 ps and -8.3 ns total
after routing, and the top now repairs at high effort (a11c922).

Detoured buffer. With both changes the routed top read -29.9 ps at one
endpoint, ``u_tile4/cur_last``, and -2.0 ns in total. The path's wire ran
675 um for a distance of 376 um: the placement repair had left
``rebuffer8712`` at x = 346 um, by the hub, between a driver at x = 285 um
and its load at x = 273 um, so the net went out to the west, back to the hub
and out again::

    rebuffer8714   CKINVDCx8   202.4 155.8   (west of the hub)
    rebuffer29547  CKINVDCx12  243.8 155.8
    rebuffer29548  CKINVDCx12  285.2 155.8
    rebuffer8712   BUFx12f     346.2 154.7   (back at the hub, one load)
    load_slew27378 BUFx12f     272.8 155.0   (and west again to tile 4)

Every later repair built around that buffer. A setup repair on the routed
design alone, one with register copies, and a routed repair for any gain all
left -29.6 ps or more; taking the net's whole buffer tree out and repairing
it gave -72.8 ps. Taking out only buffers on late paths that stand more than
40 um off the way from their driver to the middle of their loads removed
``rebuffer8712`` alone (122 um off the way) and gave -12.3 ps, and a setup
repair after it closed the top (e20a2ab). The same check now also runs after
the placement repair, which is then repeated (ec59e76), because the detour
was already there at placement (-86.8 ps placed, above the -35 ps target).

Results
-------

Flow timing at SS (setup) and FF (hold), ps:

=================================  ==========  ==========  ==========  ==========  =========
Layout                             Placed      Routed      Total       After ECO   Hold FF
=================================  ==========  ==========  ==========  ==========  =========
81253d1 (frozen RTL)               -23.3       +0.9        0           +2.4        +4.8
f0b6a29, cursor fix                --          -34.7       -11,814     -34.7       +1.6
f0b6a29, high effort (trial)       --          -26.3       -8,347      --          +1.7
a11c922, refill data, high effort  -86.8       -29.9       -2,001      -29.7       +5.8
e20a2ab, detour at the ECO stage   -86.8       -29.9       -2,001      +0.1        +5.8
ec59e76, detour at placement too   -19.1       +1.4        0           +1.4        +5.2
=================================  ==========  ==========  ==========  ==========  =========

The router left no violations and no markers in each routed and ECO layout
above. Global route overflow was 37 wires on 36 gcell edges for a11c922 and
e20a2ab and 29 on 28 for ec59e76 (11 for 81253d1), all cleared by detailed
routing. Cell area is 180,174 um2 for ec59e76 (180,967 for 81253d1). Placed with the
rev B budgets, the top of ec59e76 reads -77.5 ps at the memory port
(review B2; 81253d1 read -73.8).

Not run on these layouts: the sign-off command, except as given in the
sign-off record that follows this one, and the tile, which is unchanged.
