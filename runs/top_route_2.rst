Top: refill stage per half, landing run
=======================================

The routed top of ``top_route_1`` failed setup first on the refill beat
register at the east edge driving the south-west tile, 600 um away (-263.9 ps),
and then on ``m_axi_rvalid`` and ``rowdone_valid``, which fanned out before
their first register. Commit fea6805 registers the beat once more for each half
of the block and takes the R-channel and row-done inputs into edge registers;
the bench still measures 16.00 cycles a pass at latency 17. The top was then
rebuilt from synthesis by the landing checks on a clean clone of commit
419be7f, on four threads, in 632 s for the top's flow.

=========================================  ===========  ===========
Routed, SS setup by group (ps)             top_route_1  This run
=========================================  ===========  ===========
Worst slack                                -263.9       -242.0
Total negative slack                       -690.7 ns    -123.5 ns
block_in                                   -40.1        -24.7
recon_in                                   -39.1        -77.3
recon_middle (through-bus middle segment)  -251.2       -242.0
recon_out                                  -103.0       +7.9
memory_in                                  -198.8       -127.9
memory_out                                 -113.9       -13.4
results_in (``res_ready``)                 -171.9       -120.6
results_out                                +21.4        +26.8
Hold, FF                                   +0.8         +4.5
Router violations                          0            0
Global-route overflow                      8            19
SLVT share (own check)                     43.3%        43.5%
=========================================  ===========  ===========

The refill path left the top of the list, and the total negative slack fell to
a fifth. What remains is led by the through-bus middle segment, which meets
at placement and global route but loses about 340 ps once the tree's spread
and the routed coupling of its 512 parallel wires are in; ``res_ready`` into
the result queue's output register; and the memory-port inputs, whose rev A
pins on the north edge are about 170 um of wire over the fourth north tile from
their registers. The equivalence of the routed netlist to the RTL passed in
the same run.

Not run: the sign-off command as a whole on the top.
