===================
Divot-ME interface
===================

Divot-ME is reached through the ports of ``divot_me`` and its register map, and its hardened
partition ``divot_tile`` through the tile ports below. The design behind them is described in
Divot-ME specification. Every top port is in the core domain (``clk``, ``rst_n``) except ``ahb_``
(``hclk``, ``hresetn``) and ``scan_``. A valid/ready transfer takes place at a rising clock edge at
which both are high. A sender that raises valid keeps it high, with its other signals stable, until
the transfer. Port timing budgets are given in Divot-ME integration notes, Port budgets.


Top ports
=========

Clocks, resets and scan
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 16 6 7 10 12 49

   * - Name
     - Dir
     - Width
     - Clock
     - Reset value
     - Timing and protocol
   * - ``clk``
     - in
     - 1
     -
     -
     - core clock, 709 ps in ``func``, 10 ns in ``shift``
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     -
     - core reset, active low, asynchronous to both clocks at the pin. Also the memory port's
       ARESETn.
   * - ``hclk``
     - in
     - 1
     -
     -
     - fabric clock, 2.5 ns in ``func``, 10 ns in ``shift``. It may stop between accesses while
       neither reset is asserted.
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     -
     - fabric reset, active low, asserted asynchronously and released synchronously to ``hclk``
   * - ``scan_en``
     - in
     - 1
     - both
     -
     - 0 in ``func``, 1 in ``shift``
   * - ``scan_in``
     - in
     - 17
     - both
     -
     - chains 0 to 15 in ``clk``, chain 16 in ``hclk``
   * - ``scan_out``
     - out
     - 17
     - both
     - 0
     - chains 0 to 15 end on their fourth tile chain and chain 16 is tied low in the RTL, until
       the chains are stitched

Current block
-------------

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 8 10 47

   * - Name
     - Dir
     - Width
     - Clock
     - Reset value
     - Timing and protocol
   * - ``cb_valid``
     - in
     - 1
     - ``clk``
     -
     - a row is offered
   * - ``cb_ready``
     - out
     - 1
     - ``clk``
     - 0
     - registered
   * - ``cb_data``
     - in
     - 128
     - ``clk``
     -
     - 16 pixels, pixel k (0 leftmost) at bits 8k+7 to 8k
   * - ``cb_first``
     - in
     - 1
     - ``clk``
     -
     - row 0 of a block
   * - ``cb_last``
     - in
     - 1
     - ``clk``
     -
     - row 15 of a block
   * - ``cb_pic_start``
     - in
     - 1
     - ``clk``
     -
     - with ``cb_first``, the first block of a picture (list switch)
   * - ``cb_block_x``
     - in
     - 8
     - ``clk``
     -
     - block column in groups of 16 pixels, with ``cb_first``
   * - ``cb_block_y``
     - in
     - 8
     - ``clk``
     -
     - block row (16 rows each), with ``cb_first``
   * - ``cb_center_l0_x``, ``cb_center_l0_y``
     - in
     - 10 each
     - ``clk``
     -
     - L0 search center, signed integer pixels relative to the block, with ``cb_first``
   * - ``cb_center_l1_x``, ``cb_center_l1_y``
     - in
     - 10 each
     - ``clk``
     -
     - L1 search center, the same

A block is exactly 16 rows, ``cb_first`` on the first and ``cb_last`` on the 16th. Fields other than
``cb_data`` and ``cb_last`` are sampled with the first row. Rows after the first may come with gaps.
The blocks of a picture come in raster order, each position at least once, with all passes of a
position one after another. The first block of a picture is block (0, 0) and carries
``cb_pic_start``. A block lies inside the picture (16 ``cb_block_x`` below the width and 16
``cb_block_y`` below the height). Any other order is outside this interface.

