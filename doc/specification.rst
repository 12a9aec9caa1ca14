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
     - active low, released synchronously to ``hclk`` by the bus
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
At that block the spine waits until the commit bit is set and no pass is in flight, switches the
lists, and assigns the pictures of the new lists to tiles.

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

Each tile has a landing buffer of 16 group entries. It takes one beat (two groups) at a time and
writes one group a cycle to its bank, in any cycle in which the search does not read that bank. Each
group written returns a credit (``fill_credit`` with its pair) to the spine, which sends a beat to a
tile only while the tile has at least two free entries. A tile therefore drains half a beat a cycle,
and consecutive bursts must go to different tiles for the memory port to run at one beat a cycle
(Prefetch engines and arbiter). A read and a write do not meet on one bank.

Tile pipeline
-------------

The edges below count from the spine's west input register (edge 0, Latency).

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Stage
   * - 2
     - tile input register (``cur_``)
   * - 3
     - window read address (group columns, clamps, bank words)
   * - 4
     - SRAM read
   * - 5
     - 48-to-31 pixel alignment with edge replication
   * - 6
     - absolute differences
   * - 7
     - 16-to-2 carry-save compression per candidate
   * - 8
     - accumulation in two cost lanes (final cost after row 15)
   * - 9 to 10
     - two-level minimum select, ``best_`` output register

The current row waits at edges 3 to 5 for its window data, because the search center arrives with
the first row. The tile's latency from its input register to its output register is fixed and equal
in all tiles, and the eight ``best_valid`` pulses arrive in one cycle. It is 8 edges in the plan and
may grow to 12 (Latency). The SRAM read and the alignment use about 650 of the 709 ps (estimate,
typical-only SRAM model). The read data may therefore be registered before the alignment at the cost
of one edge.

The tile has no backpressure and processes rows as they arrive. Its clock gates stop the SAD
pipeline while no pass runs and clock each landing entry only when it is written. The tile's reset
arrives from a spine register and is registered once more inside the tile.


Spine units
===========

Input and broadcast
-------------------

``cb_`` rows are registered at the west edge. The input unit clamps the centers, computes the slot
base, and asks the window cache whether the block can be accepted. The block is accepted only as a
whole, when the window cache answers ready for its position and a result queue entry is reserved for
it. The decision takes two cycles, which a two-row skid buffer behind the registered ``cb_ready``
covers. Once accepted, all rows of the block are taken, and consecutive blocks follow with no idle
cycle when the windows are ready.

Rows go to the tiles' ``cur_`` pins through one register in the middle of the spine. With the first
row the broadcast carries the block position, slot base, clamped and supplied centers, and each
tile's list membership and reference indices taken from the active list set at acceptance. The spine
also drives ``cfg_`` from PIC_SIZE and LAMBDA, and each tile's reset from a register.

Slot map and list switch
------------------------

The list set is double-buffered. Software writes the shadow half (LIST_LEN, L0_ENTRY, L1_ENTRY) and
sets COMMIT. A picture-start block is held until COMMIT is 1 and no pass is in flight. The switch
then copies the shadow set to the active set, clears COMMIT, marks all window pairs invalid (the new
picture starts at block row 0), and assigns tiles. An accepted pass carries its tiles' list
membership and reference indices until its result leaves, and a switch cannot reach a pass in
flight.

A COMMIT write is checked when it arrives. If the shadow set names more than eight distinct buffers,
or a list length is above 8, the commit is refused. STATUS.list_error is then set, the commit bit
stays 0, and a picture-start block waits for a good commit, which clears list_error.

A picture is identified by its buffer index and tag. At a switch the pictures of the new set are
taken in list order (L0 entries, then L1 entries), each buffer once, and assigned as follows:

#. A picture whose buffer and tag match a resident keeps that tile.
#. A new picture takes the tile that holds its buffer with another tag, if there is one. A
   buffer is thus resident at most once.
#. Otherwise it takes the empty tile with the lowest index.
#. Otherwise it replaces a resident that the new set does not name: the highest temporal layer
   first, then the one assigned earliest, then the lowest tile index.

