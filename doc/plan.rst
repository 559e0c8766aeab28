============================
Englewood-CHOL specification
============================

Englewood-CHOL factors the reduced camera-IMU Hessian of a drone's sliding window as
a sequence of supernodes in elimination-tree postorder. It is one flat ASAP7 block,
``chol``, timed at 900 MHz (1.111 ns) at SS, 0.63 V and 100 C with OCV. The ECO
revision ``chol_eco`` (revision B) changes only the bank arbiter. What you see at the
ports is given in the interface document. This document gives the design behind
them, its arithmetic bit for bit, and its floorplan and clocking.


Design
======

Each supernode owns a frontal matrix F with n pivot columns and r rows below them.
F sits as a lower triangle in sixteen panel banks. The block runs four phases per
supernode, in the order of the descriptor table.

=========  ===========  ================================================================
Phase      Bank owner   Work
=========  ===========  ================================================================
SCATTER    lanes        Every pending update matrix whose parent is this supernode is
                        added into F, in increasing child index.
PANEL      lanes        The Hessian panel arrives on ``s_axis`` and is added into F's
                        pivot columns, four words a beat.
FACTOR     compute      The diagonal unit factors F11 column by column and keeps each
                        1/l_jj in registers. The array solves L21 = F21 L11^-T one
                        column behind it, then forms U = F22 - L21 L21^T in tiles into
                        an update set. Once the solve is done, the factor panel is read
                        back and sent on ``m_axis`` while the update runs.
CLEAR      clear        All sixteen banks are cleared in 128 cycles.
=========  ===========  ================================================================

A root (r = 0) has no update. An update matrix waits in its set until its parent's
SCATTER phase. At most two can be pending at once, and a postorder that needs a
third is a descriptor fault. A sliding-window tree is a chain, which needs one set.
The panel is never added while a scatter into the same F is pending, because PANEL
starts only when the lanes are idle.

The array has 2 x ``ARRAY_COLS`` PEs, and ``ARRAY_COLS`` is set to 1 in the package.
Trial synthesis of the 2 x 2 array measured 121,386 cells, 2.4 times the requirements'
estimate, so the array is 2 x 1, the accepted size nearest the estimate. The RTL
also builds and passes every test at 2, which you select without editing the package
through the define ``CHOL_ARRAY_COLS`` (see Array below). Sizes that depend on the array
are given for both values where they differ.

Units
-----

=====================  =========================================================================
Module                 Content
=====================  =========================================================================
chol_stream_in         ``s_axis`` skid buffer, packet decode and checks, index-map writes
chol_sequencer         descriptor table (one fakeram7_128x64), phases, update sets, done and error
chol_diag              one FP32 fused multiply-add, pivot check, reciprocal square root
chol_array, chol_pe    2 x ARRAY_COLS PEs, operand strips or column queue, F22 prefetch
chol_update_buffers    four fakeram_256x128, sets {0, 1} and {2, 3}
chol_scatter           tile address stage, index map (two fakeram7_256x32), four lanes
chol_bank_arbiter      conflict, hold and forwarding checks, beside the panel banks
chol_bank_crossbar     lane and compute ports, clear, sixteen fakeregfile_128x64 panel banks
chol_stream_out        factor packet packer, ``m_axis`` skid buffer
chol_fp_fma            fused multiply-add, FMA_LATENCY = 5 cycles, no enable and no reset
chol_fp_add            addition, ADD_LATENCY = 2 cycles
chol_sram_*            one wrapper for each macro type
chol_clock_gate        wrapper of the ICG cell, test enable on ``scan_en``
chol_sync              two-stage reset synchronizer
=====================  =========================================================================


Frontal indexing
================

A supernode has n pivots (1 to 32) and r rows below. Its padded pivot count is
n' = n + (n mod 2). Frontal index f numbers the rows and columns of F:

* pivots are f = 0 to n - 1,
* f = n is a pad row and column when n is odd,
* below row i is f = n' + i, for i = 0 to r - 1.

The frontal size is m' = n' + r. Row pair p holds rows 2p and 2p + 1, and below pair
a is pair n'/2 + a. F has P = ceil(m'/2) pairs and R = ceil(r/2) below pairs.

The pad row is needed because an update tile covers two below rows that must share
one bank entry. Without it, an odd n (n = 15, r = 60) puts below row 0 at f = 15, the
second half of pair 7. Every tile then straddles two entries, the operand stream reads
two entries per step, and the 60 below rows span 31 pairs and 496 tiles instead of
30 pairs and 465. The pad row is never written by a panel or a scatter, is not
counted as data, and appears as +0 in the factor packet.


Bank layout
===========