Until the design has accepted a block, it may take up to three of its rows and then hold
``cb_ready`` low while it waits for the windows, a result entry or a list switch. Once the block is
accepted, ``cb_ready`` stays high until its 16th row is taken. With the windows ready and a result
entry free, another pass at the same position and the next block in raster order are accepted on
the second edge after their first row is taken, so such blocks can follow each other at one row a
cycle. A block at any other position is accepted no earlier than the fifth edge after its first row
is taken.

Through-bus
-----------

.. list-table::
   :header-rows: 1
   :widths: 20 6 7 8 12 47

   * - Name
     - Dir
     - Width
     - Clock
     - Reset value
     - Timing and protocol
   * - ``recon_in_valid``
     - in
     - 1
     - ``clk``
     -
     - no ready
   * - ``recon_in_data``
     - in
     - 512
     - ``clk``
     -
     -
   * - ``recon_out_valid``
     - out
     - 1
     - ``clk``
     - 0
     - ``recon_in_valid`` two cycles later
   * - ``recon_out_data``
     - out
     - 512
     - ``clk``
     - not reset
     - ``recon_in_data`` of a valid beat two cycles later, held while valid is low, except at the
       third and fourth ``clk`` edges after ``rst_n`` falls

The latency is two cycles for each beat, whether beats are isolated or back to back.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 30 6 7 8 10 39

   * - Name
     - Dir
     - Width
     - Clock
     - Reset value
     - Timing and protocol
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - 0
     - a result is offered
   * - ``res_ready``
     - in
     - 1
     - ``clk``
     -
     -
   * - ``res_l0_valid``, ``res_l1_valid``
     - out
     - 1 each
     - ``clk``
     - not reset
     - the list had at least one entry for this pass
   * - ``res_l0_mv_x``, ``res_l0_mv_y``, ``res_l1_mv_x``, ``res_l1_mv_y``
     - out
     - 10 each
     - ``clk``
     - not reset
     - best vector, signed integer pixels, absolute displacement from the block
   * - ``res_l0_ref_idx``, ``res_l1_ref_idx``
     - out
     - 4 each
     - ``clk``
     - not reset
     - position of the winning picture in its list
   * - ``res_l0_cost``, ``res_l1_cost``
     - out
     - 17 each
     - ``clk``
     - not reset
     - SAD plus rate of the winner

There is one result for every accepted block, in acceptance order. The fields are valid with
``res_valid``. A list with no entries gives list-valid 0 and all its other fields 0. The search,
cost and tie rules are given in Divot-ME specification, Search pass and cost, and Merge and result
queue. While ``res_ready`` is high from the edge that takes a block's 16th row, ``res_valid`` for
that block rises at most 18 ``clk`` edges after that edge. At most four accepted blocks hold a
result entry, and no block is accepted without one.

Memory port
-----------

.. list-table::
   :header-rows: 1
   :widths: 20 6 7 8 12 47

   * - Name
     - Dir
     - Width
     - Clock
     - Reset value
     - Timing and protocol
   * - ``m_axi_arvalid``
     - out
     - 1
     - ``clk``
     - 0
     -
   * - ``m_axi_arready``
     - in
     - 1
     - ``clk``
     -
     -
   * - ``m_axi_araddr``
     - out
     - 40
     - ``clk``
     - not reset
     - byte address, 256-byte aligned
   * - ``m_axi_arlen``
     - out
     - 8
     - ``clk``
     - 7
     - always 7 (8 beats)
   * - ``m_axi_arsize``
     - out
     - 3
     - ``clk``
     - 5
     - always 5 (32 bytes)
   * - ``m_axi_arburst``
     - out
     - 2
     - ``clk``
     - 1
     - always 1 (INCR)
   * - ``m_axi_rvalid``
     - in
     - 1
     - ``clk``
     -
     -
   * - ``m_axi_rready``
     - out
     - 1
     - ``clk``
     - 0
     - may be low in any cycle out of reset
   * - ``m_axi_rdata``
     - in
     - 256
     - ``clk``
     -
     - 32 pixels of one picture row, pixel j at bits 8j+7 to 8j
   * - ``m_axi_rresp``
     - in
     - 2
     - ``clk``
     -
     - nonzero sets STATUS.axi_error, the data are still written
   * - ``m_axi_rlast``
     - in
     - 1
     - ``clk``
     -
     - compared with the design's beat count, a mismatch sets STATUS.axi_error

