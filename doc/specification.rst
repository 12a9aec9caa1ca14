=======================
Divot-ME specification
=======================

Divot-ME is the motion-search engine and reference window cache of one B-frame encoder core. Eight
copies of one search-tile partition (``divot_tile``) stand in two rows of four around a top-level
spine (``divot_me``). Each tile holds a 256 x 64 pixel luma window of one reference picture in four
256 x 128 single-port SRAMs and scores ``SAD_COLUMNS`` candidates of one 16 x 16 block every 16
cycles. The spine streams the current block's rows to the tiles, keeps the reference pictures
resident in hierarchical-GOP order, refills the windows over one AXI4 read master, and merges the
tiles' best candidates into one result per reference list. It also carries the loop filter's 512-bit
reconstruction bus from the west edge to the east edge through two register stages.

The block is built in ASAP7 and closed at the SS corner (0.63 V, 100 C) at 1.41 GHz. The reference
documents that came with the requirements (on image-processing and filter hardware for FPGAs) are
background only. No figure or rule of this design is taken from them.

Ports, registers and the outcome of concurrent requests are given in Divot-ME interface. The plan
review and its fixes are listed in Divot-ME design review.


Levels, clocks and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Name
     - Kind
     - Value
   * - ``divot_me``
     - top level
     - spine logic and eight tile instances, routed on M1 to M7
   * - ``divot_tile``
     - hardened partition
     - one master placed eight times, four SRAMs, routed on M1 to M6
   * - ``clk``
     - core clock
     - 709 ps (1.41 GHz), both levels
   * - ``hclk``
     - fabric clock
     - 2.5 ns (400 MHz), asynchronous to ``clk``, AHB-Lite slave only
   * - ``rst_n``
     - core reset
     - active low, assertion and release synchronized to ``clk``
   * - ``hresetn``
     - fabric reset
     - active low, asserted asynchronously and released synchronously to ``hclk`` by the bus
   * - ``func``
     - functional mode
     - ``scan_en`` = 0
   * - ``shift``
     - scan shift mode
     - ``scan_en`` = 1, every clock at 10 ns (100 MHz)

Setup and hold are met at SS with 21 ps of setup and 8 ps of hold uncertainty, and hold also at FF,
with 5% OCV on cells and nets. The SRAM has only a typical Liberty view. It carries a 10% derate,
and the figures below that rest on it are marked as estimates. SLVT cells are at most 32% of the
cells at each level.

The size estimates are 36,000 cells a tile and 30,000 in the spine, about 318,000 cells and 32 SRAMs
as placed. ``SAD_COLUMNS`` is 16 in the RTL. After the first synthesis it may be set within 8 to 16
to the value whose tile cell count comes nearest 36,000.


Operation
=========

Software writes the reference lists of the next picture over AHB-Lite into the shadow half of a
double-buffered list set and then sets the commit bit. The encoder sends current blocks in raster
order. Each block is 16 rows of 16 pixels with one search center per list, and a block position can
be sent several times (one pass each). The first block of a picture carries the picture-start flag.
At that block the spine waits until the commit bit is set and no pass or refill is in flight,
switches the lists, and assigns the pictures of the new lists to tiles. The first block after a core
reset is handled in the same way, whether or not it carries the flag.

For each block position, the prefetch engines keep the tiles' windows filled ahead of the block. The
row scoreboard holds back each refill until the sibling cores have reconstructed the rows it reads.
A block is accepted as a whole once the windows hold what its pass reads and a result entry is free.
The pass then runs in all eight tiles in lockstep for 16 cycles, one current row a cycle, and one
result per pass leaves at the east edge in acceptance order.


Search tile
===========

Window geometry
---------------

The window is 16 group columns (slots) by 64 rows. A group is 16 pixels (128 bits) of one row, with
pixel k at bits 8k+7 to 8k. One memory beat is 32 pixels of one row, which is two adjacent group
columns, and the slots are used in pairs. The window holds eight slot pairs. Seven are searched and
the eighth is the landing pair for the next refill. The window slides one pair at every second block
step.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Quantity
     - Definition
   * - Picture width in groups, in pairs
     - Wg = width / 16, Wp = width / 32 (width is a multiple of 32)
   * - Window rows of block row by
     - picture rows 16 by - 24 to 16 by + 39, stored at row index (picture row mod 64)
   * - Pairs used by block bx
     - p = bx div 2, searched pairs p - 3 to p + 3 (group columns 2p - 6 to 2p + 7),
       landing pair p + 4
   * - Running pair index
     - R = by Wp + q for pair q of block row by
   * - Slot pair, group slot
     - R mod 8, and s = 2 (R mod 8) + h for group column gx = 2q + h
   * - Slot base sent with each pass
     - ``cur_slot_base`` = (2 by Wp) mod 16, so s = (``cur_slot_base`` + gx) mod 16
   * - Bank and word of group slot s, row index r
     - bank (s + r) mod 4, word 4 r + s div 4

The running pair index continues from one block row to the next. The last pairs of a row and the
first pairs of the next row therefore fall in different slots, and the next row's first pairs can be
loaded into the slots that the current row leaves free beyond the picture's right edge. Pairs
outside the picture are never fetched.

A search cycle reads three adjacent groups of one row. Their slots s, s + 1 and s + 2 fall in three
different banks in any row, because 16 is a multiple of 4. The fourth bank is free for a refill
write in that cycle, and it rotates with the row.

Search pass and cost
--------------------

A pass takes current rows i = 0 to 15 and candidates j = 0 to ``SAD_COLUMNS`` - 1 at dx = cxc - 8 +
j and dy = cyc. The searched center (cxc, cyc) is the clamped center of L0 if the tile's picture is
in L0 for this pass, and of L1 otherwise. With (x0, y0) = (16 bx, 16 by):

.. code-block:: text

   SAD_j   = sum over i, k = 0..15 of | cur[i][k] - ref(x0 + dx + k, y0 + dy + i) |
   ref(x, y) = pixel at (clamp(x, 0, W - 1), clamp(y, 0, H - 1))

   ue_bits(n) = 2 floor(log2(n + 1)) + 1
   se_bits(v) = ue_bits(v > 0 ? 2v - 1 : -2v)
   rate_L    = lambda (se_bits(dx - pxL) + se_bits(dy - pyL) + ue_bits(ref_idx_L))
   cost_L    = SAD_j + rate_L

Here (pxL, pyL) is the supplied, unclamped center of list L, and ref_idx_L is the position of the
tile's picture in list L. The SAD is shared and each list has its own cost lane. A lane's
accumulator starts at its rate term and adds one row's SAD a cycle. After the 16th row it holds the
cost. A picture that is in both lists is searched once around its L0 center, and its L1 lane costs
those same candidates against the L1 predictor.

The tile forms the rate from a table instead of multiplying each candidate's bit count by lambda.
Since se_bits(v) = 2 bitlen(abs(v)) + 1, where bitlen is the number of significant bits, each of the
three terms is lambda (2m + 1) for a small m. The tile keeps a registered table
T[m] = lambda (2m + 1) for m = 0 to 11 and adds three entries:

.. code-block:: text

   rate_L = T[bitlen |dx - pxL|] + T[bitlen |dy - pyL|] + T[floor(log2(ref_idx_L + 1))]

This equals the formula above. The rates of both lanes are computed four candidates a cycle during
cycles 2 to 6 after the first row reaches the tile's input register, and are ready before the first
row's SAD reaches the accumulators.

The cost is 17 bits wide and never saturates. The SAD is at most 256 x 255 = 65,280. The vector
differences are at most 624 in magnitude (a vector within -112 to 112 against a center within
-512 to 511), which gives at most 21 bits each, and a reference index of 7 gives 7 bits. The rate
is therefore at most 255 x 49 = 12,495, and the cost at most 77,775.

The tile selects the lowest cost of each lane, ties to the lowest j, and reports it with its column
j. Vectors are formed in the merge (Merge and result queue).

Center clamp and edge rules
---------------------------