Each fakeregfile_128x64 bank entry holds two FP32 words of one column of F, row 2p in
half 0 (bits 31:0) and row 2p + 1 in half 1 (bits 63:32). The entries of column j are
pairs floor(j/2) to 43, numbered consecutively after those of the columns before it:

* e(p, j) = off(j) + p - floor(j/2),
* off(2q) = 88q - q(q - 1),
* off(2q + 1) = off(2q) + 44 - q,
* bank = e[3:0] and row = e[10:4].

Word F[f][j] is in entry (f >> 1, j), half f & 1. The package function
``chol_pkg::entry_index`` returns e. The layout does not depend on m', so a child's
update and its parent's panel use the same formula.

The skew by column puts consecutive pairs of a column in consecutive banks. A panel
beat (rows 4q to 4q + 3 of one column) therefore writes two entries in two banks, and
the update's operand stream reads one entry per step of k.

Capacities
----------

================================  ==========  ===================================================
Quantity                          Limit       Reason
================================  ==========  ===================================================
frontal size m' = n' + r          88          Aligned pairs of an 88 x 88 lower triangle take
                                              1,980 entries of 2,048 (largest e is 1,979). At
                                              m' = 90 they would take 2,070.
rows below r, non-root            62          A 2 x 2 tile is one 128-bit entry at either
                                              array size, and a set has 512. R = 31 below
                                              pairs give 496 tiles, and R = 32 would give 528.
pivots n                          32          32 reciprocals in the diagonal unit's registers,
                                              and 2 x 32 words in each operand strip of the
                                              2 x 2 array
supernodes per job                128         one descriptor per row of the fakeram7_128x64
index-map entries                 2,048       two fakeram7_256x32, 512 words of four indices
pending update matrices           2           two update sets
================================  ==========  ===================================================

A window beyond any of these limits is rejected by the CONFIG or descriptor checks,
before any bank write.

Update buffers
--------------

Set S is buffers 2S and 2S + 1. Tile (a, b), for below pairs b <= a < R, has index
t = a(a + 1)/2 + b and lives in buffer 2S + t[8], row t[7:0]. The buffers have no
write mask, so a tile is written as one full entry.

=====  ============  =================
Word   Bits          Content
=====  ============  =================
0      31:0          U[2a][2b]
1      63:32         U[2a][2b + 1]
2      95:64         U[2a + 1][2b]
3      127:96        U[2a + 1][2b + 1]
=====  ============  =================

The indices are below-row indices, so U[2a][2b] belongs to frontal row n' + 2a. Words
above the diagonal of a diagonal tile, and words whose below-row index is r or more,
are left undefined and are never scattered.

Index map
---------

Map word w is in macro w[8], row w[7:0], and byte k (bits 8k + 7 to 8k) is index
4w + k. Below row i of child c goes to parent frontal index map[4 offset_c + i]. The
scatter checks each index against the parent's m' and pad row and against the
previous index of the same child, as the interface document states.


Array
=====

The array works on tiles of 2 x 2 words at both sizes, rows 2a and 2a + 1 of L21 or U
against columns 2b and 2b + 1. In the solve the columns are pivot columns 2j and
2j + 1. PE row r takes row 2a + r. A tile's running values circulate in the PE's
multiply-add pipeline, which the slots of a ring share, one slot issuing a cycle, and a
group of tiles runs on the ring together, step by step of k. Every accumulator takes its
terms in the order of the factor order section, so both sizes return the same words.

===============================  ===============================  ===============================
Item                             ``ARRAY_COLS`` = 2 (2 x 2)       ``ARRAY_COLS`` = 1 (2 x 1)
===============================  ===============================  ===============================
tile columns in one PE           one                              both, odd column first
slots in the ring                5 (``FMA_LATENCY``)              6, with one loop register a PE
tiles in a group                 5                                3
cycles for one step of a tile    1                                2
shared operand (rows 2b, 2b+1)   two strips of 32 entries, one    read again for every group into
                                 per tile column parity, loaded   a queue of four entries, one or
                                 once per column                  two entries a step
reciprocals 1/l_jj of a pair     kept with the strip              the diagonal unit's output,
                                                                  registered, held three cycles
stream and write queues          8 entries each                   4 entries each
===============================  ===============================  ===============================

At 2 x 1 the odd column of a tile issues one slot ahead of the even one. In the solve
this lets the odd column's step with L[f][2j] take the even column's result straight
from the multiply-add's result register, as the neighbouring PE gives it at 2 x 2.

Update set capacity
-------------------

A finished tile leaves as one update-buffer entry at both sizes, in the word order of
the update buffer table. At 2 x 1 the odd column's two words are held in a register
for the one cycle until the even column's words follow. The rule r <= 62, with the pad
row for odd n, therefore has the same form at both sizes.