The port has no ID signals. Responses return in issue order, and up to 24 bursts can be
outstanding. A beat that arrives while no burst is outstanding is dropped and sets
STATUS.axi_error. A burst reads memory tile (tx, ty) of buffer b, a 32 x 8 pixel tile of 256 bytes:

.. code-block:: text

   araddr = (BUF_BASE[b] * 256 + (ty * Wp + tx) * 256) mod 2^40,   Wp = width / 32

Beat k is picture row 8 ty + k, pixels 32 tx to 32 tx + 31. Its low 128 bits are group column 2 tx
and its high 128 bits group column 2 tx + 1. A buffer holds Wp x ceil(H / 8) tiles in raster order.
The design reads only tiles that the row scoreboard has released (Divot-ME specification, Row
scoreboard) and no tile outside the picture. Bursts end by the design's count of 8 beats, whatever
``m_axi_rlast`` says.

A faulty or stray beat sets STATUS.axi_error when the read-data slice passes it on. Up to three
beats can be ahead of it there, and every beat of a burst waits for two landing credits of its tile.
While no pass is in flight, the bit is therefore set at most 12 ``clk`` edges after the beat's
handshake, and because the core samples STATUS no earlier than the fourth ``clk`` edge after a
read's address phase, a STATUS read that starts 9 ``clk`` cycles or more after the handshake shows
it. While passes are in flight this wait has no fixed bound, since a tile writes landing groups only
into banks that the search leaves free.

Row-done messages
-----------------

.. list-table::
   :header-rows: 1
   :widths: 20 6 7 8 12 47

   * - Name
     - Dir
     - Width
     - Clock
     - Reset value
     - Timing and protocol
   * - ``rowdone_valid``
     - in
     - 1
     - ``clk``
     -
     -
   * - ``rowdone_ready``
     - out
     - 1
     - ``clk``
     - 0
     - registered, high whenever the core domain is out of reset
   * - ``rowdone_buffer``
     - in
     - 4
     - ``clk``
     -
     - picture buffer index 0 to 15
   * - ``rowdone_tag``
     - in
     - 8
     - ``clk``
     -
     - picture tag
   * - ``rowdone_rows``
     - in
     - 12
     - ``clk``
     -
     - completed luma rows of that picture, 0 to 4095

For one buffer and tag, ``rowdone_rows`` never decreases, and a message with the stored tag and a
lower count leaves the count as it is. A message with a new tag for a buffer restarts that buffer's
count. Messages are kept for all 16 buffers, whether or not the buffer's picture has a tile.

AHB-Lite
--------

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 8 12 49

   * - Name
     - Dir
     - Width
     - Clock
     - Reset value
     - Timing and protocol
   * - ``ahb_hsel``
     - in
     - 1
     - ``hclk``
     -
     -
   * - ``ahb_haddr``
     - in
     - 12
     - ``hclk``
     -
     - byte address, bits 1 to 0 ignored
   * - ``ahb_htrans``
     - in
     - 2
     - ``hclk``
     -
     - IDLE and BUSY get a zero-wait OKAY, SEQ is served like NONSEQ
   * - ``ahb_hwrite``
     - in
     - 1
     - ``hclk``
     -
     -
   * - ``ahb_hsize``
     - in
     - 3
     - ``hclk``
     -
     - only 2 (word), any other size gets ERROR
   * - ``ahb_hwdata``
     - in
     - 32
     - ``hclk``
     -
     - in the data phase
   * - ``ahb_hready``
     - in
     - 1
     - ``hclk``
     -
     - bus HREADY, which may come from another slave
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``hclk``
     - 1
     - low for wait states
   * - ``ahb_hrdata``
     - out
     - 32
     - ``hclk``
     - not reset
     - valid in the last cycle of an OKAY read, changes only at the end of a read
   * - ``ahb_hresp``
     - out
     - 1
     - ``hclk``
     - 0
     - 0 OKAY, 1 ERROR (two-cycle response)

