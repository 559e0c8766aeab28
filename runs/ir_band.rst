Static drop at the top of the upper bank row
============================================

Run signoff_bfe8aed read a static drop of 3.08% (21.6 mV) on VDD at ``clkbuf_macro_4``
(156.978, 171.99 um), a macro clock buffer in the top row of the channel between panel
banks 12 and 13, against the 3% limit. VSS read 1.74%. The bump plan of the specification
(each rail's bumps 50 um apart, interleaved) is an integration assumption and stayed as it
is.

Cause
-----

The voltage files of the ir check (``VDD.voltage.csv`` and ``VSS.voltage.csv``, run
irfix_out_0, equal to those of signoff_bfe8aed) show where the drop accrues along the
channel of banks 12 and 13:

=======================================================  ==========  ==========
Place                                                    VDD (mV)    VSS (mV)
=======================================================  ==========  ==========
cells under the VDD bump (y 118 to 132 um)               3 to 4      4 to 5
bottom of the upper bank row (y 140 um)                  10 to 11    6
y 160 um                                                 16          7
last VDD via stack of the top row (x 153.85 um)          18.2        8.6
``clkbuf_macro_4`` at the row's east end                 21.6        11
=======================================================  ==========  ==========

About 14 mV accrue between the VDD bump row and the top of the channel. The VSS bumps
(y 143 to 157 um) stand inside the upper bank row and the VDD bumps (y 117 to 133 um) below
it, so VDD current travels about 25 um further north, mostly on the vertical M9 straps
(``scripts/ir_layer_split.py`` puts 2.13 mV of VDD's weighted drop over the row in M9
against 0.88 mV for VSS). The last 3 to 4 mV are in the M1 and M2 followpins: the BUFx16f
draws 48 uA and sits 3.1 um east of the last VDD via stack of its row, with none beyond it.
``clkbuf_macro_2`` at the end of a row in the channel of banks 10 and 11 shows the same at
21.3 mV.

Change
------

Over the upper bank row every other VSS M9 strap, counted from a VSS bump column, carries
VDD from the VDD M8 strap below the row (y 137.535 um) to the top of the mesh: 20 straps,
each cut at the last VSS M8 strap below the row, with 120 V8 arrays moved from the VSS to
the VDD M8 crossings and the pin shapes following. The bump columns keep their nets, and
``make bumps`` on the edited database writes the same bump points. The change touches M9
and V8 only, which no signal uses, so ``flow/grid_band.tcl`` makes it at the finish stage
on the routed database (commit 6af0e63).

A second change centres each macro clock buffer on the nearest VDD via stack of its row and
holds it there while the tree is legalized. It moves the buffers by up to 4.2 um and
changes placement and clock wiring, so only a new run from the clock tree on can judge it,
and it is not in the flow.

Measurements
------------

Each run is ``signoff run signoff/chol.toml --only ir -j 4`` on a copy of the final database
of run full_2db17d8 edited by a script, with its own ``--out``.

=============  =============================================  ===========  ===========
Run            Database                                       VDD          VSS
=============  =============================================  ===========  ===========
irfix_out_0    unchanged                                      3.08%        1.74%
irfix_out_1    M9 band, pin shapes not edited                 2.82%        1.83%
irfix_out_3    buffers on via stacks only                     2.78%        1.61%
irfix_out_4    M9 band with pin shapes, and buffers moved     2.51%        1.71%
irfix_out_5    both, as the two scripts would make them       2.50%        1.71%
irfix_out_6    a wider band (30 straps) without the buffers   2.73%        1.92%
=============  =============================================  ===========  ===========

Run irfix_out_4 also passed the grid check (7 of 7). In the runs with moved buffers, the
buffers moved without new routes, and cells that they overlapped were left in place, so
those figures are estimates. The wider band gains little, because the buffers' own rise
stays.

Not checked: DRC and LVS of the band were not run in these trials (the sign-off runs of the
finish stage's database judge them), and the moved buffers' clock nets were not extracted
again.
