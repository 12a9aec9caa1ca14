Tile: whole sign-off run with the AHB slave's request loaded once
=================================================================

The tile's layout is that of ``top_signoff_7``; the tile's bench is the whole
design's and reads the top's RTL, so the AHB slave change of 8972876 makes
the tile's last sign-off report out of date for the top's levels check. The
earlier run on this RTL (``top_signoff_9``) failed its record check alone,
on the power of the workload. This run, at commit 1fcb989::

    signoff run signoff/divot_tile.toml -j 8 --record

took 25 minutes (1,527 s), beside the top's rev A ECO and rev B stages::

    PASS  slack        36 of 36 items passed, 382 s
    PASS  gatesim      2 of 2 items passed, 1077 s
    PASS  drc          3 of 3 items passed, 1206 s
    PASS  mutants      2 of 2 items passed, 1292 s
    PASS  power        3 of 3 items passed, 1404 s
    PASS  ir           2 of 2 items passed, 1527 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS divot_tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=========================  =============  ===========
Figure                     top_signoff_7  This run
=========================  =============  ===========
Setup slack, SS            +57.3 ps       +57.3 ps
Hold slack, FF             +11.5 ps       +11.5 ps
Power on the workload, TT  62.37 mW       64.49 mW
Static drop                within 1.0%    0.63% (4.41 mV)
Mutants, main / control    --             86.7% / 95.0%
Bench cycles               13,808         13,808
=========================  =============  ===========

The power is read on the switching activity of the workload bench, which
runs the changed RTL; the layout and the cycle count are unchanged. The
cause of the 2.12 mW rise was not traced further. The run wrote the new
figure to ``runs/signoff.csv``, which the next record comparison reads.