An address phase is captured at a rising ``hclk`` edge with ``ahb_hsel``, ``ahb_htrans`` NONSEQ or
SEQ and ``ahb_hready`` high. Each register access crosses to the core domain and back, so its data
phase has wait states whose number depends on the phase of the two clocks, and the count is not
specified. An access gets ERROR when its size is not a word, or when the fabric end sees the core
domain in reset (Resets). A write that gets ERROR is not done, unless a core reset caught it in
flight (Concurrent requests).


Registers
=========

All registers are 32-bit, reached by word accesses, and live in the core domain. Unused bits read 0.
Any address not listed reads 0 and ignores writes with OKAY. Reset values apply on ``rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 10 14 12 48 16

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - 0x000
     - STATUS
     - RO, W1C
     - [0] list_error (RO), [1] axi_error (sticky, W1C), [2] commit_pending (RO, the COMMIT bit)
     - 0
   * - 0x004
     - PIC_SIZE
     - RW
     - [7:0] width in groups of 16 pixels (even, 2 to 254), [27:16] height in rows (1 to 4095)
     - 0
   * - 0x008
     - LAMBDA
     - RW
     - [7:0] rate weight
     - 0
   * - 0x00C
     - MARGIN
     - RW
     - [5:0] loop-filter margin in rows
     - 8
   * - 0x010
     - COMMIT
     - RW1S
     - [0] the shadow lists are complete
     - 0
   * - 0x014
     - LIST_LEN
     - RW, shadow
     - [3:0] L0 length, [11:8] L1 length, each 0 to 8, a larger value is stored as 8
     - 0
   * - 0x040 + 4i
     - L0_ENTRY[i], i = 0 to 7
     - RW, shadow
     - [3:0] buffer index, [15:8] tag, [18:16] temporal layer, [24] complete
     - 0
   * - 0x060 + 4i
     - L1_ENTRY[i], i = 0 to 7
     - RW, shadow
     - the same
     - 0
   * - 0x080 + 4b
     - BUF_BASE[b], b = 0 to 15
     - RW
     - [31:0] byte address bits 39 to 8 of buffer b
     - 0
   * - 0x0C0 + 4b
     - BUF_ROWS[b], b = 0 to 15
     - RW
     - [11:0] completed rows, [23:16] tag. A read gives the live scoreboard. A write with the stored
       tag keeps the larger of the two counts, and one with another tag sets both.
     - 0
   * - 0x100
     - SLOT_MAP
     - RO
     - nibble t: buffer index of tile t's picture. A tile that a drop emptied keeps its last index,
       and all are 0 after reset.
     - 0
   * - 0x104
     - SLOT_VALID
     - RO
     - [7:0] tile t holds a picture
     - 0

The reference index of a picture is the position of its entry in its list. Reads of LIST_LEN and the
list entries return the shadow set. Entries at or beyond their list's length are ignored. Entries
that name one buffer describe one picture and must agree in tag, temporal layer and complete flag,
and a list names a buffer at most once. A picture is marked complete when all its rows are final,
and its refills are then released without the scoreboard.

A COMMIT write of 1 sets the COMMIT bit at once and starts a check of the shadow set, which takes
16 ``clk`` cycles. If the set names more than eight distinct pictures (buffer and tag), the check
clears the bit and sets STATUS.list_error. Otherwise it clears list_error and the bit stays set.
A STATUS read that starts 16 ``clk`` cycles or more after the COMMIT write has completed shows the
outcome. Writes to LIST_LEN, the list entries and COMMIT are ignored while the bit is set or the
check runs. A picture-start block is held until the check has passed. The list switch at that block
copies the shadow set to the active set and clears the bit. The first block after a core reset is
held in the same way, whether or not it carries ``cb_pic_start``.