Any other value of ``ARRAY_COLS`` stops elaboration. A 2 x 3 tile holds six words,
one and a half update-buffer entries, and the buffers have no write mask, so it would
have to take two entries. At r = 60 its 320 tiles would then need 640 entries of a set
of 512, and r would fall to 52.

Operand reads
-------------

At both sizes the array reads each bank entry on one of its two compute-side read ports
(read 0 and read 1), at most one entry a cycle on each, and the F22 words that start
a group's accumulators are prefetched on read 1 before its first step.

* At 2 x 2, read 0 streams entry (a, k) of every tile, one a cycle, and the strips hold
  the tile column's two operand rows (2 x n words), so the update reads one bank entry
  a cycle.
* At 2 x 1, a tile step takes two cycles, so read 0 is busy every second cycle. Read 1
  then has room for the shared entries (b, k) as well, one or two a step (two when a
  group spans two tile columns), and reads them again for every group. A group of
  three tiles at n = 15 reads 45 stream entries, 15 to 30 shared entries and 6 start
  words in its 90 cycles, under one entry a cycle in all.

A shared entry that meets a stream read on one bank waits a cycle on read 1. For n = 15
and r = 60 the array unit testbench measures the update at 0.992 of the array's
multiply-adds a cycle at 2 x 1 (14,069 cycles for 13,950 steps) and 0.987 at 2 x 2,
above the 0.98 of review finding R6.

Choosing the size
-----------------

The package takes ``ARRAY_COLS`` from the define ``CHOL_ARRAY_COLS``, with 1 as the
default that synthesis and the sign-off run use. CI runs the top-level testbench at both
sizes, the 2 x 2 array by ``make bench-2x2``. To run a testbench on the 2 x 2 array, set
the environment variable of the same name::

    CHOL_ARRAY_COLS=2 tests/bench/run.sh
    CHOL_ARRAY_COLS=2 tests/unit/array/run.sh

Each size then builds and runs in its own folder under build/.


Scatter-add pipeline
====================

Four lanes add words into the banks. In the PANEL phase, word l of each beat goes to
lane l. In the SCATTER phase, the tile address stage reads one tile from the update
buffer and the row indices from the map, keeps the tile column's indices in a
register, and forms the parent bank, row and half once per tile. Word l of the tile
goes to lane l. Each lane has a queue of resolved updates (bank, row, half, addend),
and a word that is not added is not queued.

Stage table
-----------

For an update issued in cycle t:

=====  =====  =========================================================================
Cycle  Stage  Action
=====  =====  =========================================================================
t      I      issue with bank select, conflict check and hold check
t+1    A      read address registered at the bank, sampled by the macro at the end
t+2    D      read data out of the macro, forwarding multiplexer, lane operand register
t+3    S1     adder stage 1
t+4    S2     adder stage 2, sum register
t+5    W      sum, mask and row through the crossbar into the bank write register
t+6    B      bank write register drives the macro, write edge at the end of the cycle
=====  =====  =========================================================================

Seven cycles from issue to the write edge is the most that the requirements allow a
scatter-add, and it bounds the forwarding to the three distances below.

Forwarding and hold distances
-----------------------------

A later update of the same word, issued at t + d, takes the earlier sum as follows.

======  ===============================================================================
d       Outcome
======  ===============================================================================
0       two lanes on one word in one cycle, a conflict (the lower lane issues)
1, 2    held at issue until d = 3, because the sum does not exist yet at its D stage
3       forwarded from the W-stage sum register
4       forwarded from the B-stage bank write register
5       forwarded from the last-written register, which holds the sum during t + 7
6+      read from the bank, which was written at the end of t + 6
======  ===============================================================================

At d = 5 the later read samples the row at the same edge as the write. The macro
returns an undefined entry then, so an update of the other half of that entry is held
for one cycle as well. The RTL contains an assertion that no lane uses macro read
data for a word with a write in flight.

Bank arbiter
------------

Each bank has one read and one write port. Writes follow issue by exactly six
cycles, so an issue rule that keeps one entry per bank per cycle also keeps the write
port free.

==========================================  ============================================
Requests in one issue cycle                 Rule
==========================================  ============================================
same entry, different halves                merged into one read and one masked write
                                            with both halves
same entry, same half                       a conflict, the lower lane wins
same bank, different entries                a conflict, the lower lane wins
==========================================  ============================================

A merge of two lanes on one word would write two sums into one half and lose one,
which is why the same half is a conflict.

In revision A the lanes move in lockstep, one tile or one panel beat at a time. A lane
that loses or is held makes all four lanes wait, the winners of that cycle issue, and
the group moves on when every lane of it has issued. Lookup and address forming
already sit ahead of the lane queues, so revision B changes nothing but
``chol_bank_arbiter``. Each parent word gets at most one update per update matrix, and
two matrices into one parent start from +0, so both revisions give the same words.

