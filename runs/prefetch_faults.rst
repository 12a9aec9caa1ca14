Prefetch: a proof for the claim check's mutant, and two faults it exposed
=========================================================================

The surviving mutant 23 of the sign-off mutation check changes which slot's
issue state the claim cursor reads when it meets a pair that its slot already
holds. A proof of ``wc_prefetch`` (``make formal-prefetch_held``, commit
19d826f) shows that in raster order this never happens, for pictures of at
most 4080 rows at a constant size. Its tasks for the two cases beyond that
reach the condition::

    SBY [prefetch_held_proof]  summary: engine_0 (smtbmc yices) returned pass for basecase
    SBY [prefetch_held_proof]  summary: engine_0 (smtbmc yices) returned pass for induction
    SBY [prefetch_held_short]  ... failed assertion ... step 6     (window moves back without a switch)
    SBY [prefetch_held_tall]   ... failed assertion ... step 7     (last block row 255)
    SBY [prefetch_held_resize] ... failed assertion ... step 6     (PIC_SIZE changed between pictures)

Both cases were then driven through the ports in two new bench runs, on the
RTL, on a text-patched copy with the mutant, and on the sign-off command's
mutant netlist (with the mutant on and off):

=============================================  ==========  ==========  ============
Case (seed 1)                                  RTL         mutant 23   netlist, off
=============================================  ==========  ==========  ============
32 x 4095 picture                              hang        hang        hang
32 x 4080 and 64 x 4080                        pass        --          --
PIC_SIZE 32 x 64 to 288 x 64, 200 or 0 idle     pass        pass        pass
PIC_SIZE 288 x 64 to 32 x 64                   fail        fail        fail
=============================================  ==========  ==========  ============

::

    run tall: BENCH ERROR at cycle 93041: watchdog: no result, transfer or message for 60000 cycles
    run resize: BENCH ERROR at cycle 6796: read of buffer 8 tile (0,12) lies below the picture

In the tall picture the cursor's block row wraps from 255 to 0 after the
last pair, the cursor restarts onto the window and waits at (251, 0) for a
pair that no lane issues, since the restart also returned every lane to the
window's first slot. The same stop came at memory latencies of 0, 2 and 30,
with seeds 2 and 3, and at widths of 64 and 96. After a narrowing PIC_SIZE
write the cursor, still at the old picture's last window, claims pairs past
the new width, because ``in_picture`` checks only the block row, and 20
bursts read tiles outside the picture. The next picture's switch clears the
slots, and its results match.

Both are faults of the frozen RTL that the interface's inputs reach. The runs
``tall`` and ``resize`` stay in the bench as listed misses (``make
bench-faults``, row ``bench_faults`` in ``signoff/pending``); the sign-off
command's bench list keeps the nine runs that pass. The fixes (a ninth bit on
the cursor's block row or a limit of 4080 rows; a column check in
``in_picture``) change the RTL, the layout and the sign-off, and are not made.

A candidate fix was tried on a copy of ``wc_prefetch`` outside the
repository: the cursor's block row gets a ninth bit, so that it steps to 256
after the last pair of row 255 and leaves the picture, and ``in_picture``
also checks the pair column against the width::

    -  reg  [7:0]  cur_by;
    +  reg  [8:0]  cur_by;
    -  wire        in_picture = cur_by <= last_tile_row[8:1];
    +  wire        in_picture = (cur_by <= {1'b0, last_tile_row[8:1]}) & (cur_q < pairs_per_row);

with the compares, the restart and the slot's ``id_by`` widened or cut to
match. All eleven runs pass on it in the simulator, and so do the tall
picture at widths 64 and 96 and at memory latency 0, and the resize steps
288 to 32, 32 x 200 to 512 x 64 and 32 to 288 pixels with no idle cycles.
It is not in the RTL: the RTL is frozen for the signed-off layout, and the
change needs synthesis, a new layout, equivalence and a whole sign-off run.

Mutant 23 differs from the RTL only in the tall case, where the RTL itself
stops: the mutant waits where the RTL skips and fetches one pair a second
time. In the resize case every slot is issued and quiet when the cursor meets
a held pair, so the two selects agree. No passing run catches it.

In the four-state simulator both runs fail in the same cycle with the same
message (seed 1). Not run: widths other than 32, 64 and 96 for the tall
case, and narrowing steps other than 288 to 32 pixels.

The landing checks on a clean clone of 8a018f2 (``.ci/run``, empty HOME)
passed 17 steps and listed ``bench_faults``, with none failing, in 1,651 s::

    LISTED bench_faults (206 s): run tall: a 32 x 4095 picture hangs at block (0,251) ...
    1 listed in signoff/pending
    17 passed, 0 failed

Fix
---

The candidate fix went into the RTL unchanged in f0b6a29, and ``tall`` and
``resize`` joined the bench list of the design's configuration. The sign-off
command's lock, design, bench, coverage and mutation checks then passed on a
clean clone (all bench items, 28 of 30 and 18 of 20 mutants, the same four
survivors), and ``make formal`` passed with the claim check's proof widened
to every height up to 4095 rows (25 s). A probe on the fixed RTL saw the
cursor meet a held pair once, in ``resize`` at slot pair 3; with a 64 x 16
picture narrowed from 288 pixels it meets slot pair 0, where mutant 23 reads
another slot's state. The bench's new read count and run ``refetch`` (ac0438b)
catch the mutant there, and the mutation check passed with 29 of 30. The
layout that the fix called for is in ``top_route_4``.