The passes use PIC_SIZE and LAMBDA as they stand. The window cache (claim cursor, slot pairs, read
addresses and release rows) takes the picture size from PIC_SIZE at the start of each list switch,
when no burst is in flight, so a PIC_SIZE write between pictures never reaches the finished
picture's claims and bursts. PIC_SIZE and LAMBDA are written only between pictures, while no pass is
in flight, and which value a pass in flight would use is not specified.
MARGIN takes effect for release decisions from the cycle after the write. BUF_BASE[b] is written
only while buffer b is named in neither list set. The tile assignment that SLOT_MAP shows follows
Divot-ME specification, Slot map and list switch. A reused buffer can show in two tiles, under its
old and new tags, until a row-done message or BUF_ROWS write of the new tag drops the old resident.


Concurrent requests
===================

Where two requests can meet on one address or resource, the outcome is as follows. "Order free"
means that either order can occur and both are correct.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - refill write and search read on one bank
     - The read has the bank. The group waits in the landing buffer and goes to its bank in a
       later cycle. A pass never reads a pair that is still being written.
   * - two refills for one window slot
     - Never outstanding together. A slot is claimed again only after every tile has issued and
       written its previous pair and all accepted passes that read it have left. Beats return in
       order.
   * - refill completion and the acceptance of a block that needs the pair, same cycle
     - Order free. The block is accepted in that cycle or a later one.
   * - row-done message and list switch, same cycle
     - Order free. The scoreboard keeps all 16 buffers whatever the lists hold. A drop that meets
       the switch can take effect between its steps, and which free tile each new picture then takes
       is not specified.
   * - row-done message and the release check of a pair of the same buffer
     - Order free. The change withdraws the release of the tiles holding that buffer for one cycle,
       and the pair is released at its tile's next turn once the count allows it. The tiles are
       evaluated one a cycle in turn.
   * - row-done message with the stored tag and a lower count
     - The count is kept.
   * - row-done message with a new tag for a buffer whose old picture is still in a list
     - The old picture's unreleased pairs stay held until the tag matches again or its entry is
       marked complete. Reusing a buffer that is still a reference is a fault of the sender.
   * - row-done message or BUF_ROWS write with a new tag for a buffer whose old picture is resident
       but in neither active list
     - The old picture leaves its tile, which becomes empty.
   * - BUF_ROWS write and row-done message for the same buffer, same cycle
     - The message takes effect first and then the write, so a write with the message's tag keeps
       the larger of the two counts, and one with another tag sets the written tag and count. A
       message taken at the port is registered twice before it reaches the table, and the write
       crosses from ``hclk``, so the order is free at the ports.
   * - BUF_ROWS write and row-done message for different buffers
     - Both take effect.
   * - shadow list write and a pass in flight
     - No effect on the pass, which uses the active set it was accepted with.
   * - shadow list write while the COMMIT bit is set or the check runs, including the cycle of the
       switch
     - The write is ignored. Software writes the shadow only while commit_pending is 0.
   * - COMMIT write and picture-start block
     - The block waits until the check has passed and no pass or refill is in flight. Either may
       come first.
   * - COMMIT write of 1 while the bit is set, including the cycle of the switch that clears it
     - The write is ignored. The bit stays 1 until the switch, which clears it.
   * - new AXI error and STATUS W1C of axi_error, same cycle
     - The bit ends at 1.
   * - pass or refill in flight and list switch
     - The switch waits until no pass and no refill is in flight.
   * - block acceptance and a full result queue
     - No block is accepted until an entry is free. A pass holds its entry from acceptance.
   * - response beat with no burst outstanding
     - The beat is dropped and STATUS.axi_error is set.
   * - two AHB transfers back to back
     - Normal AHB-Lite pipelining. The second address phase is captured when ``ahb_hready`` is
       high, and its access starts after the first completes.
   * - AHB access and core reset
     - An access gets ERROR while the fabric end sees the core domain in reset, which includes an
       access captured at the first or second ``hclk`` edge after ``rst_n`` rises. An access in
       flight when the core reset takes effect ends with ERROR, or with OKAY and, for a read, the
       data from before the reset. Its write may or may not have been done, and the reset clears the
       register in either case.
   * - AHB access and fabric reset
     - The transfer is dropped with no response, since the bus master is reset too. The slave
       takes a write's data once, at the first edge of its data phase, and passes the write to the
       core only if ``hresetn`` was high at that edge and is still high at the next. A write cut in
       its data phase before it has been passed on is dropped, or written with the master's data
       when the fall comes at the edge that passes it on, and never written with other data. A
       write already passed on is done once.
   * - AHB access in the first cycle after ``hresetn`` rises
     - Captured. Its data phase is extended until the fabric logic is out of reset and the core
       transfer has completed.
   * - AHB access soon after the core reset ends
     - ERROR until the fabric end has seen the release, at most 3 ``hclk`` cycles after the core
       domain leaves reset, and normal after that.
   * - SLOT_MAP or SLOT_VALID read and list switch
     - A read while commit_pending is 1 can show the new tile assignment part done.