The spine clamps each list's center so that the pass lies inside the searched columns and the window
rows. A pass reads pixels 16 bx + cx - 8 to 16 bx + cx + 22 and rows 16 by + cy to 16 by + cy + 15.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Coordinate
     - Clamp range
   * - cy
     - -24 to 24
   * - cx, bx even
     - -88 to 105
   * - cx, bx odd
     - -104 to 89

Clamped centers only address the window. The vector is reported as an absolute displacement from the
block, and the rate uses the supplied center. A far center thus costs the right rate and cannot
stall the stream.

At the picture edges the tile reads what reference padding would give. The three group columns of a
search cycle are g0 = floor((16 bx + cx - 8) / 16), g0 + 1 and g0 + 2, each clamped to 0 to Wg - 1,
and a group that repeats is read once. The row address is clamped to 0 to H - 1. The alignment stage
replaces each group whose unclamped column is below 0 by 16 copies of pixel 0 of column 0, and each
group beyond Wg - 1 by 16 copies of the last pixel of column Wg - 1, before it selects the 31
pixels. A clamped row or group always lies inside the window, because the block itself lies inside
the picture.

Landing buffer
--------------

Each tile has a landing buffer of 16 group entries behind a fill input register. A beat's low half
(group slot 2 ``fill_pair``) goes to the lowest free entry and its high half to the highest free
entry. Each cycle one entry is granted the write port, round-robin among the entries whose bank the
search leaves free in the next cycle, and writes its group to the bank in that cycle. Each group
written returns a credit (``fill_credit`` with its pair). The earliest credit comes 3 edges after the
fill input register takes the beat.

The spine sends a beat to a tile only while it counts at least two free entries in that tile. A tile
therefore drains half a beat a cycle, and consecutive bursts must go to different tiles for the
memory port to run at one beat a cycle (Prefetch engines and arbiter). A read and a write never meet
on one bank.

Tile pipeline
-------------

The edges below count from the tile's input register (E0). The tile's input register takes a row 2
edges after the spine's west input register (Latency).

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Stage
   * - E0
     - tile input register (``cur_``)
   * - E1
     - unclamped row and the three group columns
   * - E2
     - row and column clamp, slots, banks to read
   * - E3
     - per-bank read address and the landing buffer's write grant, SRAM read in the next cycle
   * - E4
     - SRAM read data
   * - E5
     - group register (the three groups, routed from their banks)
   * - E6
     - edge replication and 48-to-31 pixel alignment
   * - E7
     - absolute differences and the first 3:2 compression level
   * - E8
     - rest of the compression
   * - E9
     - accumulators of both cost lanes (final cost after row 15)
   * - E10
     - best of each group of four candidates
   * - E11
     - ``best_`` output register

The current row is delayed to meet its aligned window row at E6. The tile's latency from its input
register to its output register is 11 edges in every tile, so the eight ``best_valid`` pulses arrive
in one cycle. The read data are registered at E5 before the alignment, and the compression is split
over E7 and E8, because the SRAM read with the alignment (about 650 of 709 ps, estimate on the
typical-only SRAM model) and the 16-to-2 compression were too tight for one cycle each.

``cur_in_l0``, ``cur_in_l1``, ``cur_ref_l0`` and ``cur_ref_l1``, like the block fields, are sampled
only with ``cur_first``, and list membership then follows every row of the pass. ``cfg_`` is
registered as it arrives and then once more as width - 1 and height - 1, so a change takes effect 2
to 3 cycles later. It must be stable while passes run. ``best_l0_valid`` and ``best_l1_valid`` are
reset and hold their value between ``best_valid`` pulses. The costs and columns are data and are not
reset.

The tile has no backpressure and processes rows as they arrive. Each pipeline stage is clock-gated by
the previous stage's row valid, and each cost lane's accumulators also by the pass's membership in
that lane's list. The pass registers load only with the first row, and each landing entry is clocked
only when it is written. The tile's reset is one register loaded from ``~rst_n``. The spine drives
``rst_n`` from a register and holds it high during shift.


Spine units
===========

Input and broadcast
-------------------

``cb_`` rows are registered at the west edge. The block fields are registered as they arrive, at
the edge that takes the first row (edge 0), and the centers are clamped at edge 1, so the first row
moves on no earlier than edge 2. The input unit presents the waiting block's position to the window cache
(``pos_valid``, ``pos_block_x``, ``pos_block_y``, ``pos_pic_start``) and holds it until the block is
accepted.

A block is accepted when its first row leaves the skid buffer, which it does in a cycle with
``pos_valid``, ``pos_ready`` and a free result entry. Behind the registered ``cb_ready``, the input
register and two skid entries take up to three rows of a waiting block before ``cb_ready`` drops.
Once a block is accepted, ``cb_ready`` does not drop again for that block, and its rows leave one a
cycle as they arrive. The input unit presents a block's position from the edge that takes its first
row. A block at the window's position or at the next position in raster order is accepted at edge
2, as soon as its centers are clamped, so another pass at the same position or the next block step
follows the previous pass with no gap at the port. A block at any other position is accepted at the
earliest at edge 5 (Window state and acceptance).

Rows go to the tiles' ``cur_`` pins through one broadcast register in the middle of the spine. With
the first row the broadcast carries the block position, slot base, clamped and supplied centers, and
each tile's list membership and reference indices taken from the active list set at acceptance. The
spine also drives ``cfg_`` from PIC_SIZE and LAMBDA through a register, and each tile's reset from a
register.

Slot map and list switch
------------------------

The list set is double-buffered. Software writes the shadow half (LIST_LEN, L0_ENTRY, L1_ENTRY) and
sets COMMIT. A LIST_LEN field above 8 is stored as 8. A COMMIT write of 1 sets the commit bit at once
and starts a check of the shadow set, which steps through the 16 entries in 16 cycles and counts the
distinct pictures (buffer and tag). If there are more than eight, the check clears the commit bit
and sets STATUS.list_error, and a picture-start block waits for a good commit, which clears
list_error. Shadow list writes and COMMIT writes are ignored while the commit bit is set or the
check runs.

A picture-start block is held until the check has passed and no pass and no refill is in flight. The
switch then copies the shadow set to the active set, clears the commit bit, clears every window (the
new picture starts at block row 0), and assigns tiles. The assignment is made at the switch from the
slot map as it stands then. It steps through the distinct pictures three times in 24 cycles
(residents that keep their tile, a tile for each new picture, then the new active set one picture a
cycle), and the commit bit clears at its last step. A drop that meets the switch can take effect
between its steps, and which free tile each new picture then takes is not specified. An accepted
pass carries its tiles' list membership and reference indices until its result leaves, and a switch
cannot reach a pass in flight.

At the start of the switch, when no burst is in flight, the window cache takes the picture size from
PIC_SIZE for its claim cursor, slot pairs, read addresses and release rows, so a PIC_SIZE write
between pictures never reaches the finished picture's claims and bursts. The passes and the tiles'
``cfg_`` use PIC_SIZE and LAMBDA as they stand.

A picture is identified by its buffer index and tag. At a switch the distinct pictures of the new
set are taken in list order (L0 entries, then L1 entries) and assigned as follows:

#. A picture whose buffer and tag match a resident keeps that tile.
#. Otherwise it takes the empty tile with the lowest index.
#. Otherwise it replaces a resident that the new set does not name: the highest temporal layer
   first, then the one that took its tile at the earliest list switch (a switch at which it keeps
   its tile does not count), then the lowest tile index. Tiles filled in one switch count as equally
   old.

Entries that name one buffer describe one picture and must agree in tag, temporal layer and complete
flag, and a list names a buffer at most once. A picture that is in both lists uses one tile. A
resident that the new set does not name stays resident, with no refills and no cost lanes, until it
is replaced or dropped. It is dropped when a row-done message or a BUF_ROWS write names its buffer
with another tag. Until then a reused buffer can be resident under its old tag as well as its new
one. Software reuses a buffer only after that buffer's earlier row-done messages have been taken, so
a tag that returns to an old value is still seen as a change. A core reset empties all tiles.

