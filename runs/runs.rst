Runs
====

One row for each run that decided something. Slack in ps at SS (setup) and FF
(hold); area is standard cells and macros.

=============================  ==========  ==============  ========  ==========  ========  ===========  ===========  ==================================
Run                            Level       Stage reached   WNS       TNS         Hold      Overflow     Router DRC   Area (um2)
=============================  ==========  ==============  ========  ==========  ========  ===========  ===========  ==================================
tile_first_synthesis           divot_tile  synthesis       -11       --          --        --           --           10,942
tile_route_1                   divot_tile  GDS, sign-off   +7.4      0           +6.9      0            0            12,855 (68%)
top_placement_trials, 4        divot_me    global route    -487.8    -528,600    ideal     4            --           --
top_placement_trials, 10       divot_me    global route    -459 (1)  --          ideal     4            --           --
top_placement_trials, 12       divot_me    clock tree      -661.8    -1,732,237  -1.9      24           --           --
=============================  ==========  ==============  ========  ==========  ========  ===========  ===========  ==================================

(1) Trial 10 changed only the through-bus; its middle segment went from -459 to
+92 ps at global route, and the rest of the design was as in trial 4.
