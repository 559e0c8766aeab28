Decoded return select and raised clock gates
============================================

Two changes were tried on the 2 x 1 block and taken out again: the crossbar's return
select decoded one stage earlier (commit 202e88b), and a clock-tree step that moved late
clock gates up the tree (commits 559c09a and c31046f). Neither reached detailed routing.

Decoded return select
---------------------

The worst setup path of run partial_e888711 (-104.9 ps at SS) runs from
``u_bank_crossbar.return_bank_d`` through the bank decode, whose outputs each drive 64
AND terms, to the lanes' adder inputs. The decode and its fanout took about 0.35 ns of
it. Commit 202e88b registered the decoded select, 16 bits a bus in place of 4, so that
the return multiplexer starts from registers. The RTL checks passed on it (run
``ret1h_rtl``: bench 15 of 15, coverage 99.4% of lines and 99.0% of branches, mutants
30 of 30 and 17 of 20), and ``tests/mutants/run.sh`` settled its three survivors, the
stream input proof taking 1,925 s. Synthesis gave 94,806 cells and 11,908 um2 of
standard cells.

Global routing did not converge on it. The route stage of run ``full_559c09a`` ran its
extra rounds for 40 minutes, turning off the trunks' non-default rule net by net
(``GRT-0273``), and was stopped; run ``full_d883844`` did the same. Two rounds of global
routing on the same databases gave these figures.

==============================  ==============  ========  ==============  ==============
Database                        Select          Padding   Overflow cells  Wire (um)
==============================  ==============  ========  ==============  ==============
full_0ffd6c0, placed            bank number     2 sites   144             1,135,500
full_d883844, placed            decoded         4 sites   900             1,178,201
trial from full_d883844, placed decoded         2 sites   953             1,176,367
full_0ffd6c0, clock tree        bank number     2 sites   194             1,190,254
full_b794ed1, clock tree        decoded         4 sites   1,078           --
full_559c09a, clock tree        decoded         4 sites   1,140           1,237,700
==============================  ==============  ========  ==============  ==============

The padding is that of the bank arbiter's cells at global placement. The overflow lies
over and between the upper panel banks, most of it at x 120 to 180 um, on M2, M4 and M6, and
follows the select: the arbiter's padding changed it little. Commit 97fd0b3 goes back
to the RTL of commit 5114408, and the setup path stays open. Why the decoded select
costs 3.6% more wire was not found.

Raised clock gates
------------------

The tree builder hangs the clock gates on leaves of the register tree, so a gate's own
two levels put its flops after those beside it. On the tree of run full_b794ed1 the
panel banks' write gates reached 396 ps at SS on placement estimates, against 330 to
360 ps for most leaves. Commit 559c09a moved each gate whose every flop leaf was later
than the skew target one level up the tree, with the macro buffer that follows its
registers.

====================================  =========  ===============  ============
Placement                             Moves      Latest leaf      Hold buffers
====================================  =========  ===============  ============
full_b794ed1, without the step        --         391.4 ps         2,912
trial on full_b794ed1                 14         371.3 ps         3,106
full_d883844, within 40 um only       5          413.5 ps         3,114
full_97fd0b3, within 40 um only       127        478.4 ps         5,254
====================================  =========  ===============  ============

On the placement of the RTL of commit 5114408 the step moved 127 gates, many of them onto
shared parent nets, and made the tree later instead of earlier. Commit 2db17d8 takes it
out. The routed blocks of runs full_e888711 and full_0ffd6c0 met the 350 ps insertion
delay on extracted wires without it.