Row scoreboard
--------------

The scoreboard keeps a tag and a completed row count for each of the 16 picture buffers, whether or
not the buffer is resident, so a row-done message that comes before its picture has a tile is kept.
The row-done inputs enter a register at the south edge, and the message is registered again before
it updates the table. A message with the buffer's stored tag keeps the larger of the two counts. A
message with another tag sets the new tag and restarts the count from the message, so a reused
buffer cannot release a refill from its previous picture. A BUF_ROWS write restores the scoreboard
after a core reset. With the stored tag it keeps the larger of the two counts, and with another tag
it sets the written tag and count. When a message and a write reach one entry in the same cycle, the
message takes effect first and then the write. ``rowdone_ready`` is high whenever the core domain is
out of reset.

A tile's refill of one pair is released as a whole. The pair reads picture rows up to y1, its last
window row inside the picture, and is released when the buffer's tag equals the picture's tag and

.. code-block:: text

   count > min(y1 + MARGIN, H - 1)

or when the picture's list entry has its complete flag set. The cap at H - 1 lets the bottom rows of
a picture be released once the whole picture is reconstructed. MARGIN is the loop-filter margin, 8
rows at reset. The scoreboard evaluates one tile a cycle in turn, and a BUF_ROWS or MARGIN read takes
the table's read port for a cycle and delays the turn. A change to a buffer's entry withdraws the
release of every tile that holds that buffer for one cycle, so no burst is issued on a release that
the new entry would not give. Each prefetch engine hands the scoreboard its pair's last tile row from
a register, and takes no release in the cycle after its work pair changes, so a release is never
judged on the previous pair's rows.

Prefetch engines and arbiter
----------------------------

Reference pictures lie in memory in 32 x 8 pixel tiles of 256 bytes in raster order. One burst is
one memory tile and one 8-beat INCR transfer (Divot-ME interface, Memory port). A pair of block row
by is up to eight bursts, one for each band ty = 2 by - 3 to 2 by + 4 that lies inside the picture.
The bottom band of a picture whose height is not a multiple of 8 also brings rows beyond H - 1 from
the padding of the buffer's last tile row. Those rows are written to the window but not read.

One claim cursor serves all tiles. It runs over the pairs in raster order of the running pair index,
from the first searched pair of the waiting block up to eight pairs ahead, and holds which pair each
slot pair holds (the same in every tile). It claims a pair into its slot in every tile at once, once
every tile has issued and written the slot's previous pair and no pass in flight reads the slot. It
never claims in a cycle that issues a burst, so nothing of the previous pair lands after the claim.
If the waiting block's position leaves the cursor behind or more than eight pairs short, the cursor
restarts at the first searched pair. The cursor's block row has nine bits, so that after the last
pair of block row 255 (a picture of 4081 to 4095 rows) it moves on to row 256 and stops there
instead of wrapping to row 0. It fetches a pair only while the pair's block row and its column
both lie inside the picture. A pair that its slot still holds when the cursor reaches it again is
skipped, not fetched again, so memory bandwidth is not spent twice on one pair. In raster order the
cursor never reaches such a pair, and every tile then reads each burst of each pair of a picture
once.

Each tile has a lane that issues the bursts of its claimed pairs, band by band from the top, once
the scoreboard has released the pair for that tile. A burst's deadline is the pair's distance from
the window base, then the burst's index within the pair. A tree of three registered levels picks the
earliest deadline, ties to the lower tile. Because the tree's result is three edges old, the grant
is checked against the winner's present request, and a tile whose burst has just been issued is not
granted again in the next three cycles, until the tree has compared its new request. All tiles in a
list share the block position and so the deadlines, and the bursts of a pair's refill therefore go
to the tiles in turn, band by band, which the landing buffer's drain of half a beat a cycle needs.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Queue
     - Depth
   * - tag queue (bursts requested and not yet fully returned)
     - 24 bursts
   * - address queue ahead of ``m_axi_arvalid``
     - 4 requests
   * - read-data slice behind ``m_axi_rready``, after the edge register
     - 4 beats
   * - passes in flight
     - 8

The tag queue covers a memory latency of about 180 cycles at one beat a cycle. The tag queue gives
each returning beat its tile, slot pair and window row, in issue order. The R channel's inputs enter
registers at the edge, so ``m_axi_rready`` counts the one beat that can still arrive after it falls.
It does not count the beat that the slice sends in the same cycle, so that the send decision, which
reads the tag queue's head and the landing credits, never reaches the port register at the east
edge. The slice holds four beats to cover that beat and still keeps one beat a cycle flowing. The refill beat is registered once at
the memory port and once more for each half of the block (tiles 0, 1, 4, 5 and tiles 2, 3, 6, 7), so
no segment crosses more than about half the block's width. The data registers load the slice's
head beat in every cycle, sent or not, and only the valid bits follow the send decision, so that the
decision drives no 256-bit enable. Each half's register drives its four
tiles' ``fill_data``, with ``fill_valid``, ``fill_row`` and ``fill_pair`` for each tile. The two extra
stages lengthen the refill loop by about two cycles. Credits are taken when a beat is sent, so the
stages delay only the credits' return and cannot overrun a landing buffer.

Window state and acceptance
---------------------------

Each tile's lane keeps, for each slot pair, the bursts not yet issued and the groups not yet written.
A block is ready when the list switch is done (for a picture-start block or the first block after a
core reset) and each tile in a list holds, complete and for this block row, all in-picture pairs
among the block's seven searched pairs. A refill completes into the pair state one edge after its
last credit.

