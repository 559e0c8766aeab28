========================
Englewood-CHOL interface
========================

Englewood-CHOL (top module ``chol``) returns the Cholesky factor of the reduced
camera-IMU Hessian of a sliding window. You send a job on the 128-bit input stream
``s_axis``: one configuration packet, the supernode descriptors, the relative index
map and then one Hessian panel per supernode in elimination-tree postorder. The block
returns one factor packet per supernode on the 128-bit output stream ``m_axis`` and
reports the end of the job on ``done`` or ``error``. Every output word is bit-exact
with the reference model, whose arithmetic is given in the specification (section
Arithmetic).

Revision A (``chol``) and revision B (``chol_eco``) have the same ports and return
the same packets. They differ only in how many cycles a bank conflict costs.


Ports
=====

Timing budgets are the external input and output delays in the functional mode,
counted from the mean clock arrival at the block's registers. Minimum delays are 0.
Every port is driven with the strength of a BUFx4_ASAP7_75t_L and loaded with 10 fF.
Each stream port is registered at the block edge.

================  =====  =====  =================  ==========================================
Port              Dir    Width  Edge               Timing budget
================  =====  =====  =================  ==========================================
clk               in     1      north, centre      core_clk 1.111 ns (func), scan_clk 10 ns (shift)
rst_n             in     1      west               asynchronous, active low
s_axis_tdata      in     128    north, west half   input delay 500 ps
s_axis_tvalid     in     1      north, west half   input delay 500 ps
s_axis_tlast      in     1      north, west half   input delay 500 ps
s_axis_tready     out    1      north, west half   output delay 500 ps
m_axis_tdata      out    128    north, east half   output delay 555 ps
m_axis_tvalid     out    1      north, east half   output delay 555 ps
m_axis_tlast      out    1      north, east half   output delay 555 ps
m_axis_tready     in     1      north, east half   input delay 555 ps
done              out    1      east               output delay 445 ps
error             out    1      east               output delay 445 ps
scan_en           in     1      west               held 0 in func, input delay 5 ns in shift
scan_in           in     8      west               against core_clk (func) and scan_clk (shift)
scan_out          out    8      west               against core_clk (func) and scan_clk (shift)
================  =====  =====  =================  ==========================================

The scan ports carry delays in both modes because the stitched chains load from
``scan_in`` and drive ``scan_out`` in the functional mode too. For functional tests
you hold ``scan_en`` at 0 and ``scan_in`` at any value.


Clock and reset
===============

``clk`` is the only clock. It carries core_clk (1.111 ns) in the functional mode and
scan_clk (10 ns) in the scan shift mode, and the two are never active together. All
port timing is relative to the rising edge.

``rst_n`` is asynchronous and active low. It passes through a two-stage synchronizer
and a two-stage reset pipeline, so the block acts on it a few cycles after you drive
it. The rules are these:

* You must hold ``rst_n`` low for at least 8 rising edges of ``clk``, with the clock
  running at core_clk.
* ``s_axis_tready``, ``m_axis_tvalid``, ``done`` and ``error`` are 0 from at most six
  rising edges after ``rst_n`` falls until the bank clear after the release has
  finished. No transfer is accepted or offered in that time. A transfer made in the
  edges before it belongs to the job that the reset abandons.
* A reset in the middle of a factor packet ends it without ``m_axis_tlast``. You must
  discard that partial packet.
* Reset clears every state register and valid bit. After the release the block clears
  all sixteen panel banks in 128 cycles and only then raises ``s_axis_tready``. The
  first beat you offer while ``s_axis_tready`` is high is accepted, and only a CONFIG
  header starts a job.
* Reset does not clear the descriptor table, the index map or the update buffers.
  Every job writes the first two before it uses them, and an update buffer is never
  read before it is written.

A reset at any time, including mid-packet and mid-factor, leaves the block in the
same state at the ports as a reset from power-up.


Stream rules
============

Both streams follow AXI4-Stream with ``tdata``, ``tvalid``, ``tlast`` and ``tready``
only. A beat transfers at a rising edge where ``tvalid`` and ``tready`` are both high.
The words of a beat are w0 = ``tdata[31:0]``, w1 = ``tdata[63:32]``,
w2 = ``tdata[95:64]`` and w3 = ``tdata[127:96]``. Every data word is an IEEE FP32 bit
pattern.

