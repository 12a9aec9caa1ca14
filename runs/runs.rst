Runs
====

One row for each run that decided something. Slack in ps at SS (setup) and FF
(hold); area is standard cells and macros.

=============================  ==========  ==============  ========  ==========  ========  ===========  ===========  ==================================
Run                            Level       Stage reached   WNS       TNS         Hold      Overflow     Router DRC   Area (um2)
=============================  ==========  ==============  ========  ==========  ========  ===========  ===========  ==================================
tile_first_synthesis           divot_tile  synthesis       -11       --          --        --           --           10,942
tile_route_1                   divot_tile  GDS, sign-off   +7.4      0           +6.9      0            0            12,855 (68%)
tile_signoff_2                 divot_tile  GDS, sign-off   +66.5     0           +11.8     0            0            12,905 (68%)
top_placement_trials, 4        divot_me    global route    -487.8    -528,600    ideal     4            --           --
top_placement_trials, 10       divot_me    global route    -459 (1)  --          ideal     4            --           --
top_placement_trials, 12       divot_me    clock tree      -661.8    -1,732,237  -1.9      24           --           --
top_route_1                    divot_me    GDS             -263.9    -690,701    +0.8      8            0            162,441
top_route_2                    divot_me    GDS             -242.0    -123,497    +4.5      19           0            --
utilization_slvt_3             divot_tile  GDS, views      +8.0      0           +5.8      0            0            12,691 (60%)
utilization_slvt_3             divot_me    detailed route  -390.7    -936,861    +2.3      11           0            180,291
landing_3                      divot_tile  GDS, sign-off   +19.2     0           +7.1      0            0            60.6%
landing_3                      divot_me    GDS             -347.0    -833,708    +0.8      17           0            --
top_route_3, crosstalk off     divot_me    GDS             +1.0      0           +14.0     19           0            --
top_route_3, final             divot_me    GDS             +3.6      0           +5.2      19           0            179,541
top_signoff_1                  divot_me    GDS, sign-off   +18.0     0           +6.2      19           0            180,314
top_signoff_2, 718d97b         divot_me    GDS             +0.9      0           +5.1      11           0            181,075
top_signoff_2, 392b91e         divot_me    GDS, sign-off   +18.4     0           +5.0      11           0            181,075
top_signoff_3, 81253d1         divot_me    GDS, sign-off   +17.8     0           +3.4      11           0            180,967
top_signoff_4, 81253d1         divot_me    GDS, sign-off   +17.8     0           +3.4      11           0            180,967
prefetch_faults, 19d826f       divot_me    RTL, bench      --        --          --        --           --           --
top_route_4, f0b6a29           divot_me    GDS             -34.7     -11,814     +1.6      17           0            --
top_route_4, a11c922           divot_me    GDS             -29.7     -212        +5.8      37           0            --
top_route_4, e20a2ab           divot_me    GDS             +0.1      0           +5.8      37           0            180,192
top_route_4, ec59e76           divot_me    GDS             +1.4      0           +5.2      29           0            180,174
top_signoff_5, tile            divot_tile  GDS, sign-off   +57.3     0           +11.5     0            0            12,715 (60%)
top_signoff_5, ec59e76         divot_me    GDS, sign-off   +21.4     0           +3.6      29           0            180,174
top_signoff_5, 9ec1a25         divot_me    GDS, sign-off   +21.5     0           +5.1      29           0            180,174
top_signoff_6, f0e169d         divot_me    GDS, sign-off   +21.5     0           +5.1      29           0            180,174
top_revb_1, rev A layout       divot_me    GDS, sign-off   -44.4     -1,072      +5.1      29           0            180,174
top_revb_1, 0aab43e            divot_me    GDS, sign-off   +15.0     0           +1.1      --           0            180,183
interface_faults, cd5f236      divot_me    RTL, bench      --        --          --        --           --           --
top_signoff_7, c5a1614         divot_me    GDS             +4.27     0           +5.02     27           0            180,320
top_signoff_7, 911c683         divot_me    GDS, sign-off   +20.9     0           +2.0      27           0            180,321
top_revb_2, 911c683            divot_me    GDS, sign-off   +21.0     0           +4.3      --           0            --
top_signoff_8, adcca7d         divot_me    GDS, sign-off   +20.9     0           +1.3      27           0            180,321
top_revb_3, adcca7d            divot_me    GDS, sign-off   +21.0     0           +1.4      --           0            180,374
top_signoff_9, a1f90f2         divot_me    GDS, sign-off   +17.9     0           +5.4      22           0            180,228
top_revb_4, a1f90f2            divot_me    ECO (flow)      +1.08     0           +5.41     --           0            --
tile_signoff_3, 1fcb989        divot_tile  GDS, sign-off   +57.3     0           +11.5     0            0            12,781 (60%)
top_signoff_10, 1fcb989        divot_me    GDS, sign-off   +18.8     0           +5.4      22           0            180,192
top_revb_5, 1fcb989            divot_me    ECO, partial    +18.8     0           +4.5      --           0            180,223
=============================  ==========  ==============  ========  ==========  ========  ===========  ===========  ==================================

Slack of tile_signoff_2, top_signoff_1, top_signoff_2 (392b91e), top_signoff_3, top_signoff_4, top_signoff_5, top_signoff_6, top_revb_1, top_signoff_7 (911c683), top_revb_2, top_signoff_8, top_revb_3, top_signoff_9, tile_signoff_3, top_signoff_10 and top_revb_5 (partial run) is the sign-off command's; the other rows give the
flow's own extracted or estimated timing. tile_route_1's sign-off run read
+65.6 ps setup and +12.3 ps hold.

(1) Trial 10 changed only the through-bus; its middle segment went from -459 to
+92 ps at global route, and the rest of the design was as in trial 4.