Revision B arbitration
~~~~~~~~~~~~~~~~~~~~~~

In revision B each lane issues on its own. A lane that wins its bank issues its update
and takes the next one from its queue in the same cycle, and only a lane that loses
its bank or is held waits. The lanes stay within one group of each other. A lane that
has issued its update of the oldest group may issue from the next group only in the
cycle in which the last update of the oldest group issues. Every older update that a
lane could pass is therefore at the head of a lane behind it, where the conflict and
hold checks see it, and two updates of one word always issue in group order.

The lanes are ranked in every cycle. Lanes still in the oldest group rank above lanes
one group ahead. Within each of the two sets the order starts at the lane that the
pointer names and rises from it, with lane 0 following lane 3. The first requesting
lane of a bank picks its entry, and the rules of the table above then apply with
"higher-ranked" in place of "lower". A lane ahead that owns its bank and is not held
reads the bank even while its group is not complete, and its data is then unused. The
forwarding and hold distances apply between any two lanes unchanged, because they are
checked per word.

========  ===========  =============  ============================================
Register  Width        Reset          Content
========  ===========  =============  ============================================
pointer   4, one-hot   0001 (lane 0)  lane that ranks first in its set
issued    4            0              lane has issued its update of the oldest group
========  ===========  =============  ============================================

At the end of a cycle in which a lane lost its bank, the pointer moves to the
highest-ranked lane that lost, so that lane ranks first in the next cycle. The pointer
stays put while no lane loses, and a lane that did not request its bank never counts as
having lost it. The change adds three flops after synthesis, because the pointer's lane 0
flop drives nothing, and the arbiter grows from 3,302 to 3,496 ASAP7 cells in the block's
synthesis.
The RTL change is the patch eco/chol_bank_arbiter.patch, which ``eco/apply.sh``
applies to a copy of the frozen RTL.

Compute-side bank port
----------------------

In the FACTOR phase the banks serve four read and two write requesters with fixed
priority per bank, lower index first.

==========  ===========================================
Requester   User
==========  ===========================================
read 0      array operand stream
read 1      array strip or column words, F22 prefetch
read 2      diagonal unit
read 3      stream out
write 0     array (L21)
write 1     diagonal unit (L11)
==========  ===========================================

A request is registered by its requester and granted in the same cycle. Read data and
its valid arrive exactly two cycles after the grant. A write (entry, 64 bits of data,
a mask of two halves) lands at the end of the cycle after its grant. A read granted
one cycle or more after the write grant to the same entry returns the new data.
Requesters never read an entry in the cycle of its write grant, because the macro
returns undefined data for a row read and written at one edge.


Arithmetic
==========

Every word is an IEEE FP32 bit pattern, and the reference model and the RTL agree bit
for bit. The one operation is fma(a, b, c), the exact a x b + c rounded once to
nearest even.

* A subnormal input (exponent 0, mantissa not 0) reads as a zero of the same sign
  before anything else.
* The exact result is rounded to 24 significant bits with an unbounded exponent. If
  the rounded magnitude is below 2^-126, the result is a zero with the sign of the
  exact result (tininess after rounding, then flush). If it is 2^128 or more, the
  result is infinity with that sign.
* An exact zero result is +0, except -0 when a x b and c are both negative zeros.
  This makes x + (-x) = +0 also when a x b is a nonzero product.
* Any NaN input, infinity times zero and infinity minus infinity give the canonical
  NaN ``0x7FC00000``. Infinities otherwise behave as in IEEE 754.
* add(a, c) = fma(a, 1.0, c) and mul(a, b) = fma(a, b, -0.0), so a zero product keeps
  its sign. Negation flips bit 31 and nothing else.

``chol_fp_fma`` returns fma(a, b, c) of the operands presented five cycles earlier,
and ``chol_fp_add`` returns add(a, c) two cycles later. Both are free-running
pipelines.

Reciprocal square root
----------------------

For pivot column j with accumulated diagonal d, the pivot check passes when bit 31
is 0 and the exponent field is 2 to 251 (2^-125 <= d < 2^125). Outside that range
the Newton steps below would flush h or y x y to zero and return a wrong root, so a
pivot there is a fault as well. A failed check is a fault, and the supernode sends no
output. Otherwise:

* E is the unbiased exponent of d, q = E mod 2 (0 or 1, also for negative E), and
  t = mantissa bits 22:18.
* The seed is y0 = (1 + f/256) x 2^(-1 - (E - q)/2) with f = seed_table[q][t], and is
  always normal.
* seed_table[q][t] = min(255, round_half_even((2 / sqrt(2^q (1 + (2t + 1)/64)) - 1)
  x 256)), computed in double precision.