Entries that name one buffer describe one picture and must agree in tag, temporal layer and complete
flag, and a list names a buffer at most once. A picture that is in both lists uses one tile. A
resident that the new set does not name stays resident, with no refills and no cost lanes, until it
is replaced. A core reset empties all tiles.

Row scoreboard
--------------

The scoreboard keeps a tag and a completed row count for each of the 16 picture buffers, whether or
not the buffer is resident, so a row-done message that comes before its picture has a tile is kept.
A message with the buffer's tag replaces the count. A message with another tag sets the new tag and
restarts the count from the message. A reused buffer therefore cannot release a refill from its
previous picture. BUF_ROWS writes set a buffer's tag and count directly, which restores the
scoreboard after a core reset.

A burst reads rows y0 = 8 ty to y1 = min(8 ty + 7, H - 1) of one picture. It is released when the
buffer's tag equals the picture's tag and the count has reached min(y1 + MARGIN + 1, H), or when the
picture's list entry has its complete flag set. The cap at H lets the bottom rows of a picture be
released once the whole picture is reconstructed. MARGIN is the loop-filter margin, 8 rows at reset.

Prefetch engines and arbiter
----------------------------

Each tile has a prefetch engine that requests, in running order, the pairs that its window needs
ahead of the waiting block's position. A pair slot is requested only when it is free, that is when
its previous pair has been written completely and all accepted passes that read it have left the
tile. A pair of block row by is up to eight bursts, one for each 8-row band ty of its window rows
inside the picture.

Reference pictures lie in memory in 32 x 8 pixel tiles of 256 bytes in raster order. One burst is
one memory tile and one 8-beat INCR transfer (Divot-ME interface, Memory port). The bottom band of a
picture whose height is not a multiple of 8 also brings rows beyond H - 1 from the padding of the
buffer's last tile row. Those rows are written to the window but not read.

The arbiter issues, among the bursts that the scoreboard has released and whose slot is free, the
one with the lowest key (block step at which its pair is first searched, band ty), ties to the
lowest tile. All tiles in a list share the block position, and bursts of one pair therefore
interleave over the tiles band by band. This is needed because a tile's landing buffer drains only
half a beat a cycle. At least 20 bursts can be outstanding, which covers 150 cycles of memory
latency at one beat a cycle. A tag queue gives each returning beat its tile, slot pair and window
row, in issue order.

The window cache keeps, for each tile and slot pair, the running pair index and block row that it
holds, the groups written, a valid bit set when all groups are written, and the number of accepted
passes that read it. A block is ready when the list switch is done (for a picture-start block) and
each tile in a list holds, valid for this block row, all in-picture pairs among the block's seven
searched pairs. A refill that completes after a list switch does not make its pair valid for the new
picture.

Memory port
-----------

The AXI4 read master issues 8-beat bursts on one ID, with register slices on ``arready`` and
``rready``. ``rready`` follows the landing credits of the tile that the next beat belongs to, so no
beat is dropped. A nonzero ``rresp`` or an ``rlast`` that disagrees with the design's own beat count
sets the sticky STATUS.axi_error. The beat is still written, and bursts are delimited by the beat
count.

Merge and result queue
----------------------

The eight tiles' ``best_`` outputs are registered in the spine and compared per list in two levels,
a four-way minimum over each row of tiles and then a two-way minimum, counting only the tiles in
that list. The lowest cost wins, ties to the lowest reference index. The vector of the winner is
(cxc - 8 + j, cyc), where (cxc, cyc) is the clamped center that the tile searched around, which is
the L0 center if its picture is in L0 even for the L1 result. A list with no entries reports
list-valid 0 with zero fields. The result enters a four-entry queue at the east edge that drives
``res_``. An entry is reserved when a block is accepted. The pass counts as in flight for the window
cache until its ``best_`` results are taken by the merge.

Through-bus
-----------

``recon_in_`` passes two register stages and leaves as ``recon_out_`` exactly two cycles later. The
first stage stands within about 50 um of the west edge, and the second about 150 um from the east
edge, which gives the long middle segment a whole cycle. The stages are not retimed, and the valid
bits are not gated. The first data stage is clock-gated by ``recon_in_valid`` and the second by the
first stage's valid bit, so a lone beat still leaves after two cycles and the data are held while
valid is low.

