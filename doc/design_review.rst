======================
Divot-ME design review
======================

The plan was reviewed before design work by working concrete cases through it. The first review read
it in three passes, for ordinary operation (O), limits, errors and mode changes (L), and budgets
(B). A second review of the corrected plan found six more cases (R1 to R6). Every finding below has
been fixed in Divot-ME specification. The fix of B2 is shown for rev B by the rev B ECO's sign-off
run.

Bench runs are ``+test=NAME`` of ``tb/divot_tb.sv``: ``workload``, ``edges``, ``lists``,
``rowdone``, ``backpressure``, ``through_bus``, ``ahb``, ``resets`` and ``reset_min``. All nine pass
on the present RTL. The bench counts a block as accepted when its fourth row is taken, because up to
three rows enter before the accept. The ``resets`` and ``reset_min`` runs accept ERROR for an access
that starts up to about 4 ``hclk`` cycles plus 2 ``clk`` cycles after the core domain leaves reset,
so they check that bound one ``hclk`` cycle more loosely than Divot-ME interface, Concurrent
requests, states it. Physical runs are recorded in ``runs/`` with their figures, and a finding whose
run is not yet recorded there is not yet covered.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - A B-block with an L0 center at dy = -32 and an L1 center at dy = +32 needs 80 rows, which
       no 64-row window holds, so it is never accepted and ``cb_ready`` stays low. A block at
       x = 0 with center (-8, 0) reads pixels left of the picture.
     - serious
     - The spine clamps each center to the window. Edges are padded by clamping the row and
       replicating the edge pixel.
     - ``edges``
   * - O2
     - Buffer 5 holds a finished picture (1,088 rows counted). Reused for a picture still being
       reconstructed, its refill of rows 0 to 7 passes the old count at once and loads stale
       pixels.
     - serious
     - Picture tags in row-done messages and list entries. A new tag restarts the count.
     - ``rowdone``, with the assertion that no burst reads unreleased rows
   * - O3
     - With no block position in ``cb_``, the spine cannot tell a new block step from another
       pass at the same position, so it cannot slide the windows.
     - serious
     - ``cb_`` carries the block position and a picture-start flag.
     - ``workload`` and ``backpressure``, with varying passes a position
   * - O4
     - A row turn reloads 4,096 beats. Whole-beat writes never find a free bank, and credits
       against a one-burst buffer allow 64 beats in flight, about 0.45 beats a cycle at 141
       cycles of latency.
     - serious
     - Landing buffer written a group a cycle and driving ``rready``, window slots as credits,
       next row's first pairs loaded beyond the right edge, row-turn stall stated.
     - ``workload`` (16.00 cycles a pass, row-turn stall 0), ``backpressure``
   * - O5
     - With both through-bus stages gated by ``recon_in_valid``, a lone beat stays in the second
       stage until the next valid beat, so its latency is not two cycles.
     - serious
     - Valid bits ungated. The second stage is gated by the first stage's valid bit.
     - ``through_bus``
   * - L1
     - A core reset alone clears all row counts, so refills of finished references are never
       released and the first block after the reset waits for ever.
     - serious
     - Complete flag in each list entry, and BUF_ROWS writes restore a buffer's count.
     - ``resets``, core reset in mid-picture with restore
   * - L2
     - With synchronous resets, ``cb_ready``, ``rowdone_ready`` and ``m_axi_arvalid`` stay high
       until the first edge in reset, so a transfer enters logic that is being reset. The kit
       has no scan flip-flop with an asynchronous reset.
     - serious
     - Every ready and valid output gated by its domain's reset, minimum reset lengths in both
       clocks, plain synchronizer flip-flops held inactive in shift.
     - ``resets``, ``reset_min``, and the scan shift checks of the stitched netlists
       (``checks/``)
   * - L3
     - One beat carries two group columns, but a 16-column window sliding one column a step has
       one free slot. Half of every burst is dropped, and a step costs 512 beats, 133% of the
       port at 24 passes.
     - serious
     - 14 searched and 2 landing columns, sliding one pair every second step (256 beats a step).
     - window-cache message model (``make model``), ``workload``
   * - L4
     - Lists written over AHB act at whatever block is passing, so blocks of picture N are
       searched and reported with the reference indices of picture N+1.
     - serious
     - Double-buffered lists switched at the picture-start block, each pass tagged with its set.
       A set of more than eight pictures holds the picture start.
     - ``lists``, with lists written during the last block row and a set of nine pictures
   * - B1
     - A 70 um spine puts the busiest cut near 86% of the usable tracks, before local nets and the
       rev B ECO.
     - serious
     - 99.9 um spine, planned at 64% of the busiest cut.
     - ``runs/top_signoff_2.rst``: 68.0% of the tracks left after the reserve at the busiest cut of
       the routed top, and no router markers. The global route leaves overflow on 11 gcell edges.
   * - B2
     - Memory-port registers 190 um from the east edge miss the rev B budget (48% of 709 ps left)
       by up to 41 ps, and rev B may not move them.
     - serious
     - Rev A pins above the fourth north tile, registers and slices within 40 um of the middle of
       the east edge.
     - ``runs/top_signoff_2.rst``: the rev A memory port meets setup when routed (+45.1 ps in,
       +22.2 ps out, flow). ``runs/top_revb_1.rst``: the rev B ECO moves the pins beside the
       registers without moving a register, and the rev B top meets the 52% budget at sign-off.
   * - B3
     - A first through-bus stage 200 um from the west edge misses the 45% input budget by up to
       60 ps, since its clock gate's enable setup and leaf buffers use up the segment.
     - serious
     - First stage within 50 um of the west edge, second about 150 um from the east edge.
     - ``runs/top_signoff_3.rst``: after the ECO stage the routed middle segment at +23.7 ps and
       ``recon_in_`` at +42.7 ps (flow), with the second stage's registers within the port skew
       limit at sign-off, and flat timing at +17.8 ps setup at SS.
   * - B4
     - A 150 x 125 um tile comes out near 52 to 57% utilization instead of 62%.
     - minor
     - Outline set from the synthesized area at 62%, now 164.0 x 116.6 um.
     - ``flow/check_floorplan.tcl``, ``runs/landing_3.rst``: 60.6% on the routed tile (own
       check, 62% within 2 points).
   * - B5
     - The east edge's pins fit only on two layers.
     - minor
     - Side pins on M4 and M6, 30 um kept free for rev B.
     - ``flow/check_floorplan.tcl``
   * - R1
     - Slots chosen by a pair's column within its row collide at a row turn when the width is not
       a multiple of 256 pixels. At 320 pixels the last block reads pairs 6 to 9 in slots 6, 7, 0
       and 1, where the next row's pairs 0 and 1 must go, so nothing of the next row can be
       loaded ahead.
     - serious
     - Running pair index across rows, with the slot base sent with each pass.
     - ``workload`` (width not a multiple of 256 pixels), ``backpressure`` (slot base changing from
       row to row)
   * - R2
     - The switch copies the shadow lists as they stand, so a picture-start block that arrives
       while software is still writing them runs with a mixed set (new L0 entries with the old L1
       length, for example).
     - serious
     - COMMIT bit. A picture-start block waits for it, and the switch clears it.
     - ``lists``
   * - R3
     - With ``hresetn`` passed through a synchronizer, the slave stays in reset two cycles after
       the bus has left it. An address phase in the first cycle after release, which AHB-Lite
       allows, is lost while the master sees it complete, also when the bus HREADY comes from
       another slave.
     - serious
     - ``hresetn`` resets the address capture and ``ahb_hreadyout`` directly, ``ahb_hreadyout`` is
       1 in reset, and the data phase is extended until the core transfer ends.
     - ``ahb``, ``resets``, ``reset_min``
   * - R4
     - Padding by pixel clamps alone leaves the group address unclamped. A pass at the left edge
       with g0 = -1 reads the slot left of column 0, which holds another column or nothing.
     - serious
     - Group columns clamped to the picture, a repeated group read once, out-of-picture groups
       replaced by the edge pixel.
     - ``edges``
   * - R5
     - Vectors relative to the clamped center, with the rate from that center, mislead mode
       decision. An L1 center of dy = +40 clamped to +24 reports dy = 0 for a candidate at +24,
       and the rate favors candidates near the clamped center over the predictor.
     - serious
     - Vectors are absolute displacements, and the rate uses the supplied center.
     - ``edges``, and all runs against the reference model
   * - R6
     - Outputs gated by the raw reset pin change between clock edges, and at release they open
       two edges before the synchronized logic leaves reset, so a transfer can enter logic still
       in reset.
     - serious
     - Assertion and release both synchronized. The logic and every ready and valid gate take the
       same registered reset.
     - ``resets``, ``reset_min``