* h = mul(d, 0.5).
* Two Newton steps, each s = mul(y, y), e = fma(-h, s, 1.5), y = mul(y, e).
* l_jj = mul(d, y), and 1/l_jj is taken as y.

The table, for t = 0 to 31::

  q = 0: 252 244 237 230 223 217 211 205 199 194 188 183 178 173 169 164
         160 156 152 148 144 140 136 133 129 126 123 119 116 113 110 107
  q = 1: 103  98  93  88  83  78  74  70  66  62  58  55  51  48  44  41
          38  35  32  29  27  24  21  19  16  14  12  10   7   5   3   1

Factor order
------------

The factor is left-looking, and every sum runs over k in ascending order. Rows f are
frontal indices below m', and the pad row is skipped.

* The diagonal of column j starts from d = F[j][j] and takes
  d = fma(-L[j][k], L[j][k], d) for k = 0 to j - 1, followed by the pivot check and
  the reciprocal square root above.
* Each word below the diagonal (f > j) starts from acc = F[f][j] and takes
  acc = fma(-L[f][k], L[j][k], acc) for k = 0 to j - 1, and then
  L[f][j] = mul(acc, 1/l_jj).
* Each update word, for below rows f >= g >= n', starts from U[f][g] = F[f][g] and
  takes U[f][g] = fma(-L[f][k], L[g][k], U[f][g]) for k = 0 to n - 1.

The diagonal unit computes the rows f < n of L, and the array computes the rows
f >= n' and U.

Assembly order
--------------

F of a supernode starts at +0 in every word. First, each pending update matrix whose
parent it is gets added, in increasing child index, with w = add(w, u) on each parent
word. Then the panel is added with F[f][j] = add(F[f][j], H[f][j]) for j < n and
j <= f < m', the pad row skipped. Because the first add into +0 is exact and a sum of
two terms does not depend on their order, the children's order does not change the
result, but the panel must come last.

The children are scattered back to back. The next child's tiles start as soon as the
tile stage has read the last tile of the previous child, so an update of a parent word
can arrive while another child's sum for that word is still in the pipeline. It then
takes that sum by forwarding or is held, as the stage table below gives. The panel
starts only when every lane is idle.


Cycle budget
============

The bench measures a supernode at the ports, from the last beat of its panel to the
acceptance of the next PANEL header with ``m_axis_tready`` held high, so the figure
contains FACTOR, CLEAR and the next supernode's SCATTER. For n = 15 and r = 60 the
phases take these cycles. A figure in parentheses is measured by the array unit
testbench (case n15_r60, diagonal unit stand-in at 80 cycles a column).

=====================================  ===============  ===============  =================================
Phase                                  2 x 1            2 x 2            Derivation
=====================================  ===============  ===============  =================================
diagonal and triangular solve,         4,680 (4,901)    2,340 (2,606)    per pair j, 30 / G groups of
overlapped                                                               2j + 3 steps of S cycles, 2j + 1
                                                                         steps for the last pair at odd n
update                                 13,950 (14,069)  6,975 (7,070)    465 tiles x 15 steps x S / G,
                                                                         with the pad row keeping 30
                                                                         below pairs
factor packet, overlapped              0                0                286 beats
clear                                  128              128              one bank row a cycle
scatter of 1,830 words                 500 to 600       500 to 600       465 tile cycles and conflicts,
                                                                         into the parent
total                                  about 19,300     about 10,000
measured, workload run                 19,654           10,339
bound                                  24,000           12,000
=====================================  ===============  ===============  =================================

G is the number of tiles in a group and S the slots in the ring (G = 3 and S = 6 at
2 x 1, G = 5 and S = 5 at 2 x 2). The diagonal unit takes about 50 to 110 cycles a
column, so it runs one column ahead of the solve and sets the pace only for the first
few columns. The bound scales as 48,000 / (2 x ARRAY_COLS), and the sign-off goal
holds the measured supernode_cycles x array_pes at 48,000 or less.

The measured figures come from the workload run of the top-level testbench,
``tests/bench/run.sh`` (``FIGURE supernode_cycles 19654`` and ``FIGURE array_pes 2``,
so 39,308 against 48,000), and for the 2 x 2 array from
``CHOL_ARRAY_COLS=2 tests/bench/run.sh`` (10,339 x 4 = 41,356). At 2 x 1 the margin of
about 4,300 cycles below the bound covers pipeline fill on the short tile rows and
contention for the banks.


Reset
=====

``rst_n`` enters ``chol_sync`` (two flops without reset) and then one register in the
top. The stream input, the sequencer, the diagonal unit and the stream output each add
a register of their own, and the array with its PEs, the scatter, the bank arbiter and
the crossbar take the top's register. Every control, valid and state register uses
the result as a synchronous active-low reset. Wide datapath registers, the operand strips, the
column and lane queues' storage and the macros have no reset.

