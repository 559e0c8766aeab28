Register names and the rtl check
================================

The rtl check of the sign-off runs signoff_0ffd6c0 and signoff_2db17d8 failed on both 2 x 1
final netlists, with 3,085 of 14,084 registers whose next state it called different from the
RTL, 319 RTL registers and 253 netlist registers without a partner, while equiv and gatesim
passed on the same netlists. The same check passed on the 2 x 2 netlist of run route_38e50b1.

Cause
-----

The netlist is right, and the names are wrong. Yosys widens some register arrays into one
wide word each during generic synthesis (``opt_mem_widen`` inside ``synth``): the arbiter's
``stage_bank``, ``stage_row``, ``stage_half`` and ``stage_valid``, the multipliers'
``stage1_product``, the diagonal unit's ``sum_register`` and the sequencer's
``check_parent``. A flop then carries the name of another element, so that RTL
``u_bank_arbiter.stage_bank[1][5]`` becomes ``stage_bank[0][21]`` in the netlist. The 2 x 2
netlist of commit 38e50b1 was widened the same way (19 arrays), and its check passed. Since
then the scatter's lane heads became registers (commits 2c31105 and 25e1a8b) that have no
reset, reload through ``lane_pop`` and feed those arbiter arrays. The registers that the check
calls different are those behind ``lane_pop``: the scatter's heads, counts and pointers, then
the arbiter and the crossbar's write registers. That the new loop is what stops the pairing
is inferred from this pattern and was not traced inside the check.

Fix
---

The first fix, commit a558dbf, mapped every register array to flops one word at a time
(``proc``, ``memory_collect``, ``memory_map``) before generic synthesis, so that nothing was
left to widen. The flop count stayed at 14,266 and the cell area moved from 22,939.9 to
22,932.7 um2, but the placement of the new netlist was another one, and its global route
ended with congestion (run rtlfix_a558dbf below). Global placement read -921.2 ps before
repair at 8 threads as at 4, so the thread count was not the cause.

The fix in use, commit ca43a0a, keeps the synthesis of run full_2db17d8 and gives the flops
their RTL names back at the finish stage. ``flow/register_names.tcl`` reads each widening
from the synthesis log::

    Widening base width of memory stage_bank in module chol_bank_arbiter$chol.u_bank_arbiter by factor 8.

and each array's word width from the RTL, read again without widening by
``flow/array_widths.tcl`` (stage_bank has 4 words of 16 bits). A flop of word w, bit b of
the widened array then takes the name of word w x factor + b / width, bit b mod width, so
that ``stage_bank[0][21]`` becomes ``stage_bank[1][5]``. The net that the flop drives is
renamed the same way. On the final database 815 flops and nets of 17 arrays are renamed,
and a block property keeps the names from being changed twice. Revision B's netlist gets
the same names before the ECO copies its cones, so that the ECO pairs the arbiter's flops
as before (337 cells added, 140 removed).

Measurements
------------

The first three netlists were read into a database without layout (LEF, ``read_verilog``,
``link_design``), and the last two runs read the routed final database itself. Each was
given to ``signoff run signoff/chol.toml --only`` with its own ``--out``.

=================  ===========================================  ======================================
Run                Netlist                                      Result
=================  ===========================================  ======================================
rtlq_control       synth.v of run full_2db17d8                  rtl: 3,829 of 14,080 registers differ
rtlq_fix           synth.v with the arrays mapped first         rtl: 14,280 of 14,283 registers proved
rtlq_equiv         final database of full_2db17d8 against the   equiv: pass, 6 of 6 items
                   synth.v with the arrays mapped first
rtl_renamed        final database of full_2db17d8, renamed      rtl: 7 of 8 items pass, 46,037 compare
                   as the finish stage of ca43a0a names it      points, 3 on 20,000 random cycles
equiv_renamed      the same database against the synth.v of     equiv: pass, 6 of 6 items
                   run full_2db17d8
=================  ===========================================  ======================================

In run rtl_renamed the one item that failed was the pending row of the rtl check, which
no longer applies. That database was renamed by a first script with the widths set by hand;
the finish stage's procedure gives the same name to every cell and net of it, compared name
for name. The three registers left to random cycles are the ``u_array.cursor_group`` bits
of run rtlq_fix.

In run rtlq_fix the three registers left unproved (``u_array.cursor_group`` bits 4, 39 and
74) showed no difference over 64 random runs of 20,000 cycles, and ports, outputs, clocks,
resets and macros passed. With the fix, 241 of the 319 RTL names that had no partner appear
unchanged in the netlist (21 before). The rest are merged copies and the recoded state
machines ``tile_state`` and ``gen_state``, which the check pairs by itself.

Run rtlq_equiv shows that the routed database of run full_2db17d8 equals the netlist with the
RTL's names, so that layout's logic matches the RTL as well. Runs rtl_renamed and
equiv_renamed then judge that layout itself with the names restored.

Not checked: the bench and gatesim were not run on the new synth.v, and a bounded proof of
the arbiter alone from reset timed out after 25 minutes without a result.

Layout trial of the new synthesis
---------------------------------

Run ``rtlfix_a558dbf`` took commit a558dbf through global routing at 4 threads, while the
full runs of the 2 x 1 block used 8, so placement differs from run full_2db17d8 by the
thread count as well as by the netlist, and the two are not a controlled comparison.

====================  ==================  ==================
Stage                 full_2db17d8        rtlfix_a558dbf
====================  ==================  ==================
placement, setup      +1.8 ps             +0.7 ps
clock tree, setup     -0.2 ps             -0.0 ps
GR before repair      -236.2 ps, 0 ovf    -353.4 ps, 66 ovf
GR after repair       -137.1 ps           -342.2 ps
hold buffers at GR    894                 2,128
====================  ==================  ==================

This layout of the new netlist is far worse at global routing, whose last pass after repair
ended with congestion and took the clock nets' non-default rule off some gated clocks. A
second run of the same synthesis at 8 threads (commit c45588c) read -921.2 ps at global
placement before repair, as the run at 4 threads did, and was stopped there. With global
placement the same at both thread counts, the netlist moved the layout, and the
synthesis went back to that of run full_2db17d8.