The SRAM read with alignment (about 650 of 709 ps, estimate) and the 16-to-2 compression on RVT were
found tight but not shown to fail. The tile now registers the read data before the alignment and
splits the compression over two stages. Its pipeline is 11 edges long, and the ``workload`` run
measured a result latency of 17 edges of the 18 allowed.


Model counterexamples
=====================

The window cache's protocol models found three faults in the design as first written, and the
pipeline model fails on two unsafe forms of the accept bypass (Divot-ME specification, Protocol
models). No bench run reproduces any of the three faults.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Counterexample
     - Model
     - Bench run
   * - Stale mark lost at the switch
     - messages
     - None. ``rowdone`` reuses buffer 5 with a new tag while its old picture is resident and in no
       list, but never lists the old tag again.
   * - Stale check against the scoreboard's tag
     - messages
     - None. ``resets`` restores only buffer 2 after the core reset and sends no row-done message
       of tag 0 for the picture loaded from its complete entry.
   * - Lane running past the window
     - pipeline
     - None. Every run sends blocks in raster order, so the block position never jumps.
   * - A pass accepted on a pair that is not valid, with ``pos_ready`` formed without the position
       compare or with the next position answered from the window's ready bit
     - pipeline
     - ``edges``, ``rowdone`` and ``backpressure``. On a copy of the RTL with either change they
       report wrong results at the first block of a block row, while ``workload`` and ``lists``
       still pass.