The minimum assertion is 8 cycles of ``clk`` at core_clk. One edge can be lost when
``rst_n`` falls close to it, and the other seven cover the seven-cycle scatter-add
path from issue to the write edge. By the release, every bank write that was in
flight has landed or been cancelled, so none can land in the clear that follows. The
ports see the reset at most six edges after ``rst_n`` falls, through the two
synchronizer stages, the two reset pipeline stages and the port register, plus the
edge that may be lost.

After the release the crossbar clears all 16 x 128 entries with a full mask, one row
of every bank per cycle, before ``s_axis_tready`` first rises. The same clear follows
every supernode and every fault, because the register files have no reset and a
supernode starts from +0. ``clk`` is the only clock domain, so this reset is the only
one.


Clocks and modes
================

=========  =========  ========  =====================================================
Clock      Period     Mode      Notes
=========  =========  ========  =====================================================
core_clk   1.111 ns   func      setup uncertainty 33 ps, hold uncertainty 8 ps
scan_clk   10 ns      shift     ``scan_en`` free, input delay 5 ns
=========  =========  ========  =====================================================

Both clocks are defined on port ``clk`` and are never active together, so the block
has one tree. Setup and hold are met at SS, and hold also at FF, both with extracted
parasitics and OCV.

The insertion delay is at most 350 ps at SS to every register and every macro clock
pin. Macro clock pins are taken off the macro tree and hung on the register tree
after clock tree synthesis. Clock buffers are SLVT and route on M5 and above with
double width and double spacing. The ``clk`` pin sits at the centre of the north
edge, above the panel banks that hold 16 of the 23 macro clock pins.

The macros have a single, typical timing view, which is used at every corner. The
constraints derate those instances by 10% instead of 5%, and every slack on a path to
or from a macro pin is an estimate until real memory views exist.

Full scan uses 8 chains, stitched by location at global placement, one band of the die
each. Once the clock tree is built, each chain keeps its flops and ports but is
reordered to visit them leaf by leaf, so that most shift paths share their whole clock
path and need no hold buffer. The ASAP7 flow has no scan replacement step, so a script
on the database swaps each DFFHQN for an SDFH. Register
groups that hold still most cycles are clocked through ``chol_clock_gate``
(ICGx*_ASAP7_75t), whose test enable is ``scan_en``, so every flop shifts in the
shift mode.


Floorplan
=========

The outline is a 1.5:1 rectangle with the wide side north, at 52% utilization
(synthesized cell area plus macro area over core area). Signals route on M1 to M7.
The macros are these, each with every pin on one vertical face in M4.

=======================  =====  ==============  ===============  =================
Macro                    Count  Size (um)       Area each (um2)  Use
=======================  =====  ==============  ===============  =================
fakeregfile_128x64       16     8.36 x 33.6     280.9            panel banks
fakeram_256x128          4      16.72 x 84.0    1,404.5          update buffers
fakeram7_256x32          2      8.36 x 42.0     351.1            index map
fakeram7_128x64          1      16.72 x 21.6    361.2            descriptor table
=======================  =====  ==============  ===============  =================

The 23 macros take 11,175.6 um2 by their LEF outlines.

The planned size is the count that the 2 x 1 synthesis of commit 5114408 measures:
95,682 cells, of which 12,001.2 um2 are standard cells. The requirements' estimate of
about 50,000 cells came before any synthesis and stands only as history. The design is
1.9 times that estimate and below the ceiling of 100,000 cells in the sign-off limits. The
synthesis report gives the block 22,939.9 um2 with the macros at their Liberty area
(10,938.7 um2), which leaves 12,001.2 um2 of cells. The floorplan stage reads the same
figure as 23,176.8 um2 of instances less 11,175.6 um2 of macros.

The core area is the cell area plus the macro area, over 0.52. The height is rounded to
whole rows of 0.27 um, the width to whole sites of 0.054 um at 1.5 times the height, and a
margin of 2.16 um on every side gives the die.

====================================  ==============================
Quantity                              Outline at 2 x 1
====================================  ==============================
cell area (``floorplan_cell_area``)   12,001 um2
core area before rounding             44,510.5 um2
core                                  258.390 x 172.260 um, 638 rows
core area                             44,510.3 um2
width over height                     1.500
die                                   262.710 x 176.580 um
die area                              46,389.3 um2
====================================  ==============================

The die is below the die-area ceiling of 46,400 um2 in the specification's goals. The
settings hold the cell area, so that the outline stays fixed while later netlists differ
by a few buffers. The floorplan stage sums the cell area of the netlist that it reads and
stops when the settings' figure is more than 1% off it, and the outline check at sign-off
compares the two again from the floorplan report. An earlier setting of 11,764 um2 was the
report's total less the macros' LEF outlines, which counts the macros at two different
areas. It would have put the outline at 52.6%, and the floorplan stage now stops on it.

