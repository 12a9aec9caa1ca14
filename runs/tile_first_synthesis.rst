Tile: first synthesis and the choice of SAD_COLUMNS
===================================================

The first full-size synthesis of ``divot_tile`` at 709 ps, slow corner, LVT and
RVT cells, with ``SAD_COLUMNS`` = 16, gave 33,915 cells, 8,117 of them
registers, and 10,942 um2 of cell and SRAM area. The specification sets
``SAD_COLUMNS`` within 8 to 16 to the value whose tile comes nearest 36,000
cells. The count grows with the column count, and 16 is the largest value, so
16 is the nearest and stays.

An earlier synthesis with RVT cells alone gave 39,766 cells and missed the
clock by 41 ps in the absolute-difference stage (current-row register with a
fanout of 16, the 9-bit subtract and sign XOR, one 3:2 level). Mixing LVT
cells met the estimate, and placement then adds SLVT only on late paths.

Synthesis excerpt::

    [FLOW-040] 33915 cells, 8117 of them registers, area 10941.8; the clock of
    709 ps is missed by 11 ps, by an estimate of the layout

======================  ===========  ===========
Figure                  RVT only     LVT and RVT
======================  ===========  ===========
Cells                   39,766       33,915
Slack at synthesis      -41 ps       -11 ps (layout estimate)
======================  ===========  ===========

Not run here: the top's synthesis with the real window cache (see the top's
placement records).