On ``s_axis`` you must hold ``tdata`` and ``tlast`` stable while ``tvalid`` is high
and ``tready`` is low, and you may insert idle cycles anywhere. ``s_axis_tready``
does not depend on ``s_axis_tvalid`` in the same cycle.

On ``m_axis`` the block raises ``tvalid`` without waiting for ``tready`` and then
holds ``tvalid``, ``tdata`` and ``tlast`` until the transfer. You may hold
``m_axis_tready`` low for any time. The block then stalls and accepts no further
input beyond the current supernode.

Every packet is delimited by ``tlast``, which is high on its last beat and only
there. The first beat of a packet is its header. Bits of a header that the tables
below do not name are ignored on ``s_axis`` and are 0 on ``m_axis``.

============  ====  =========  =======================================================
Packet        Type  Stream     Length in beats
============  ====  =========  =======================================================
CONFIG        1     s_axis     1
DESCRIPTORS   2     s_axis     1 + ceil(K / 2)
INDEX_MAP     3     s_axis     1 + ceil(M / 4)
PANEL         4     s_axis     1 + n * ceil(m' / 4)
FACTOR        5     m_axis     1 + n * ceil(m' / 4)
============  ====  =========  =======================================================

The type is in w0[3:0] of the header. K is the number of supernodes, M the number of
index-map words, and n and m' belong to the supernode of the packet.


Frontal indices
---------------

A supernode has n pivot columns (1 to 32) and r rows below them (0 to 62). Its padded
pivot count is n' = n + (n mod 2). Frontal index f counts the rows and columns of its
frontal matrix. The pivots are 0 to n - 1, index n is a pad row and column when n is
odd, and below row i is f = n' + i. The frontal size is m' = n' + r, at most 88. The pad
row keeps every pair of below rows in one bank entry. It never carries data in either
direction.


CONFIG
------

One beat with ``tlast`` = 1. It starts a job.

============  ==============================================================
Bits          Field
============  ==============================================================
w0[3:0]       type, 1
w0[15:8]      K, supernodes in the job, 1 to 128
w0[25:16]     M, index-map words, 0 to 512
============  ==============================================================


DESCRIPTORS
-----------

A header beat, then ceil(K / 2) beats. Descriptor 2i is in ``tdata[63:0]`` of body
beat i and descriptor 2i + 1 in ``tdata[127:64]``. When K is odd, the upper half of
the last beat is ignored.

============  ===============  ================================================
Bits          Field            Meaning
============  ===============  ================================================
[5:0]         n                pivot columns, 1 to 32
[12:6]        r                rows below the pivots, 0 for a root
[19:13]       parent           supernode that receives the update (r > 0 only)
[28:20]       map offset       first index-map word of this supernode's map
[39:29]       first column     global column of pivot 0, returned in FACTOR
[63:40]       (ignored)
============  ===============  ================================================

A supernode with r > 0 needs a parent above it in the postorder, so the last
supernode of a job is always a root.


INDEX_MAP
---------

A header beat, then ceil(M / 4) beats. Body beat i carries map words 4i to 4i + 3 in
w0 to w3, and words numbered M or higher are ignored. With M = 0 the packet is the
header alone, with ``tlast`` = 1.

Each map word holds four 8-bit indices, index 4w + k in bits 8k + 7 to 8k of word w.
Below row i of supernode c is added into row and column ``map[4 * offset_c + i]`` of
its parent's frontal matrix, so each supernode's map starts on a word. For every
i < r_c, the index must be less than the parent's m', must not be the parent's pad
row, and must be greater than the index of row i - 1.


PANEL
-----

The header carries the supernode index in w0[14:8], which must be the next supernode
of the job. The body is column-major, with ceil(m' / 4) beats for each pivot column
j = 0 to n - 1 in turn, and beat q of column j carries H[4q + l][j] in word l. Words with f < j,
with f equal to the pad row, or with f >= m' are ignored. Every other word is added
into the frontal matrix.


FACTOR
------

The block sends one FACTOR packet per supernode, in supernode order.

============  ==============================================================
Bits          Field
============  ==============================================================
w0[3:0]       type, 5
w0[14:8]      supernode index s
w0[20:15]     n
w0[27:21]     r
w1[10:0]      first column from the descriptor
w2, w3        0
============  ==============================================================

The body has the layout of the PANEL body. Beat q of column j carries L[4q + l][j] in
word l when j <= f < m' and f is not the pad row, and +0 (``0x00000000``) otherwise.
The diagonal word L[j][j] is included.


Jobs
====

A job is a CONFIG packet, a DESCRIPTORS packet, an INDEX_MAP packet and then one
PANEL packet for each supernode s = 0 to K - 1, in that order. A CONFIG header is the
only packet that starts a job. The block accepts one whenever it is idle, that is
after the clear that follows reset, after ``done`` has risen, and after the clear
that follows a fault. While it is idle, the block discards whole packets until the
first beat of a packet that is a CONFIG header, and a packet of another type raises no
fault there.

For each supernode the block adds the updates of its pending children, accepts the
PANEL packet, factors, sends the FACTOR packet and clears the banks. The FACTOR packet
of s has ended before the PANEL header of s + 1 is accepted.

The throughput figure is counted at the ports with ``m_axis_tready`` held high. It is
the number of cycles from the transfer of the last beat of PANEL s to the transfer of
the PANEL header of s + 1, offered as soon as the last beat has gone. For n = 15 and
r = 60 it is at most 48,000 / (2 x ARRAY_COLS), which is 24,000 cycles for the 2 x 1
array (12,000 at 2 x 2).


Done and error
==============

``done`` and ``error`` are levels. Both are 0 after reset, at most one of them is high,
and both fall when a CONFIG header is accepted. ``done`` rises after the last beat of
the last FACTOR packet has been transferred and the final bank clear has finished.
``error`` rises when a fault is found.

Both fall at most 3 cycles after the CONFIG header is transferred. ``error`` rises at
most 8 cycles after the beat on which a fault 1 to 5 is found: 4 cycles for faults 1,
2, 3 and 5, and up to 8 for fault 4, whose beat is the one that carries the descriptor.
Here N cycles after a beat means that you sample the new level at the Nth rising edge
after the one at which the beat transfers.

When a fault is found on the CONFIG beat that started a job, ``error`` is low for at
least one cycle after that beat, so every fault shows as a rise of ``error``.


Faults
======

Every fault raises ``error`` and abandons the job.

=====  ==============================================================  ====================
No.    Condition                                                       Found
=====  ==============================================================  ====================
1      Inside a job, a header whose type is not the one expected       at the header
       next, an unknown type, or a CONFIG header
2      CONFIG with K = 0, K > 128, M > 512 or ``tlast`` = 0            at the CONFIG beat
3      ``tlast`` high before the last beat of a packet, or low on it   at that beat
4      A descriptor with n = 0, n > 32, r > 62, n' + r > 88,           as the descriptor
       r > 0 with parent <= s or parent >= K, offset + ceil(r/4) > M,  arrives
       or one that needs a third update set
5      A PANEL header whose index is not the next supernode            at the header
6      A pivot outside 2^-125 <= d < 2^125, or negative, or NaN        while factoring
7      An index-map entry that breaks the rules of section INDEX_MAP   while adding updates
=====  ==============================================================  ====================

A pivot d is accepted when bit 31 is 0 and its exponent field is 2 to 251, that is
2^-125 <= d < 2^125.

Descriptors are checked in order against the update sets. The block keeps a list of
waiting children (those whose parent is not the next supernode). At supernode s it
first removes the children whose parent is s. If r > 0, supernode s needs a set, and
if two children are still waiting this is fault 4. Otherwise s joins the list when
its parent is not s + 1.

After a fault, the block stops every bank and update write and clears the sixteen
panel banks in 128 cycles with ``s_axis_tready`` low. It then raises
``s_axis_tready`` and is idle, so it discards whole packets until a CONFIG header
starts a new job. When the fault was found inside a packet, the rest of that packet is
discarded too, up to its ``tlast``. ``s_axis_tready`` can stay high for up to 8 cycles
after the beat on which a fault is found: 1 cycle for faults 1, 2, 3 and 5, up to 8 for
fault 4, and none when that beat is the last of its packet. Beats transferred then are
handled as if transferred after the clear. Discarded packets are not checked. No FACTOR
packet is ever cut short by a fault, because every fault is found while no FACTOR packet
is in progress. A pivot fault of supernode s is found
before the FACTOR packet of s starts, so you see no beat of it.


Input ready
===========

=====================================================  ================================
State                                                  ``s_axis_tready``
=====================================================  ================================
reset, and the clear after it                          0
idle, discarding until a CONFIG header                 1
DESCRIPTORS and INDEX_MAP bodies                       throttled
PANEL header of s, until every update into s is added  0
PANEL body                                             1, low for a cycle at times
last PANEL beat of s until the next header may pass    0
the cycle after the last beat of any packet            0
after DESCRIPTORS until every descriptor is checked    0
after a fault until its clear has ended (see Faults)   0
=====================================================  ================================

The block writes one descriptor or one index-map word a cycle, so the DESCRIPTORS and
INDEX_MAP bodies pass at up to one beat every two and every four cycles. A PANEL body
beat may wait when its words meet a bank conflict. Your testbench must not rely on
any pattern of ``s_axis_tready`` beyond this table.


Where requests meet
===================

The block adds the children's updates and the panel into each frontal matrix through
four lanes and sixteen banks of two words each. Only the cycle counts depend on how
these requests meet. The words you receive are given by the table below.

=====================================================  ====================================
Requests                                               Outcome
=====================================================  ====================================
Two children a < b add into one parent word w, which   w = add(add(add(+0, u_a), u_b), h).
also takes a panel word h                              The order of the children is free,
                                                       because the first add into +0 is
                                                       exact. The panel word comes last.
One child on one parent word                           at most one update, since the map
                                                       is strictly increasing
Two lanes on the two halves of one bank entry          one read and one masked write with
                                                       both words, the same words as two
                                                       separate adds
Two lanes on one word in one cycle                     a conflict. In revision A the lower
                                                       lane adds first. In revision B the
                                                       older update adds first, or within
                                                       one group the lane nearer the
                                                       pointer. The other adds to its sum.
Two lanes on different entries of one bank             a conflict. In revision A the lower
                                                       lane goes first, in revision B the
                                                       higher-ranked lane.
Two updates of one word in different groups            added in group order in both
                                                       revisions, the later one to the
                                                       earlier sum
A later update of a word whose sum is still in the     it adds to that sum, never to the
pipeline                                               word in the bank
Revision A and revision B                              the same words and packets, and
                                                       only the cycle counts differ
The panel and a scatter into the same frontal matrix   never overlap, because the PANEL
                                                       header waits for every update
Two pending update matrices                            each in its own set, the lowest free
                                                       one, and a third is fault 4
=====================================================  ====================================

Here add(x, y) is the FP32 addition of the specification with one rounding. In a bank
conflict, revision A holds all four lanes for the cycle. Revision B holds only the
losing lane, while the other lanes go on by at most one group. A lane ranked between
the two halves of one entry does not stop them from merging.


Issue order
-----------

The lanes take their updates in groups of four, one panel beat or one tile a group,
with one update of every group in each lane (an empty slot where a word is not added).
An update issues when its lane owns the bank and the stage table of the specification
does not hold it. On each bank the highest-ranked requesting lane picks its entry. A
lane on the other half of that entry shares its read and its write, and every other
lane on the bank loses. A lane also loses to a higher-ranked lane on the same word.

In revision A the lanes rank by number, lane 0 first, and a group moves on only when
each of its four updates has issued.

In revision B each lane issues on its own and stays at most one group ahead of the
oldest group that has not finished. A lane ahead issues only in the cycle in which
the last update of the oldest group issues. The lanes still in the oldest group rank
above the lanes ahead. Within each of the two sets the order starts at the lane that a
one-hot pointer names and rises from it, with lane 0 after lane 3. The pointer names
lane 0 after reset and after every fault. At the end of a cycle in which a requesting
lane lost its bank, the pointer moves to the highest-ranked lane that lost, and it stays
put otherwise. A lane that was the highest-ranked loser therefore ranks first in the
next cycle and cannot lose then.

In both revisions every update of a group issues within 18 cycles, counted from the
first cycle in which the group is the oldest and stands at the head of every lane that
is not ahead. The bound follows from the stage table. At most three cycles issue part
of the group before its last update, the updates issued before the group can hold it
for five cycles, and each of those three cycles can hold it for three more (distances
1, 2 and 5).