The RTL is frozen at commit 5114408 for the 2 x 1 array. An RTL change after the freeze
needs a reason from a report, a review finding or a failing test, written in its commit
message. Revision B changes only ``chol_bank_arbiter``, by its patch. The earlier freeze of
the 2 x 2 array at commit f7cf7af (121,525 cells, outline 277.02 x 184.68 um) is history.

Arrangement
-----------

Macros are placed R0 or MY only. Every pin face opens onto a channel at least 20 um
wide or onto open core, and gaps under 15 um between macros are blocked for
placement.

* Update set {0, 1} stands against the west edge and update set {2, 3} against the
  east edge, each a facing pair (MY then R0) 16.72 + 20 + 16.72 = 53.4 um wide and
  84 um high from the south edge, with its backs outward.
* The two index-map macros stand above update set {0, 1} (y = 84 to 126 um) as a
  facing pair, MY then R0, across one 20 um channel. The descriptor table stands in
  the north-east corner, facing west.
* The sixteen panel banks stand in two rows of four facing pairs, one bank to a
  column, centred between the update sets. A pair is 8.36 + 20 + 8.36 = 36.72 um
  wide, so each row spans 146.9 x 33.6 um. The upper row (banks 8 to 15) is flush with
  the top edge, and the lower row (banks 0 to 7) stands 40 um below it. Every channel
  therefore opens at both ends, and the crossbar fills the 40 um hub band between the
  rows, beside all sixteen channel mouths. The lower row's channels also open south
  onto the array and diagonal unit, which take the 65 um below it.
* ``rst_n`` and the scan ports sit at the top of the west edge, clear of the index
  maps' backs.

The crossbar's read multiplexer is reduced in two halves of eight banks, split by
bank bit 2. Banks 0 to 3 and 8 to 11 form the west half of both rows. The two halves'
results are kept as nets through synthesis, so each half is reduced beside its own
banks and 256 bits a half, not 512, cross to the consumers.

The crossbar from four lanes to sixteen banks and the array's operand reads all end
on the banks' pin faces, so routing overflow around them, not cell area, sets the
floorplan. The arrangement is judged at placement by the global route's overflow
and the crossbar's wire length, as recorded in the runs. The channels must also hold
the hold buffers at the 3,013 macro data and control inputs, one to five each at FF,
or 3,000 to 15,000 cells. That estimate rests on a 50 ps hold check from typical-only
macro views. The bank arbiter's registers are padded during placement, so that its
neighbourhood stays below the mean density and the revision B cells fit there without
moving macros, pins, power grid or clock tree. Its clock leaves keep spare fanout.

The floorplan script finds each macro by master name and places it from the core
outline.