The accept reads the pair state through registers. A position here is a window position, the block
row and the pair p = bx div 2, which both block columns of a pair share. The position register takes
the waiting block's position, and the window register follows it one edge later. From the window
register each lane registers two ready bits, one for the window's position and one for the next
position in raster order (pair p + 1, or pair 0 of the next block row after the row's last pair).
Each bit is kept with the position it was formed for. ``pos_ready`` is registered and compares the
waiting position with these two positions, so a block at either of them is answered on the edge
after its position appears. A block at any other position (a jump) waits until the registers have
followed it, and ``pos_ready`` rises at the earliest on the fourth edge.

A ready bit can be two edges old when a block is accepted on it. This is safe because the claim
cursor never passes the landing pair of the window that the bit was formed for, and both positions
lie inside that window, so no pair that the bit found complete can be reclaimed in between.

The slot mask that a pass in flight holds comes from its accepted position, and ``pass_slot_base``
is registered from the position input, because the first row can leave one edge after the position
appears. Apart from the windows and the list switch, ``pos_ready`` is held low only in the cycle
after a ``pass_accept`` and while eight passes are in flight. A pass stays in flight, and holds the
slot pairs it reads, until its ``best_`` results enter the merge.

Memory port
-----------

The AXI4 read master issues 8-beat bursts on one ID, with register slices on ``arready`` and
``rready``. ``rready`` follows the landing credits of the tile that the next beat belongs to, so no
beat is dropped. A nonzero ``rresp`` or an ``rlast`` that disagrees with the design's own beat count
sets the sticky STATUS.axi_error. The beat is still written, and bursts are delimited by the beat
count. A beat that arrives with no burst in the tag queue is dropped and also sets axi_error.

Merge and result queue
----------------------

The eight tiles' ``best_`` outputs are registered in the spine (merge input register). The first
level forms each tile's vector and finds the best of the west group (tiles 0, 1, 4, 5) and of the
east group (tiles 2, 3, 6, 7) per list. The second level compares the two and writes the result
straight into the result queue. Both levels compare the key {absent, cost, reference index}, where
absent is 1 for a tile whose picture is not in that list, so the lowest cost wins and ties go to the
lowest reference index. An absent tile's cost is masked to zero before the compare, because its lane
was never loaded and an unknown value would make every compare unknown in four-state simulation.
The absent bit alone places it last, so the choice does not change.

The vector of a tile is (cxc - 8 + j, cyc), where (cxc, cyc) is the clamped center that the tile
searched around, which is the L0 center if its picture is in L0 even for the L1 result. The clamped
centers and reference indices of each pass are kept in a four-entry store, written as the pass's
first row leaves the broadcast register and read when its results arrive. A list with no entries
reports list-valid 0 with zero fields.

The result queue is a four-entry store and an output register that drives ``res_``. ``res_ready``
reaches only the output register's enable, its valid bit and the read pointer. An entry is reserved
when a block is accepted and freed when its result is taken, and at most four blocks hold one.

Through-bus
-----------

``recon_in_`` passes two register stages and leaves as ``recon_out_`` exactly two cycles later. The
first stage stands in a 4 um column that ends 50 um from the west edge, and the second in a 4 um
column that starts 150 um from the east edge, which gives the long middle segment a whole cycle. The
stages are not retimed, and the valid bits are not gated. The first data stage is clock-gated by
``recon_in_valid`` and the second by the first stage's valid bit, so a lone beat still leaves after
two cycles and the data change only when a beat arrives.

The middle segment is driven by BUFx12f (LVT) repeaters, one beside each first-stage register and
the others at a 100 um pitch, and its nets are routed on M6 and M7. The valid bit's reset gate and
the registers' inverters stand beside the second stage. The repeaters are placed by the flow, not by
timing repair, because the repair steps had shrunk the placer's buffers on this segment while other
paths missed.

Register block and clock crossing
---------------------------------

The AHB-Lite slave runs on ``hclk``. All registers are in the core domain and are reached through a
four-phase request and acknowledge handshake with held data. The core end drives a one-cycle strobe
on the core register bus, and each unit answers its own addresses in the next cycle. The answers
are ORed. Each end sees the other domain's reset through a synchronizer and abandons a transfer
cleanly. The AHB address capture, ``ahb_hreadyout`` and ``ahb_hresp`` take ``hresetn`` directly as a
synchronous reset, so they are in reset in every cycle in which ``hresetn`` is low at the edge. An
address phase in the first cycle after ``hresetn`` rises is therefore captured. Its data phase is
extended until the register logic is out of reset and the core transfer has completed.

The slave ignores ``ahb_haddr[1:0]`` and serves SEQ like NONSEQ. ``ahb_hrdata`` changes only at the
end of a read and is not reset. An access gets ERROR while the fabric end sees the core domain in
reset, which includes an access captured at the first or second ``hclk`` edge after ``rst_n`` rises.
An access that the core reset catches in flight ends with ERROR, or with OKAY and, for a read, the
data from before the reset.

``hresetn`` is asserted asynchronously, as AHB-Lite allows, and released synchronously to ``hclk``.
A bus master that is reset stops driving the write data, so the slave loads the request (type,
address and write data) once, at the first ``hclk`` edge of the data phase, together with a register
copy of ``hresetn``, and passes the access to the core at the next edge only if that copy shows
``hresetn`` high and the pin is still high. At that edge only ``req`` and the slave's state take the
pin, and the request is held whatever they see. The sample takes one ``hclk`` cycle of every data
phase that crosses to the core. A fabric reset drops a transfer in flight, and a write that it cuts
in its data phase, before the slave has passed it to the core, is dropped or, when the fall comes
at the edge that passes it on, written with the master's data, never with other data. A write
already passed on completes in the core.


Latency
=======

Latency is counted in ``clk`` edges after the edge that takes the last row of a block at the ``cb_``
port.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Stage
   * - 0
     - last row in the west input register
   * - 1
     - broadcast register in the spine
   * - 2 to 13
     - tile, E0 to E11 (Tile pipeline)
   * - 14
     - merge input register
   * - 15
     - merge first level, west and east groups
   * - 16
     - merge second level into the result queue's output register, ``res_valid``

A last row that finds a row waiting ahead of it in the skid buffer leaves one edge later. While
``res_ready`` is high from the edge that takes a block's 16th row, ``res_valid`` for that block
rises at most 18 ``clk`` edges after that edge. The largest latency in the workload run is 17 edges.


Throughput
==========

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Quantity
     - Value
   * - Pass length (one current row a cycle)
     - 16 cycles
   * - Refill of one pair, one tile (64 rows, one beat each)
     - at most 64 beats
   * - Window slide
     - one pair every second block step
   * - Refill per block step, eight tiles
     - at most 256 beats
   * - Memory port
     - 1 beat a cycle
   * - Landing drain, one tile
     - 1 group (half a beat) a cycle

With P passes a position, two positions give 32 P cycles. The slot of the next landing pair frees
only when the last pass of the position before has left the tiles. Within those 32 P cycles the port
must then return the next pair of all eight tiles (512 beats) after the memory latency L. The
refills keep up when

.. code-block:: text

   32 P >= 512 + L + D

where D is about 30 cycles for the pass to leave, the request, the register slices and the last
landing write (estimate). Without latency that is 16 passes. At L = 150 it is 22 passes. The
sustained workload uses 24 passes a position, which keeps the port two-thirds busy and leaves about
76 cycles of slack a slide at 16 cycles a pass.

A row turn costs no extra port bandwidth. The running pair index puts the next row's first four
pairs into the slots beyond the right edge during the row's last four pair positions, and the next
row's pair 4 has two positions to load, as in the middle of a row. The stall per row turn is
therefore max(0, 512 + L + D - 32 P) cycles, the same as any slide, and zero in the sustained
workload. A row turn can also wait for the sibling cores to release the next block row's lower
window rows, which the row scoreboard decides and this figure does not include.

At a picture start the windows are empty. The first block waits for four pairs in each tile in a
list (2,048 beats for eight tiles), about 2,048 + L + D cycles, after the list switch has waited for
the passes and refills in flight. Pictures at the top and bottom block rows need fewer bands.

The testbench reports the mean cycles per pass of the sustained workload, with ``res_ready`` held
high. It is measured at the result port as (t_last - t_first) / (N - 1), where t_first and t_last
are the cycles of a picture's first and last ``res_valid`` and N is the number of its passes. This
leaves out the picture-start fill, which lies before the first pass, and includes the row turns.
The limit is 16.0.

The workload run of the testbench (``+test=workload``) measured 16.00 cycles a pass (13,808 cycles
over 864 passes), which meets the limit, with a result latency of 17 edges and a row-turn stall of 0
cycles. It varies the passes from 22 to 26 a position, 24 on average, with a memory latency of 120
cycles from the address handshake to the first beat.


Resets
======

Each domain synchronizes both the assertion and the release of its reset through two plain
flip-flops. In the core domain the synchronizer feeds six registered copies, all loaded at the same
edge, so every unit enters and leaves reset together.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Copy
     - Drives
   * - west
     - ``cb_ready``, the input unit, the first through-bus stage
   * - east
     - ``res_valid``, ``recon_out_valid``, the result queue, the second through-bus stage
   * - memory
     - ``m_axi_arvalid`` and ``m_axi_rready``
   * - south
     - ``rowdone_ready``
   * - spine
     - the broadcast, the merge, the register block and the tiles' ``rst_n`` register
   * - cache
     - the window cache

Each copy drives its units' synchronous resets and gates their ready and valid outputs, which
therefore change only at a clock edge, except that ``m_axi_arvalid`` is gated by the ``rst_n`` pin
as well. It is low while ``rst_n`` is low, from its fall, as AXI4 requires of ARVALID during
ARESETn, and stays low until the memory copy releases. The core domain is in reset from the third
``clk`` edge after ``rst_n`` falls to the third edge after it rises, and no port accepts or offers a
transfer in that time. A transfer taken in the three cycles after ``rst_n`` falls is lost, and the
minimum reset length covers it. The tiles' logic follows two edges later, through the spine's
register and the tile's own. Rows accepted in the first cycle after the spine leaves reset reach the
tiles' input registers after the tiles have left reset. The fabric domain is in reset from the
second ``hclk`` edge after ``hresetn`` falls to the second after it rises, and is out of reset in
the cycle after that edge, except that for the AHB address capture, ``ahb_hreadyout`` and
``ahb_hresp`` it is in reset in every cycle in which ``hresetn`` is low at the edge (Register block
and clock crossing). Both clocks must run while either reset is asserted.

Only control state is reset (valid bits, counters, pointers, registers of the register map). Wide
data registers and SRAM contents are not, and the window pairs are invalid after a core reset. A
reset of the core domain alone clears the search, the window cache and the registers, and the AHB
slave meanwhile answers core register accesses with ERROR. A reset of the fabric domain alone clears
only the AHB slave and its end of the handshake, and the search goes on. When both are asserted
together they may be released in either order. What each reset does at the ports is given in
Divot-ME interface, Resets.

The minimum lengths follow from the handshake between the domains. The numbers below are edges of
the named clock.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - ``clk``
     - ``hclk``
   * - core reset reaches the spine (synchronizer and copy)
     - 3
     -
   * - core reset reaches the tile logic
     - 2
     -
   * - fabric end sees the core reset (synchronizer, any phase)
     -
     - 3
   * - fabric end drops its request
     -
     - 1
   * - core end sees the request low before it leaves reset
     - 3
     -
   * - core reset, total (10 ns + 8 x 709 ps at nominal clocks)
     - 8
     - 4
   * - core end sees the fabric reset and drops its acknowledge
     - 4
     -
   * - fabric end sees the acknowledge low before it leaves reset
     -
     - 3
   * - fabric reset, total (7.5 ns + 4 x 709 ps at nominal clocks)
     - 4
     - 3

The longer total is 15.7 ns at nominal clocks. Both resets are given the same minimum of 32 ``clk``
cycles and 8 ``hclk`` cycles (22.7 ns and 20 ns at nominal clocks). A reset that meets both counts
is at least four thirds of either total at any ratio of the two clocks, and one rule serves both
resets. The lengths stand in Divot-ME interface, Resets.


Scan and clock gating
=====================

All flip-flops except the reset synchronizers are scan flip-flops (SDFH), and the logic uses
synchronous resets. The kit has no scan flip-flop with an asynchronous reset. The synchronizers are
therefore plain flip-flops, and ``scan_en`` holds their outputs and the spine's reset copies
inactive during shift. The kit's scan flip-flop has only an inverted output, and a chain inverts at
each stage. No chain ends on a synchronizer's first stage.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Chains
     - Content
   * - tile, 0 to 7
     - the tile's registers, about 1,015 flip-flops each, stitched by location after a first global
       placement
   * - top, k = 0 to 15 (``clk``)
     - ``scan_in[k]``, tile k div 2 chains 4 (k mod 2) to 4 (k mod 2) + 3 in series, then a
       sixteenth of the spine's ``clk`` registers, ``scan_out[k]``
   * - top, 16 (``hclk``)
     - the fabric domain's registers

Chains are stitched after placement. In the RTL the tile ties its scan outputs low, the top takes
``scan_out[k]`` from the fourth tile chain of chain k (tile chain 4 (k mod 2) + 3), and
``scan_out[16]`` is tied low. A shift simulation through all chains of the stitched netlists checks
them.

``scan_en`` reaches every scan flip-flop, the clock gates' test enables, the reset overrides and the
eight tiles, about 9,700 pins at the top. It has a buffer tree of its own, built once the chains are
stitched. The loads are split in halves across the longer side of their bounding box until a group
has at most 24 pins within 40 um (half perimeter), which one BUFx4f drives from the group's centre.
Each four entries of a level share a BUFx8 at their centre. The tree is not timed, because
``scan_en`` is constant in both modes, but it meets the slew limit of 320 ps at every pin.

Clock gates are the kit's ICG cell behind a wrapper, with the test enable tied to ``scan_en``. All
gates pass the clock in shift. In the tile they gate each pipeline stage by the previous stage's row
valid, the cost lanes also by list membership, the pass registers, and each landing entry. In the
spine they gate the two through-bus data stages and the register block, whose gate covers the core
register bus address and data, PIC_SIZE, LAMBDA and the returned read data. SRAMs, clock gates and
synchronizers each stand behind a wrapper module.


Floorplan
=========

The outline is set from the synthesized area. The figures of the top below are from its placed
trials (``runs/top_placement_trials.rst``) and from the routed layouts
(``runs/top_route_2.rst``, ``runs/utilization_slvt_3.rst``).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Tile
     - 172.8 x 123.1 um (3,180 sites by 456 rows), routed at 60.0% utilization
   * - Channels between tiles in a row
     - 10.37 um, plain, blocked for cells
   * - Spine
     - full width, 99.9 um tall (370 rows), the only rows of the top
   * - Block
     - 722.3 x 346.1 um (2.09 : 1)
   * - North row (``u_tile0`` to ``u_tile3``, west to east)
     - R0, pins on the south edge
   * - South row (``u_tile4`` to ``u_tile7``, west to east)
     - MX, pins facing north

Tile outline
------------

Utilization counts the standard cells with taps and the SRAMs over the core of the routed tile. An
SRAM is 16.72 x 84.0 um, and four take 5,618 um2. The core is sized from the synthesized cell area,
with every flip-flop counted at its scan size and grown by 22% for what placement, the clock tree and
the repairs add, plus the SRAMs and the taps, divided by 0.62, at the planned 148 : 106 shape. The
first outline, sized without the growth, routed at 68%. It is then made at least 16 um taller than an SRAM, for the interface
registers and a tapped row area, and rounded to whole sites (0.054 um) and an even number of rows
(0.27 um), so that the MX copies keep their rails. The rails stop 10 sites short of each side edge.

The four SRAMs stand upright against the tile's north edge (R0 view), in the orientations MY, R0, MY
and R0 from west to east. The middle two stand back to back, so that the pin edges face two logic
columns of about 48 um. They are kept apart by the M4 spacing of their edge shapes, rounded up to
whole sites, because a gap of less than one site breaks that spacing. The interface registers lie
along the south edge. The tile's 603 signal pins lie on M5 along the south edge in the order of the
spine's buses (``cur_``, ``fill_``, ``best_``, ``cfg_``, ``scan_``), with ``clk`` and ``rst_n`` in
the middle. Both rows then line up with the spine. The tile routes signals on M2 to M6 and its clock
on M4 to M6. Gaps in the rows are filled with fill cells only, and no decap cells are placed.

The scan chains are stitched a second time after the clock tree, so that the flops of one clock leaf
follow each other within the same eight strips. Only the steps between leaves then need hold cells:
the routed tile holds about 5,900 hold cells, 1,227 of them on scan links, against 9,400 and 4,400
with chains ordered by place alone. Hold repair uses no SLVT cells, and repair on the global routes
adds none. The routed tile reads 60.0% (``runs/utilization_slvt_3.rst``).

Spine height
------------

The spine is sized by its horizontal wiring, not its logic. Its buses, counted at full width, were
taken as the load of its busiest cut.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Bus
     - Wires
   * - through-bus
     - 513
   * - broadcast to four tiles (231 shared and 10 for each tile)
     - 271
   * - refill fan-out to four tiles (256 shared and up to 14 for each tile)
     - 312
   * - four tiles' results (45 each)
     - 180
   * - configuration, reset and scan
     - 50
   * - rev B memory port
     - 316
   * - total
     - 1,642

M4 (0.048 um pitch) and M6 (0.064 um) run west to east and give 2,083 and 1,562 tracks in 100 um,
3,645 together. The M6 power straps take about 220, which leaves 3,425, and the router's 25% reserve
leaves 2,570. The estimate was therefore 64% at the busiest cut.

The busiest cut is measured on the top's global route at gcell boundaries. It was 51.6% full in the
first placed trial and 48.8% after the through-bus repeaters (Through-bus), below the 64% estimate.
The global route still overflows, by 4 in those trials and by 24 near the memory port's registers in
the trial with the clock tree.

Block outline
-------------

The tile columns step by a whole multiple of 0.432 um, which is both a site and an M5 pitch, so that
every tile's M5 pins land on the top's M5 tracks. The step is the smallest such multiple that is at
least the tile width plus 10 um. The block is three steps and one tile wide and two tiles and the
spine tall. The first trials were built on a tile 163.8 um wide, which gave 174.096 um steps, 10.26 um channels
and a block of 686.1 x 333.2 um. The present tile, 172.8 um wide, gives 10.37 um channels and a block
of 722.3 x 346.1 um. At the top, repair and hold buffers are LVT or RVT, and SLVT is left to the clock
tree and to sizing on late paths, which keeps the top's SLVT share at about 15%.

The top's core is the whole die. Standard-cell rows exist only in the spine, and the channels are
blocked for cells. The middle channel of the south row carries ``clk`` from the south edge to the
spine. Routing blockages on M1 to M6 cover each tile, except a 1 um strip along its pin edge and its
M6 straps, where the top's M7 straps connect. The top routes signals on M2 to M7 and its clock on M4
to M7.

The spine's logic is placed in regions along its length, where W is the block width:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Logic
     - Region (x from the west edge)
   * - input unit
     - 0 to 20 um
   * - first through-bus stage
     - 46 to 50 um
   * - second through-bus stage
     - W - 150 to W - 146 um
   * - memory-port register slices
     - W - 40 to W - 20 um, within 40 um of the spine's middle line
   * - result queue
     - W - 20 um to W

Outline at RTL freeze
---------------------

The RTL of commit 3898f48 is frozen. The outlines were checked against its measured areas.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Measured
     - Tile
     - Spine
   * - synthesized cells
     - 33,915
     - 38,176
   * - synthesized cell area, SRAMs apart
     - 5,323.8 um2
     - 5,640.8 um2
   * - SRAMs
     - 5,618.0 um2
     - none
   * - placed cell area, scan and repairs included, SRAMs apart
     - 6,495 um2
     - 9,245 um2
   * - routed area, cells with taps and SRAMs
     - 12,781.3 um2
     - 10,113 um2
   * - core
     - 21,142.2 um2
     - the spine's rows, 70,598 um2

At 62% the routed tile needs a core of 20,615 um2. Sized by the rule under Tile outline, with
the measured growth of the cell area from synthesis to routing (34.5%, of which scan, the clock tree
and hold repair take most), the tile is 172.8 x 123.1 um, whose 21,142 um2 of core the routed tile
fills to 60.45%, within two points of the target. The block built from that tile by the rule under
Block outline is 722.3 x 346.1 um.

Pins
----

Side pins use M4 and M6 within the spine band. North and south pins use M7 on free tracks at least
1 um from the M7 straps, and reach the spine over the tiles. Pin use counts every second track of
the layers named.

.. list-table::
   :header-rows: 1
   :widths: 12 48 20 20

   * - Edge
     - Pins
     - Place
     - Use
   * - west
     - ``cb_`` (189), ``recon_in_`` (513)
     - spine band
     - 39%
   * - east
     - ``recon_out_`` (513), ``res_`` (86)
     - spine band, outside the middle 30 um
     - 47%
   * - east, rev B
     - ``m_axi_`` (316)
     - middle 30 um
     - 58%
   * - north, rev A
     - ``m_axi_`` (316)
     - above ``u_tile3``
     - 27%
   * - south
     - ``ahb_`` (86), ``hclk``, ``hresetn``, ``scan_`` (35)
     - above ``u_tile4`` and ``u_tile5``
     - low
   * - south
     - ``clk``
     - channel between ``u_tile5`` and ``u_tile6``
     -
   * - south
     - ``rowdone_`` (26), ``rst_n``
     - above ``u_tile6`` and ``u_tile7``
     - low

The memory port's registers, including the slices on ``arready`` and ``rready``, stand within 40 um
of the middle of the east edge, next to the arbiter. In rev A the pins are about 230 um of wire away
and the budget leaves 60% of the period (425 ps). In rev B they are within 40 um and the budget
leaves 48% (340 ps). The same registers serve both revisions. The ``res_`` registers stand at the
east edge. Their outputs are closed in rev A against the rev B budget of 50%, and their ready input
``res_ready`` keeps its budget of 38% in both revisions. The first through-bus stage and
its clock gate stand within 50 um of the west edge, and the input registers at the west edge.


Clock tree
==========

The ``clk`` root sits in the middle of the spine. A trunk built as an H-tree on M6 and M7 reaches
the eight tile clock pins at equal wire length, earlier than the spine's registers by the tile's own
insertion delay, so that tile and spine registers are clocked together. The spine's registers hang
on one branch beside the root and its clock gates on another, and the tree builder makes the trees
below them. The gated registers would otherwise come a gate and a subtree later than the rest. The
tile's insertion is taken from the tile's SS timing view at the slew that the trunk gives at the
pin, about 166 ps, and replaces the 250 ps budget. ``hclk`` has its own small tree, which is not
balanced with ``clk``.

In the tile the SRAM clock pins are taken off the clock before the tree is built, because the
builder would give them a tree of their own that reaches them long before the registers. Each SRAM
then gets its own BUFx12f (SLVT) beside its clock pin, fed from the register tree two stages above
the leaves, so the SRAMs are clocked 60 to 90 ps ahead of the registers at SS. This is for hold on
the SRAM address pins, which need 50 ps. At the leaves' latency the address paths from the landing
buffer could not meet hold at FF and setup at SS together. The register tree uses SLVT buffers
BUFx4 to BUFx16f and a BUFx24 root, with a skew bound of 20 ps and a slew aim of 75 ps.

.. list-table::
   :header-rows: 1
   :widths: 46 24 30

   * - At SS
     - Budget
     - As built
   * - insertion at any register, across the hierarchy
     - 650 ps
     - 511.6 ps (flat timing of the routed top)
   * - skew between any two registers, across the hierarchy
     - 120 ps
     - 89.6 ps (flat timing of the routed top)
   * - tile insertion, clock pin to registers
     - 250 ps
     - 225 to 235 ps (nominal)
   * - tile internal skew between registers
     - 40 ps
     - built with a 20 ps bound
   * - top trunk to the tile clock pins
     - 400 ps, matched within 30 ps
     -
   * - spread of the spine registers' arrivals
     - 50 ps
     -

The worst skew, between a spine register and a tile register, is the sum of the last three budgets,
120 ps. The SRAMs' early clock is intended and is not counted as skew.

Each through-bus stage has a clock gate that takes its clock a subtree, about 200 ps, ahead of the
512 registers that it gates. The second stage's gate is enabled by the first stage's valid bit, which
crosses 450 um of spine, and the first stage's registers capture the ``recon_in_`` ports at their
45% budget. Delay buffers (BUFx4, SLVT) on the gates' clock inputs clock each stage that much later.
The tree stage puts one on the first stage's gate and three on the second's, which gives the
second gate's enable its setup through the repairs that follow. The ECO stage then takes two of the
three off on the routed design, since the second stage's registers are also the ``recon_out_``
port registers, which must lie within 5% of the period (35.45 ps) of the mean arrival. With three
buffers they stood 47.6 ps after it at SS, and with two, 47.5 ps on the layout of 911c683. Each buffer is about 21 ps at SS, and the gate's enable keeps 27 ps of setup at the ECO
stage with one. The ECO stage also takes the first stage's buffer off. With it, the
``recon_in_`` port registers lay 38.9 ps after the mean arrival at SS on the layout after the
claim cursor fix (30.8 ps on the layout before it), and the ``recon_in_`` paths have setup to
spare (+107 ps at SS at sign-off with the buffer). The ECO stage does this after it has taken off
the input paths' spare hold buffers, so the earlier clock adds to their hold.

The tree stage's hold repair, made on estimated wires, leaves six to ten buffers on the
``recon_in_`` paths and on many ``cb_`` paths, with 46 to 70 ps of hold at FF. In flat timing
across the hierarchy the mean arrival includes the tiles' registers and lies later than the
spine's, so these paths have less setup there than at the top. The ECO stage takes off the hold
buffers that the fast corner can spare, the longest first: on the ``recon_in_`` register paths, and
on every endpoint of the ``cb_`` and ``recon_in_`` inputs with less than 45 ps of setup at SS, as
long as every endpoint that a buffer reaches keeps 20 ps of hold at FF (2,142 buffers on the routed
design of 1fcb989).

Current-block input paths with little hold go the other way. Their input delay counts from the
mean clock arrival, which the sign-off extraction puts about 5 ps later than the flow's, so the
sign-off timing reads their hold at FF about 5 ps below the flow. The ECO stage puts one more
buffer in front of each register whose hold from a ``cb_`` input is under 10 ps at FF in the
flow's timing (none on the layout of 1fcb989).

Power grid
==========

Each level has M1 and M2 rails. The tile adds M5 straps of 0.12 um every 4.32 um and M6 straps of
0.288 um every 10.8 um, and its M6 straps are its supply pins. The top adds M7 straps of 0.544 um at
a pitch of 10.8 um for each net over the whole block, which join the tiles' M6 straps and the spine's
grid. The M6 to M7 vias are placed at the kit's V6 cut pitch of 0.078 um. The spine has M5 straps of
0.12 um every 5.4 um and M6 straps of 0.288 um every 5.4 um. Over a 60 um band in the middle of the
die, where the clock root, the trunk's buffers and the broadcast registers draw about five times the
spine's average current, the M5 pitch is halved, so that each single-cut M2 to M5 via stack carries
half the current. The block is fed from the parent's horizontal M8 straps every 40 um, which cross
every M7 strap of their net; each crossing is a source point.

The static drop is computed at the typical corner (0.70 V) with the sustained workload's activity.
The levels' drops add, and the 2.5% limit is shared out.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Level
     - Limit
     - Reference
   * - tile, from its M6 supply pins
     - 1.0% (7.0 mV)
     - its own current, 3.5 mW for each SRAM
   * - top, from the source points to the tile pins
     - 1.5% (10.5 mV)
     - all eight tiles' current and the spine's

The top gets the larger share because its M7 grid carries all tiles' current from the source points.
At 3.5 mW each (Divot-ME requirements, Floorplan), the four SRAMs of a tile draw 20 mA at 0.70 V.

The tile's M5 pitch was 5.4 um in its first sign-off run, which read a static drop of 1.085% on VDD
and 1.016% on VSS against the 1.0% limit (``runs/tile_route_1.rst``). At 4.32 um the tile's drop is
within its limit in every later sign-off run.

A tile's current enters the top's grid at every crossing of a top M7 strap with one of the tile's
M6 supply straps, 192 crossings for each net. The drop analysis of the top feeds a block's current
at the centre of each shape of its supply pin. The tile's abstract therefore gives each M6 strap
as 17 pieces of the top's 10.8 um M7 pitch, each around one crossing of an M7 strap of its net. In
the tile's frame the top's VDD straps cross at 8.1 to 9.4 um (modulo 10.8) and its VSS straps at
2.7 to 4.0 um, because the columns stand 183.168 um apart. The VDD pieces end at 3.348 um and the
VSS pieces at 8.748 um (modulo 10.8), under the other net's straps, so every crossing still gets a
via as wide as the strap. The grid stage of the top fails if one does not. With each strap given
as one shape, the analysis took each tile's 89 mA at the middle of its straps and read 6.4%.


Layout status
=============

Both levels are routed to GDS. The tile gave SIGNOFF PASS on the present RTL
(``runs/tile_signoff_3.rst``), and so did rev A of the top, laid out at 1fcb989 with every check
of its whole run passing (``runs/top_signoff_10.rst``); the project's own checks pass on it, flat
timing across the hierarchy among them. Rev B has passed its stage and the project's own checks,
but not a whole sign-off run (``runs/top_revb_5.rst``). The top's setup and hold figures rest on
the tile's timing views and on the SRAM's typical-only view, and are estimates to that extent.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Tile
     - Top
   * - setup slack, SS (sign-off)
     - +57.3 ps
     - +18.8 ps
   * - hold slack (sign-off)
     - +11.5 ps
     - +5.4 ps (FF), +15.1 ps (SS)
   * - port skew of the clk port registers, SS (sign-off)
     - 12.6 ps (limit 35.45 ps)
     - 31.0 ps (limit 35.45 ps)
   * - flat setup and hold across the hierarchy (own check)
     -
     - +1.8 ps (SS), +5.4 ps (FF)
   * - static drop, VDD and VSS (sign-off)
     - 0.63% and 0.60% (limit 1.0%)
     - 1.12% and 1.15% (limit 1.5%)
   * - power, TT, sustained workload (sign-off)
     - 64.49 mW
     - 578.7 mW, tiles included
   * - synthesized cells
     - 33,911
     - 38,436

The top's layout is the routed design with the ECO stage's changes (see Clock tree).


Rev B ECO
=========

Rev B changes the budget of the ``res_`` outputs (38% to 50%) and the ``m_axi_`` budgets (40% to
52%), and moves the memory port from the north edge to the middle of the east edge. The clock tree,
the outline, the RTL and all other pins are frozen, and one tile master still serves all eight
places. At most 4% of the top's instances and 2% of the tile's may be added or moved. The base is the
rev A top's 69,540 instances other than fill and tap cells (69,532 cells and the 8 tiles), so the
limit is 2,781. The tile is not changed.

Rev A prepares for it with the memory-port registers near the middle of the east edge, the free
30 um band on that edge, and spare tracks in the east spine. The top's synthesis maps the memory
port's input cones against the rev B budget, since the ECO can only size and buffer them. The ``res_`` outputs meet 50% in rev A,
and ``res_ready`` keeps its 38% budget in both revisions.

The ECO is ``flow/me/8_revb.tcl``, run by ``make me-revb-eco`` on the routed rev A top
(``7_eco``). It times with the rev B budgets throughout.

#. Every cell that drives a clock net is kept from the repairs and locked in place, with its net.
   Without the lock, legalization moved two leaf buffers of the spine's tree beside the memory
   port's moved cells.
#. The 316 ``m_axi_`` pins move into the middle 30 um of the east edge, on every other track of M4
   and M6 and clear of the M6 straps, in the order of the rows of the logic that each one serves.
   Each port's buffer moves beside its pin, a constant output's tie cell with it, and an inverter
   between them with them. Repeaters that stand more than 20 um off the new way are taken out (38).
#. Setup and hold are repaired with the logic kept (sizes, buffers and cloned gates only), and cells
   on late paths may move nearer their loads. The changed nets are then routed and detail-routed,
   and repaired in rounds on extracted wires. These repairs time every ``clk`` input 35 ps later
   than its budget. Flat timing across the hierarchy counts the budgets from the mean arrival over
   the tiles' registers as well, which lies later, and on the layout of 911c683 it read 31 ps less
   setup from ``m_axi_arready`` than the ECO stage and missed by 18.4 ps.

The frozen items are checked by the sign-off command against rev A's routed layout: ports, logic
(sizes, buffers, inverter pairs, cloned gates and swaps of like pins only), the clock tree's cells,
places and sinks, every pin's shape but the memory port's, and the outline. The order of pins
along the east edge changes where the memory port fills the band, so it is not held. The added and
moved cells are a goal of the rev B configuration (at most 2,781). Both revisions are delivered.


Protocol models
===============

The window cache's ordering rules between the row scoreboard, the slot map, the refill stream and the
passes are model-checked in two Murphi models, ``model/wincache_messages.m`` and
``model/wincache_pipeline.m``. ``make model`` compiles both with Rumur and runs them, and fails when
a model reports an error or runs past five minutes.

Models
------

The message model covers row-done messages with tags, the release of a refill by the scoreboard, one
beat per burst in request order, pair valid and retire, pass accept and leave, the list switch with
its commit, the reuse of a picture buffer with a new tag, and a reset of the core domain alone
followed by BUF_ROWS restore writes. A message that the receiving state does not expect fails an
assertion. It checks that:

- a picture holds at most one tile, and a resident never keeps its tile across a reuse of its
  buffer,
- a slot pair is written only while no pass that reads it is in flight,
- a beat lands only in the slot and tile that requested it, carries the requested picture, and
  reads only rows that the scoreboard released under the picture's tag,
- a pass is accepted only on pairs that are valid for its picture and block position, and they stay
  valid until it leaves,
- from every state a waiting block can still be accepted.

The pipeline model is the pass-accept and prefetch pipeline, one rule firing per clock edge, with
the RTL's registers and tables: the position register, the window register, each tile's ready
registers for the window's position and the next one with the positions they were formed for,
``pos_ready``, the shared claim cursor, the pair held by each slot, each tile's lane (bursts not
issued and groups not written by slot, work slot, step count, release register), the passes in
flight, the arbiter's winner register, the tag queue and the registered landing credits. The accept
reads the pair state through the ready registers, and a refill completes into the pair state one
edge after its credit. ``pos_ready`` compares the waiting position with the ready registers'
positions, not with the window register, so a ready bit up to two edges old can accept a pass, as in
the RTL (Window state and acceptance). It checks that an accepted pair stays valid while its pass is
in flight, that no burst is issued for rows that the scoreboard has withdrawn, and that a waiting
block can always be accepted.

