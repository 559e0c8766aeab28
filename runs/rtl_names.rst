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

``flow/synth.tcl`` maps every register array to flops one word at a time (``proc``,
``memory_collect``, ``memory_map``) before generic synthesis, so that nothing is left to
widen. The flop count stays at 14,266, and the area of the synthesized cells moves from
22,939.9 to 22,932.7 um2 (macros included).

Measurements
------------

Each netlist was read into a database without layout (LEF, ``read_verilog``,
``link_design``) and given to ``signoff run signoff/chol.toml --only`` with its own
``--out``.

=================  ===========================================  ======================================
Run                Netlist                                      Result
=================  ===========================================  ======================================
rtlq_control       synth.v of run full_2db17d8                  rtl: 3,829 of 14,080 registers differ
rtlq_fix           synth.v with the arrays mapped first         rtl: 14,280 of 14,283 registers proved
rtlq_equiv         final database of full_2db17d8 against the   equiv: pass, 6 of 6 items
                   synth.v with the arrays mapped first
=================  ===========================================  ======================================

In run rtlq_fix the three registers left unproved (``u_array.cursor_group`` bits 4, 39 and
74) showed no difference over 64 random runs of 20,000 cycles, and ports, outputs, clocks,
resets and macros passed. With the fix, 241 of the 319 RTL names that had no partner appear
unchanged in the netlist (21 before). The rest are merged copies and the recoded state
machines ``tile_state`` and ``gen_state``, which the check pairs by itself.

Run rtlq_equiv shows that the routed database of run full_2db17d8 equals the netlist with the
RTL's names, so that layout's logic matches the RTL as well. That is not a sign-off of the
rtl check on a final database: the check passes on a layout only once the back end has been
run from the new synthesis.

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
ended with congestion and took the clock nets' non-default rule off some gated clocks. Whether the netlist or the
thread count causes that was not separated; the next full pass at 8 threads will tell.