Register block and clock crossing
---------------------------------

The AHB-Lite slave runs on ``hclk``. All registers are in the core domain and are reached through a
four-phase request and acknowledge handshake with held data. The core end drives a one-cycle strobe
on the core register bus, and each unit answers its own addresses in the next cycle. Each end sees
the other domain's reset through a synchronizer and abandons a transfer cleanly. An access is done
once or not at all. The AHB address capture and ``ahb_hreadyout`` take ``hresetn`` directly as a
synchronous reset. An address phase in the first cycle after ``hresetn`` rises is therefore
captured. Its data phase is extended until the register logic is out of reset and the core transfer
has completed.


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
   * - 2 to 10
     - tile (Search tile, Tile pipeline)
   * - 11
     - merge input register
   * - 12 to 13
     - per-list compare, vector
   * - 14
     - result queue output, ``res_valid``

The plan gives 14 edges and leaves 4 of the allowed 18 for stages that placement may call for. The
tile may use them (up to 12 edges from its input register to its output register), and the spine's
parts before and after the tile are fixed at 2 and 4 edges. The bound holds while ``res_ready`` is
high.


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
76 cycles of slack a slide. It runs at 16 cycles a pass.

A row turn costs no extra port bandwidth. The running pair index puts the next row's first four
pairs into the slots beyond the right edge during the row's last four pair positions, and the next
row's pair 4 has two positions to load, as in the middle of a row. The stall per row turn is
therefore max(0, 512 + L + D - 32 P) cycles, the same as any slide, and zero in the sustained
workload. A row turn can also wait for the sibling cores to release the next block row's lower
window rows, which the row scoreboard decides and this figure does not include.

At a picture start the windows are empty. The first block waits for four pairs in each tile in a
list (2,048 beats for eight tiles), about 2,048 + L + D cycles, after the list switch has waited for
the passes in flight to leave. Pictures at the top and bottom block rows need fewer bands.

The testbench reports the mean cycles per pass of the sustained workload, with ``res_ready`` held
high. It is measured at the result port as (t_last - t_first) / (N - 1), where t_first and t_last
are the cycles of a picture's first and last ``res_valid`` and N is the number of its passes. This
leaves out the picture-start fill, which lies before the first pass, and includes the row turns.
The limit is 16.0.


Resets
======

Each domain synchronizes both the assertion and the release of its reset through two plain
flip-flops. The registered reset drives the logic's synchronous resets and gates the domain's ready
and valid outputs, which therefore change only at a clock edge. A domain is in reset from the second
edge after its reset input falls to the second edge after it rises, and no port accepts or offers a
transfer in that time. The tiles receive the core reset through one spine register and one tile
register, two edges after the spine. Rows accepted in the first cycle after the spine leaves reset
reach the tiles' input registers two edges later, after the tiles have left reset. Both clocks must
run while either reset is asserted.

Only control state is reset (valid bits, counters, pointers, registers of the register map). Wide
data registers and SRAM contents are not, and the window pairs are invalid after a core reset. A reset of the core domain alone clears the search, the window cache and the registers, and the
AHB slave meanwhile answers core register accesses with ERROR. A reset of the fabric domain alone
clears only the AHB slave and its end of the handshake, and the search goes on. When both are
asserted together they may be released in either order. What each reset does at the ports is given
in Divot-ME interface, Resets.

The minimum lengths follow from the handshake between the domains. The numbers below are edges of
the named clock.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - ``clk``
     - ``hclk``
   * - core reset reaches the spine (synchronizer)
     - 2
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
   * - core reset, total (10 ns + 7 x 709 ps at nominal clocks)
     - 7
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

The longer total is 15 ns at nominal clocks. Both resets are given the same minimum of 32 ``clk``
cycles and 8 ``hclk`` cycles (22.7 ns and 20 ns at nominal clocks). A reset that meets both counts
is at least four thirds of either total at any ratio of the two clocks, and one rule serves both
resets. The lengths stand in Divot-ME interface, Resets.