.. list-table::
   :header-rows: 1
   :widths: 12 40 14 14 8 12

   * - Model
     - Size
     - States
     - Rules fired
     - Time
     - Result
   * - messages
     - 2 tiles, 2 slot pairs, 2 buffers, 2 tags, 3 positions
     - 10,732,659
     - 65,457,670
     - about 205 s
     - no error
   * - pipeline
     - 2 tiles, 2 slot pairs, 3 positions, 2 bursts and 2 passes in flight
     - 17,423
     - 256,885
     - 2 s
     - no error

Both runs use three threads. Each check was seen to fail on a variant of a model with one rule
removed or weakened:

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Model
     - Variant
     - Failure
   * - messages
     - resident dropped only when the scoreboard's own tag changes
     - a resident kept its tile across a reuse of its buffer
   * - messages
     - list switch without waiting for passes in flight
     - a searched pair stays valid while a pass reads it
   * - messages
     - release without the tag comparison
     - a refill read rows that the scoreboard had not released
   * - pipeline
     - claim ignores the passes in flight
     - a pair stays valid while a pass reads it
   * - pipeline
     - release register not cleared by a scoreboard change
     - a burst was issued for rows that the scoreboard does not release now
   * - pipeline
     - ``pos_ready`` without the position compare
     - a pass was accepted on a pair that is not valid
   * - pipeline
     - the next position answered from the window's ready bit
     - a pass was accepted on a pair that is not valid