The tree and hold repair add their cells beside the registers, so the densest bins
after the tree are register bins, not logic. Global placement therefore runs at a
target density of 0.50, with every register and clock gate padded by two sites (the
array's by three), which leaves about 10 points of each bin for the tree's leaf, skew
and hold buffers. The budget is about 70% of a 10 um bin after the tree.

=============================  ==================  ==================
Worst 10 um bin                target 0.60         target 0.50
=============================  ==================  ==================
after placement                69.5%               60.4%
after the tree                 85.4% (19 over 70)  70.7% (1 over 70)
after repair on global routes  not reached         70.9% (1 over 70)
=============================  ==================  ==================

The figures are from run full_e888711 and from its trial at 0.60 on the same
outline (runs/full_e888711.rst).


Power grid
==========

M1 and M2 carry the followpins. Over the cells, thin straps on M5, M6 and M7 bring
the supply down from the M8 and M9 mesh, which carries power only. Every macro has a
grid of its own, found by master name, so that the grid follows any placement of the
macros.

=====  ============================  ============================  ============================
Layer  Over the cells                Over every macro              Vias
=====  ============================  ============================  ============================
M9     2.0 um, each rail every       the core mesh                 V8, 17 x 18 cuts at 0.114 um
       6.25 um
M8     2.0 um, each rail every       the core mesh                 V7 from M7
       6.25 um
M7     0.544 um, a pair every        0.544 um, a pair every        V6 at a 0.078 um cut pitch
       10.8 um                       4.18 um
M6     0.288 um, a pair every        0.288 um on the M4 rails,     V5, 1 x 4 cuts over macros
       5.4 um                        a pair every 3.072 um
M5     0.12 um, a pair every         0.216 um, a pair every        V4 on every M4 rail crossed
       5.4 um                        2.0 um
=====  ============================  ============================  ============================

The mesh straps take the largest width of M8 and M9 with the 1.0 um spacing of wide
metal, and eight pairs span the 50 um bump pitch, so every bump lands on a strap of its
own rail. A macro's M4 rails alternate VSS and VDD every 0.384 um, starting from a VSS
rail at 0.048 um, and its M6 straps repeat every four rail pairs from a VSS rail, so
each M6 strap lies on a rail of its own net and each M5 crossing stacks its V4 and V5
on that rail. Every M5 strap of a macro crosses all of its M4 rails. The macro grid
keeps a halo of 0.3 um: the panel banks stand back to back, and a strap that falls in
a neighbour's halo is dropped. The macro grid assumes R0 or MY, as the floorplan places
the macros, because the rail pattern counts from the macro's lower edge.

Over the upper bank row the nearest VDD bumps lie about 25 um further away than the VSS
bumps, which stand inside the row. There, every other VSS M9 strap between the VSS bump
columns carries VDD from the VDD M8 strap below the row up to the top of the mesh, 20
straps in all, with their V8 arrays, so VDD has 12 straps per 50 um over the row and VSS 4.
The bump columns keep their nets. The finish stage makes this change on the routed
database, since no signal uses M9 or V8.

============================  ======  ===========
Macro                         Count   Power (mW)
============================  ======  ===========
fakeregfile_128x64, 3 mW      16      48
fakeram_256x128, 4 mW         4       16
other macros, 1 mW            3       3
total                                 67
============================  ======  ===========

The sign-off adds these figures to the power that the macros' Liberty views give, so
at the workload a panel bank draws 8.0 mW, an update buffer 6.6 mW and each other macro
3.6 mW (165 mW of macros in 195 mW). The panel banks alone then put 128 mW on about
147 x 67 um, and the grid is sized for that. Static drop is at most 3% per rail at the
typical corner. SLVT is used on at most 25% of the cells, with LVT everywhere else.

The grid assumes that the chip feeds each rail from bumps 50 um apart, VDD and VSS
interleaved, each bump reaching the M9 straps under its 16 um pad. The sign-off
configuration gives those points as the power sources. A bump pitch above about
60 um would break the 3% limit over the banks, an estimate that rests on the stated
macro powers.


Port timing
===========

Port budgets count from the mean clock arrival at the block's registers. Every stream
port is registered at the block edge (a skid buffer on each stream). Between the pin and
its register, ``s_axis_tdata``, ``s_axis_tready``, ``m_axis_tdata``, ``m_axis_tvalid``,
``m_axis_tlast``, ``done`` and ``error`` pass only buffers and inverters. Three inputs
also pass logic. ``s_axis_tvalid`` and ``s_axis_tlast`` reach the ``s_axis_tready``
register through up to six logic levels, because that register goes low at the edge after
a beat with ``tlast``. ``m_axis_tready`` reaches the output registers through up to
three. The inside budget is the period less the outside delay and the 33 ps setup
uncertainty.

=========================================  ==============  ==============
Ports                                      Outside delay   Inside budget
=========================================  ==============  ==============
``s_axis_tdata``, ``tvalid``, ``tlast``    500 ps          578 ps
``s_axis_tready``                          500 ps          578 ps
``m_axis_tdata``, ``tvalid``, ``tlast``    555 ps          523 ps
``m_axis_tready``                          555 ps          523 ps
``done``, ``error``                        445 ps          633 ps
=========================================  ==============  ==============

Minimum delays are 0, so every input also needs hold margin against an outside path
of no delay. The scan ports carry delays against core_clk in func and scan_clk in
shift, because the stitched chains load from ``scan_in`` and drive ``scan_out`` in
func too, with the scan input arcs still live at ``scan_en`` = 0.


Integration notes
=================

The block is handed to chip integration as GDS, netlist, LEF abstract, Liberty at SS,
TT and FF, SPEF and SDC, for revision A and revision B. The two revisions have the
same outline, pins, macros, power grid and clock tree.

* Clock. The tree is built to an insertion delay of 350 ps at SS, which is also its
  cap. The NoC and the feature tracker launch and capture the streams from trees built
  to the same figure, and the port budgets above assume that both sides are clocked
  at the same time.
* Port registers. The clock must reach every stream and status port register between
  320 ps and 350 ps at SS. A register clocked earlier (a short branch near the north
  pin, for example at 200 ps) would see the neighbour's data 150 ps late, cutting the
  578 ps input budget to 428 ps, and on an output it would take 150 ps from the
  neighbour's hold margin.
* Power. The block's 3% static drop is counted from bumps 50 um apart on M9. Any
  drop in the package and chip grid above that point adds to it and must be budgeted
  by the chip.
* Pins. Both streams are on the north edge, facing the NoC, ``done`` and ``error`` are
  on the east edge, and ``rst_n`` and the scan ports are on the west edge.
* Reset. ``rst_n`` may be driven asynchronously, with the clock running, for the
  minimum length that the interface document gives.