Scan and clock gating
=====================

All flip-flops except the reset synchronizers are scan flip-flops (SDFH), and the logic uses
synchronous resets. The kit has no scan flip-flop with an asynchronous reset. The synchronizers are
therefore plain flip-flops, and ``scan_en`` holds their outputs inactive during shift. The kit's
scan flip-flop has only an inverted output, and a chain inverts at each stage. No chain ends on a
synchronizer's first stage.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Chains
     - Content
   * - tile, 0 to 7
     - the tile's registers, balanced by location after a first placement
   * - top, k = 0 to 15 (``clk``)
     - ``scan_in[k]``, tile k div 2 chains 4 (k mod 2) to 4 (k mod 2) + 3 in series, then a
       sixteenth of the spine's ``clk`` registers, ``scan_out[k]``
   * - top, 16 (``hclk``)
     - the fabric domain's registers

Chains are stitched after placement, and the RTL ties the scan outputs low. A shift simulation
through all chains of the stitched netlists checks them.

Clock gates are the kit's ICG cell behind a wrapper, with the test enable tied to ``scan_en``. All
gates pass the clock in shift. They gate the SAD pipeline while no pass runs, the landing buffer
entries, the two through-bus data stages and the register block. SRAMs, clock gates and
synchronizers each stand behind a wrapper module.


Floorplan
=========

The first outline follows from the estimates and is corrected at RTL freeze from the synthesized
area.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Tile
     - about 148 x 106 um, 62% utilization
   * - Channels between tiles in a row
     - 10 um, plain
   * - Spine
     - full width, 100 um tall
   * - Block
     - about 622 x 312 um (1.99 : 1)
   * - North row (``u_tile0`` to ``u_tile3``, west to east)
     - R0, pins on the south edge
   * - South row (``u_tile4`` to ``u_tile7``, west to east)
     - MX, pins facing north

Tile outline
------------

Utilization counts the standard cells with taps and the SRAMs over the core of the routed tile. An
SRAM is 16.72 x 84.0 um, and four take 5,618 um2. The cells are taken at about 0.114 um2 each on
average (a fifth scan flip-flops at 0.36 um2, the rest about 0.05 um2), which gives 4,100 um2 for
36,000 cells (estimate). At 62% the tile is 9,720 / 0.62 = 15,680 um2.

The SRAMs stand upright along the tile's outer edge (north in R0), with their pin edges (M4) facing
the tile's logic. They set the height at 84 um plus a 22 um band along the spine edge for the
interface registers, about 106 um, and the area then gives a width of about 148 um. The outline is a
whole number of sites (0.054 um) and an even number of rows (0.27 um), so that the MX copies keep
their rails, for example 2,740 sites by 392 rows (147.96 x 105.84 um).

The tile's pins lie on M5 along its spine edge, in the order of the spine's buses (``cur_``,
``fill_``, ``best_``, ``cfg_``, ``scan_``, with ``clk`` and ``rst_n`` in the middle). Both rows then
line up with the spine. About 600 pins take 39% of the edge at every second M5 track.

Spine height
------------

The spine is sized by its horizontal wiring, not its logic. Its buses, counted at full width, are
taken as the load of its busiest cut, which is an upper bound because no single cut carries all of
them.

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
leaves 2,570. The cut is then 64% full, which leaves room for the spine's local nets and the rev B
ECO. At the earlier 70 um the same count gave about 91%. The tiles use M1 to M6, and the top crosses
them only on M7, which runs north to south.

Block outline
-------------

Four tiles and three 10 um channels give 4 x 148 + 30 = 622 um, and two tiles and the spine give
2 x 106 + 100 = 312 um, a ratio of 1.99. The channels hold no logic. The middle channel of the south row
carries ``clk`` from the south edge to the spine. The spine holds about 62,000 um2 for some
3,400 um2 of logic, since its height is set by the tracks.

Pins
----