Resets
======

The core domain is in reset from the third ``clk`` edge after ``rst_n`` falls to the third edge
after it rises. The fabric domain is in reset from the second ``hclk`` edge after ``hresetn`` falls
to the second edge after it rises, and is out of reset in the cycle after that edge, except that for
the AHB address capture, ``ahb_hreadyout`` and ``ahb_hresp`` it is in reset in every cycle in which
``hresetn`` is low at the edge. No port accepts or offers a transfer while the logic behind it is in
reset, and ``m_axi_arvalid`` is also low while ``rst_n`` is low, from its fall, as AXI4 requires. A
transfer taken in the three cycles after ``rst_n`` falls is lost to the reset.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - What it does
   * - ``rst_n`` alone
     - ``cb_ready``, ``res_valid``, ``recon_out_valid``, ``m_axi_arvalid``, ``m_axi_rready`` and
       ``rowdone_ready`` are 0. The registers take their reset values, the tiles are emptied, the
       scoreboard is cleared and the window pairs are invalid. Blocks not yet finished, passes in
       flight, results not yet taken, beats in the through-bus and bursts in flight are lost. The
       interconnect side of the memory port is reset with it, so no response arrives afterwards
       for a burst issued before. The AHB slave goes on. Its accesses get ERROR while it sees the
       core domain in reset, and one in flight when the reset takes effect ends with ERROR or with
       OKAY (Concurrent requests). Software then restores the state (Divot-ME integration notes,
       Restore after a core reset).
   * - ``hresetn`` alone
     - ``ahb_hreadyout`` is 1 and ``ahb_hresp`` 0, and no address phase is captured. A transfer in
       flight is abandoned. The core domain and its registers keep their state, and the search
       goes on.
   * - both
     - The ports are as in the two rows above. The resets may be released in either order. If the
       fabric domain leaves reset first, accesses get ERROR until the core domain has left reset.
       If the core domain leaves first, the first block waits for a commit as after any core
       reset.

Both clocks must run while a reset is asserted. Each reset must be held low for at least the lengths
below, and both counts must be met. In ``shift`` mode the resets do not disturb the chains, because the
flip-flops load their scan inputs and ``scan_en`` holds the synchronizers' outputs inactive.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Reset
     - ``clk`` cycles
     - ``hclk`` cycles
   * - ``rst_n``
     - 32
     - 8
   * - ``hresetn``
     - 32
     - 8

Once the core domain has left reset, ``cb_ready``, ``rowdone_ready`` and ``m_axi_rready`` may rise
at the next ``clk`` edge. A row or message offered in the first cycle is taken once ready is high.


Tile ports
==========

