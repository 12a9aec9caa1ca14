Faults at the ports: restore race, arbiter runs, picture size, ARVALID, AHB write data
=======================================================================================

Seven faults were reported against the RTL at 6966637, its constraints and
one landing check. Five needed RTL changes, so the top was laid out again
(``top_signoff_7``) and rev B made again by its ECO on the new layout
(``top_revb_2``). The tile's RTL did not change.

RTL faults and the runs that show them
--------------------------------------

Each bench step below was run on the RTL at 6966637 and on the changed RTL,
through the sign-off command's bench check. On the old RTL each failed
with the line shown; on the new RTL all twelve runs pass (bench check, 125
s, commit cd5f236). A copy of the new RTL with one old file put back fails
only that file's step, except that the old window cache also fails
``edges``, ``backpressure`` and ``resets`` through the check of every burst
against the picture of the last list switch.

============================  ================================================================
Fault, run                    Failure on the RTL at 6966637
============================  ================================================================
Restore race, ``rowdone``     ``restore race, message taken at edge 1 of the write, which was
                              captured at edge 0 and done at edge 21: register 0e4 reads
                              004d003a, expected 004d0040``
Arbiter, ``workload``         ``1920x48 picture, block row 0, 22 to 22 passes a position,
                              memory latency 150: cb_ready held rows back 20 times, 172
                              cycles in all, longest 23 cycles at block (16,0), 16.065 cycles
                              a pass``
Picture size, ``resize``      ``read of buffer 0 memory tile 125 lies outside the 128x41
                              picture of the last list switch (24 tiles), PIC_SIZE now
                              4000x1548``
ARVALID, ``resets``           ``m_axi_arvalid 1 at clk edge 1 with rst_n low``
============================  ================================================================

The restore race takes the last row-done message of buffer 9 (tag 77, 64
rows) at 48 points around the BUF_ROWS[9] write of 58 rows. A probe inside
the design, not kept, saw the message reach the table before the write 17
times, in the same cycle 5 times and after it 26 times, at seed 1 and the
nominal clocks.

The arbiter's fault showed less than reported with the load as described
(22 to 26 passes a position, 120 cycles of latency): the old RTL stalled 3
cycles on a whole 1920 x 48 picture (16.000 cycles a pass) and 31 cycles on
160 x 64 (16.032). With 22 passes a position and 150 cycles of latency, the
least that the specification's throughput budget covers, the first block
row of 1920 x 48 stalled 17 to 22 times at seeds 1 to 3. That step leads the
new part of the workload run, followed by the whole 160 x 64 picture. The
whole 1920 x 48 picture (about 140,000 cycles) was left out to keep the run,
which the gate-level and mutation checks repeat, short; it passed at 16.000
on the new RTL.

The AHB slave's fault needs a fall of ``hresetn`` that flip-flops see
differently at one edge, which a zero-delay simulation cannot give. The
proof ``ahb_write_data`` (``make formal-ahb_write_data``) stands for it. On
the old slave ABC PDR returned FAIL at step 12 (``req`` rises with data
0x00000000 for a write of 0x40000000); on the new slave it returns PASS in
about 2 s. Its task ``late``, in which the slave may miss the fall at the
next edge as well, fails on both, as it must.

Constraints and the landing check
---------------------------------

``res_ready`` keeps 38% in rev B, and the rev B configuration bounds only the
``res_`` outputs at 50%. The rev B stage's two ``res_ready`` steps (hold
buffers taken out, four loads moved) left the stage; they stand in
``eco/revb_res_ready_50.tcl`` as they ran at 6966637.

The landing's slack steps now read one exact line each. On a report with
``worst slack min 5.10`` and ``worst slack min at the slow corner -3.00``::

    worst slack min: 5.10 ps                             exit 0  (me_hold)
    worst slack min at the slow corner: -3.00 ps         exit 1  (me_hold_slow)
    0 lines 'worst slack min' in broken.rpt              exit 1  (a line without a value)

Closure changes that followed
-----------------------------

The new RTL, laid out as before, left the rev B stage at -28.3 ps on three
endpoints behind ``m_axi_arready`` (``arvalid_q``, ``fifo_count[0]`` -23.1,
``fifo_count[2]`` -6.5), where synthesis had mapped the count update eight
gates deep after the ready. The ECO may not restructure, so the read address
channel now forms the count and valid bit for both outcomes of the handshake
and picks one with it (c5a1614). Rebuilt from that RTL, the rev B stage read
+0.60 ps. Synthesizing the whole top against the rev B budgets instead gave
-58.9 ps at the rev B stage, on other paths, and was dropped.

``m_axi_arvalid``'s new path from ``rst_n`` failed the shift mode's timing in
a partial sign-off run (``rst_n to m_axi_arvalid``, -3.56 ns at SS), since
the shift port budget is 4 ns and ``rst_n``'s bound one core period. The
shift constraints now bound that path by the shift period. The crossing
check passed with the pin gate (9 of 9 items).

The rev B goal is 4% of the new rev A layout's 70,658 instances other than
fill and tap cells, 2,826.