Counterexamples
---------------

The models found three faults in the design as first written. Each is fixed in the RTL. No run of
the testbench reproduces any of the three yet (Divot-ME design review, Model counterexamples), so
these fixes are checked only by the models. The table gives the test that each case needs.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Fault and fix
     - Bench test needed
   * - Stale mark lost at the switch (messages). The tile assignment was computed at COMMIT and
       copied at the switch, which discarded a drop taken in between, so a resident whose buffer
       had been reused twice (tag back to its old value) kept its tile and its old pixels. The
       assignment is now made at the switch from the live slot map.
     - Reuse the buffer of a resident that no list names, send a row-done message of the new tag
       between COMMIT and the picture start, then list that buffer with the old tag again. The tile
       must be reloaded, and the results must match the reloaded picture.
   * - Stale check against the scoreboard's tag (messages). A core reset returns every scoreboard
       tag to 0, so a row-done message with tag 0 for a buffer whose resident had tag 1 did not look
       like a new tag. A resident is now dropped when a row-done message or BUF_ROWS write names its
       buffer with a tag other than the resident's own.
     - After a core reset with no restore write for buffer b, load (b, tag 1) from a complete list
       entry, drop it from the lists, and send a row-done message of (b, tag 0). SLOT_VALID must show
       the tile empty.
   * - Lane running past the window (pipeline). After the block position jumped without a picture
       start, the claim cursor reclaimed a slot whose pair one tile had not yet issued, so that
       tile's step count passed the window and it fetched pairs out of order. A claim now waits
       until every tile has issued and written the slot's previous pair.
     - Move the block position ahead by more than the window without a picture start while one
       tile's picture is not released, then release it. Every block must be accepted, and each
       tile's bursts must come in pair order.