All tile ports are in ``clk``. The tile's reset comes from a spine register, which holds it high
during shift, and is registered once more in the tile. Its port budgets are set in its own constraints from the top, where each ``cur_``
and ``fill_`` input comes from a spine register and each ``best_`` output goes to one.

.. list-table::
   :header-rows: 1
   :widths: 26 6 9 10 49

   * - Name
     - Dir
     - Width
     - Reset value
     - Timing and protocol
   * - ``clk``
     - in
     - 1
     -
     -
   * - ``rst_n``
     - in
     - 1
     -
     - synchronous, active low
   * - ``scan_en``
     - in
     - 1
     -
     -
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - 0
     - eight chains, outputs tied low in the RTL
   * - ``cur_valid``
     - in
     - 1
     -
     - a current row, no backpressure
   * - ``cur_data``
     - in
     - 128
     -
     - the row
   * - ``cur_first``, ``cur_last``
     - in
     - 1 each
     -
     - rows 0 and 15 of a pass
   * - ``cur_block_x``, ``cur_block_y``
     - in
     - 8 each
     -
     - with ``cur_first``
   * - ``cur_slot_base``
     - in
     - 4
     -
     - (2 by Wp) mod 16, with ``cur_first``
   * - ``cur_search_l0_x``, ``_y``, ``cur_search_l1_x``, ``_y``
     - in
     - 10 each
     -
     - clamped centers, with ``cur_first``
   * - ``cur_pred_l0_x``, ``_y``, ``cur_pred_l1_x``, ``_y``
     - in
     - 10 each
     -
     - supplied centers, with ``cur_first``
   * - ``cur_in_l0``, ``cur_in_l1``
     - in
     - 1 each
     -
     - this tile's picture is in L0, L1 for this pass, with ``cur_first``
   * - ``cur_ref_l0``, ``cur_ref_l1``
     - in
     - 4 each
     -
     - its reference index in each list, with ``cur_first``
   * - ``fill_valid``
     - in
     - 1
     -
     - a beat for this tile
   * - ``fill_row``
     - in
     - 6
     -
     - window row index (picture row mod 64)
   * - ``fill_pair``
     - in
     - 3
     -
     - slot pair
   * - ``fill_data``
     - in
     - 256
     -
     - the beat, low half to group slot 2 ``fill_pair``, high half to the next
   * - ``fill_credit``
     - out
     - 1
     - 0
     - one group written to its bank, at the earliest 3 edges after the tile's fill input register
       takes the beat
   * - ``fill_credit_pair``
     - out
     - 3
     - not reset
     - that group's slot pair
   * - ``best_valid``
     - out
     - 1
     - 0
     - one pulse per pass, 11 edges after the tile's input register takes the row with ``cur_last``
   * - ``best_l0_valid``, ``best_l1_valid``
     - out
     - 1 each
     - 0
     - ``cur_in_l0``, ``cur_in_l1`` of the pass, held until the next ``best_valid``
   * - ``best_l0_cost``, ``best_l1_cost``
     - out
     - 17 each
     - not reset
     - lowest cost of each lane
   * - ``best_l0_col``, ``best_l1_col``
     - out
     - clog2(``SAD_COLUMNS``) each
     - not reset
     - its candidate j, ties to the lowest j
   * - ``cfg_width``
     - in
     - 8
     -
     - picture width in groups, stable while passes run
   * - ``cfg_height``
     - in
     - 12
     -
     - picture height in rows, stable while passes run
   * - ``cfg_lambda``
     - in
     - 8
     -
     - rate weight, stable while passes run

A pass is 16 rows from ``cur_first`` to ``cur_last``, which may come with gaps. A change of ``cfg_``
takes effect in the tile 2 to 3 cycles later. The spine sends a
beat to a tile only while the tile has at least two free landing entries, counted from its credits.
The tile writes at most one group a cycle and never into a bank that the search reads in that cycle.
All tiles receive the same rows and produce their ``best_valid`` pulses in the same cycle.