Side pins use M4 and M6. North and south pins use M7 and reach the spine over the tiles. Pin use
counts every second track of the layers named.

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
     - ``ahb_`` (86), ``rowdone_`` (26), ``scan_`` (35), clocks and resets (4)
     - over the south tiles, ``clk`` in the middle channel
     - low

The memory port's registers, including the slices on ``arready`` and ``rready``, stand within about
40 um of the middle of the east edge, next to the arbiter. In rev A the pins are about 230 um of
wire away and the budget leaves 60% of the period (425 ps). In rev B they are within 40 um and the
budget leaves 48% (340 ps). The same registers serve both revisions. The ``res_`` registers stand at
the east edge and are closed in rev A against the rev B budget of 50%. The first through-bus stage
and its clock gate stand within about 50 um of the west edge, and the input registers at the west
edge.


Clock tree
==========

The ``clk`` root sits in the middle of the spine. A balanced trunk on M6 and M7 reaches the eight
tile clock pins at equal length, earlier than the spine's registers by the tile's own insertion
delay, so that tile and spine registers are clocked together. The tile's SRAM clock pins hang on its
register tree, not on a separate macro tree, so that they fall within its skew budget. ``hclk`` has
its own small tree, which is not balanced with ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Budget at SS
     - Value
   * - insertion at any register, across the hierarchy
     - 650 ps
   * - skew between any two registers, across the hierarchy
     - 120 ps
   * - tile insertion, clock pin to registers and SRAMs
     - 250 ps
   * - tile internal skew
     - 40 ps
   * - top trunk to the tile clock pins
     - 400 ps, matched within 30 ps
   * - spread of the spine registers' arrivals
     - 50 ps

The worst skew, between a spine register and a tile register, is the sum of the last three lines,
120 ps. The tile's measured insertion from its timing view replaces the 250 ps budget when the trunk
is built.


Power grid
==========

Each level has M1 and M2 rails with M5 and M6 straps. The tile's supply pins are its M6 straps. The
top adds M7 straps over the whole block, which join the tiles' M6 straps and the spine's grid. The
M6 to M7 vias are spaced to the kit's via spacing rule. The block is fed from the parent's M8
straps, taken as source points on the M7 straps every 40 um.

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


Rev B ECO
=========

Rev B changes only the ``res_`` output budget (38% to 50%) and the ``m_axi_`` budgets (40% to 52%),
and moves the memory port from the north edge to the middle of the east edge. The clock tree, the
outline, the RTL and all other pins are frozen, and one tile master still serves all eight places.
At most 4% of the top's instances and 2% of the tile's may be added or moved.

Rev A prepares for it with the memory-port registers near the middle of the east edge, the ``res_``
registers closed against 50%, the free 30 um east band, and the east spine's tracks at about 64%.
The ECO is a script on the routed rev A top:

#. Move the 316 ``m_axi_`` pins into the middle 30 um of the east edge on M4 and M6.
#. Remove the routes between the old pins and the first registers, and route the new short
   ones incrementally. No other net is rerouted.
#. Time with the rev B budgets and repair only the memory-port nets with buffers and sizing. No
   clock cell is added, removed or resized.
#. Count the added and moved instances against the 4% limit. About 320 are expected, near 1% of
   the top (estimate). The tile is not touched.
#. Prove the ECO netlist equivalent to the frozen RTL and sign it off against the rev B limits.

Both revisions are delivered.


Protocol models
===============

The window cache's ordering rules between the row scoreboard, the refill stream and the passes are
model-checked in Murphi before its RTL is written. The message model covers row-done messages with
tags, refill request and release, memory beats, pair valid and retire, pass accept and leave, the
list switch with its commit bit, buffer reuse with a new tag, and a reset of the core domain alone
followed by the restore writes. It runs at two tiles, two pairs and two pictures, and any message
that a state does not expect is an error. The pipeline model follows the prefetch, arbiter and
pass-accept pipeline cycle by cycle, since acceptance reads the pair state and refill completion
writes it later. Both check ownership (one picture a tile, a pair written only while no pass that
reads it is in flight), data (a pass reads only pairs valid for its picture and block row, from rows
released for the right tag), order and freedom from deadlock. At this revision the models have not
run, and no findings are listed here.