The third case needs a jump of the block position that the raster order of Divot-ME interface,
Current block, does not produce, so its bench test drives the port outside that order. Outside that
order a restart of the claim cursor can also strand pairs that it claimed ahead of the restart slot
and no tile has issued, and the block stream then stops. This was found with the bench and is not
fixed. No proof covers raster order here; the bench's runs, all in raster order but the jump of the
rowdone run, never reached that state.

Within raster order, a proof of the prefetch (Proofs for surviving mutants, ``prefetch_held``)
shows that the claim cursor never restarts onto a pair that its slot holds, for pictures of at most
4080 rows. The window cache changes the picture size only at a list switch (Slot map and list
switch). Two faults of the RTL as frozen at commit 3898f48, found with the testbench, lie outside
the proof. Their bench runs, ``tall`` and ``resize`` (Divot-ME bench runs, Runs), failed on it and
pass on the present RTL:

- A picture of 4081 to 4095 rows stopped the block stream. After the last pair of block row 255 the
  cursor's block row wrapped to 0, the cursor restarted at the window's first pair, and it waited on
  a held pair that no lane issued, because the restart also returned every lane to the window's
  first slot. Fixed by a ninth bit on the cursor's block row (Prefetch engines and arbiter).
- A PIC_SIZE write that narrowed the picture between pictures let the cursor, still at the old
  picture's last window, claim pairs beyond the new width, and the lanes read tiles outside the
  picture (Divot-ME interface, Memory port). The next picture's list switch cleared the slots, so
  its results were right. The cursor's test for a pair inside the picture compares the pair column
  with the width, and the window cache takes the picture size only at a list switch.

