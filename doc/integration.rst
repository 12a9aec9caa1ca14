============================
Divot-ME integration notes
============================

Divot-ME is delivered as one hardened top level, ``divot_me``, holding eight placements of one
hardened tile, ``divot_tile``. It is delivered in two revisions that differ only in the memory
port's pins and the budgets of the ``res_`` outputs and the ``m_axi_`` port, because the top-level
floorplan's rev B awaits the NoC bridge's approval. Ports and registers are given in Divot-ME
interface, and the design in Divot-ME specification.


Hand-off views
==============

The Makefile builds these views from a clean checkout (``make tile-views tile-handoff`` for the
tile, ``make me-views`` and ``make me-revb-views`` for the top, into ``build/me/views/A`` and
``build/me/views/B``). Tool versions and which tool runs each step are listed in Tools (Steps and
tools; Versions), the README of ``tools/``.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - View
     - ``divot_tile``
     - ``divot_me``
   * - routed database
     - one, shared by both revisions
     - rev A (``7_eco``), and rev B from the ECO (``8_revb``)
   * - GDS
     - one
     - rev A and rev B, merged with the tile
   * - LEF abstract
     - one
     - rev A and rev B
   * - Liberty timing model
     - SS, TT and FF, each written alone
     - SS, TT and FF, rev A and rev B, each written alone
   * - netlist
     - one
     - rev A and rev B
   * - SPEF
     - one, for every corner
     - rev A and rev B, one a corner
   * - SDC
     - ``func`` and ``shift`` as committed
     - ``func`` as read with each revision's budgets, and ``shift`` as committed
   * - ECO script
     -
     - rev A to rev B (``flow/me/8_revb.tcl``)

The SRAM has only a typical Liberty view, so SRAM timing in these views is derated by 10% and is an
estimate. Each corner's timing view is written on its own, so that the fast view does not take the
slow corner's clock-to-output, and from constraints without the input driver, which the model would
count into every arc. The kit has one set of extraction rules, so the SPEF is the same at every
corner. The top's models are written with the layout's timing settings, which take late data 5%
slower than the sign-off timer does, so they are that much pessimistic. The models leave out the
exceptions with ``-to`` or ``-through`` (the clock-crossing bounds inside the block and the setup
false path to ``scan_out``), which the tool reports when it writes them.


Port budgets
============

A budget is the input or output delay at the port as a share of its clock's period, counted from the
mean clock arrival at the design's registers. Each port group is closed against these at SS.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 15 15 15 15

   * - Prefix
     - Side
     - Clock
     - Rev A
     - Rev A (ps)
     - Rev B
     - Rev B (ps)
   * - ``cb_``
     - west
     - ``clk``
     - 40%
     - 284
     - 40%
     - 284
   * - ``recon_in_``
     - west
     - ``clk``
     - 45%
     - 319
     - 45%
     - 319
   * - ``recon_out_``
     - east
     - ``clk``
     - 45%
     - 319
     - 45%
     - 319
   * - ``res_`` outputs
     - east
     - ``clk``
     - 38%
     - 269
     - 50%
     - 355
   * - ``res_ready``
     - east
     - ``clk``
     - 38%
     - 269
     - 38%
     - 269
   * - ``m_axi_``
     - north (A), east middle (B)
     - ``clk``
     - 40%
     - 284
     - 52%
     - 369
   * - ``rowdone_``
     - south
     - ``clk``
     - 45%
     - 319
     - 45%
     - 319
   * - ``ahb_``
     - south
     - ``hclk``
     - 50%
     - 1,250
     - 50%
     - 1,250

In ``shift`` mode each port gets 40% of the 10 ns period. The loop filter's through-bus keeps its
fixed latency of two cycles at its owner's budgets. The ``res_`` outputs meet the rev B budget of
50% in both revisions. Mode decision must drive ``res_ready`` within 38% of the period in both.


Reset sequencing
================

Both resets may be asserted and released in any order, but each must be held for at least 32 ``clk``
cycles and 8 ``hclk`` cycles with both clocks running (Divot-ME interface, Resets). The interconnect
behind the memory port takes ``rst_n`` as its ARESETn. The encoder core's current-block source and
result sink, and the sibling cores' row-done source, must be reset with ``rst_n`` or must restart
their streams at a block's first row and a fresh message after it. The AHB master is reset with
``hresetn``.

At power-up both resets are asserted together. After that the core domain's reset may also be used
alone, and software then restores the state as below.


Software sequence
=================

After both resets:

#. Write PIC_SIZE, LAMBDA, and MARGIN if it is not 8.
#. Write BUF_BASE for each picture buffer in use.

For each picture:

#. Wait until STATUS.commit_pending is 0, which means the previous commit has been switched in.
#. Write LIST_LEN and the L0 and L1 entries of the picture's lists, with the complete flag set on
   every reference whose rows are all final.
#. Write COMMIT = 1. The design checks the lists in the 16 ``clk`` cycles after the write, and
   ignores list writes until the switch or until the check refuses the lists. Read STATUS at least 16 ``clk`` cycles after the write has
   completed. If list_error is 1 and commit_pending 0, the commit was refused, and the lists must
   be corrected and committed again.
#. The encoder then sends the picture's first block with ``cb_pic_start``. It waits at the spine
   until the commit has been switched in.

The next picture's lists can be written as soon as commit_pending reads 0 again, while the current
picture is still being searched. PIC_SIZE and LAMBDA may only change between pictures, while no
block is in flight. A buffer's BUF_BASE may only change while neither list set names it.


Restore after a core reset
==========================

A reset of the core domain alone returns the registers to their reset values and empties the tiles,
the scoreboard and the windows. The first block after the reset waits for a commit, as a
picture-start block does. Software restores the state before the encoder resumes:

#. Read STATUS until the access ends with OKAY, which shows that the core domain has left reset.
#. Rewrite PIC_SIZE, LAMBDA, MARGIN and the BUF_BASE registers.
#. Write BUF_ROWS with the current tag and completed row count of every buffer whose picture is
   being reconstructed or is a reference.
#. Write the lists of the picture to be resumed, with complete flags on the finished references,
   and commit them.
#. The encoder restarts that picture from block (0, 0) with ``cb_pic_start``.

Row-done messages may keep arriving during step 3. A message or BUF_ROWS write with the entry's tag
raises the count and never lowers it, and one with another tag replaces the entry. A message and a
write that reach the entry in the same cycle take effect in that order. A write that restores a
count can meet a later message of the same picture in either order, and the larger count stands. A
BUF_ROWS count that is too low only delays refills until the next message, but a stale tag holds
them until the tag matches, so only the buffer's current tag is written. An entry left at its reset
values releases no refill of a picture that is not marked complete until the next message for that
buffer arrives.


Rev A and rev B
===============

Rev A has the ``m_axi_`` pins on M7 on the north edge above ``u_tile3``. Rev B has them on M4 and M6
in the middle 30 um of the east edge, which rev A keeps free. All other pins, the outline, the clock
tree and the RTL are the same in both, and both use the same tile. The rev B top is made by an ECO
script on the routed rev A top, proved equivalent to the RTL and signed off against the rev B
budgets. The parent floorplan takes whichever revision its NoC bridge placement needs.