Decisions
---------

The models settled the following rules, which the sections above state where they belong:

- ``pos_ready`` is registered. A block at the window's position or the next one is answered on the
  edge after its position appears, from ready registers tagged with their positions, and any other
  position waits until the fourth edge. The input unit holds ``pos_*`` until the block is accepted
  (Window state and acceptance).
- The first block after a core reset is handled as a picture start (Operation).
- COMMIT sets the commit bit at once and starts a 16-cycle check. List writes are ignored while the
  bit is set or the check runs, and a LIST_LEN field above 8 is taken as 8 (Slot map and list
  switch).
- The tile assignment is made at the switch, which waits for no pass and no refill in flight, and
  every window is cleared at the switch (Slot map and list switch).
- A resident that no active list names is dropped when a row-done message or BUF_ROWS write names
  its buffer with another tag (Slot map and list switch).
- A row-done message or BUF_ROWS write with the stored tag keeps the larger count, and when a
  message and a write reach one entry in the same cycle the message takes effect first (Row
  scoreboard).
- A pair is released as a whole, one tile is evaluated a cycle, and a change of the buffer's entry
  withdraws the release for a cycle (Row scoreboard).
- One claim cursor serves all tiles, deadlines are the pair's distance from the window base and then
  the burst index, and the arbiter's grant is checked against the winner's present request
  (Prefetch engines and arbiter).
- A response beat with no burst in the tag queue is dropped and sets axi_error (Memory port).

What the models leave out
-------------------------

Both models are cut to finish within five minutes. The message model has one beat and one row group
per burst and pair, one row-done message in flight, and one buffer whose picture is being
reconstructed while the other is finished. It writes the shadow lists and COMMIT in one step, so
partial list writes are not explored, and it cannot reach the over-eight check, which the ``lists``
run of the testbench covers. Its prefetch engine claims a pair for each tile only after issuing the
previous one, and the shared cursor of the RTL is covered by the pipeline model instead. The
pipeline model has one picture and no scoreboard arithmetic (release is a free input for each
tile), one burst per pair, and a list switch that applies in one edge. Neither model covers the
margin arithmetic, the landing credits beyond one entry, the AXI response codes or the register
bus.
