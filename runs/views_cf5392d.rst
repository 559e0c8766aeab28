Hand-off views of the second full pass
======================================

Run ``views_cf5392d`` built the views of both revisions with ``make views`` and
``make views-eco`` from the final database of run full_cf5392d, with its GDS,
parasitics and netlist linked into a build folder of its own. Revision B has no final
database yet, so the same files stood in for it under build/chol_eco/. Make was told
not to rebuild the final databases (``make -o build/chol/final.gds``), because the
folder held them without the stages' input records. Each run of the three corners and
the layout took about two minutes on four sessions of one thread.

Models built by hand
--------------------

The first run of ``scripts/check_views.tcl`` was on the models as ``make views`` then
wrote them, which equal byte for byte those built by hand before. Setup and hold at the
inputs agreed within 0.01 ps, but every clock-to-output arc was slow::

  FAIL s_axis_tready clock to output rise at 10.0 fF: model 600.60 ps, own timing 565.22 ps, +35.38 ps beyond 5.65 ps
  FAIL chol SS: 1056 model arcs against the block's own timing, within 1.0 ps or 1%, 532 failures

The session reported the worst slack before it wrote the model. write_timing_model
sets the port delays, port loads and derates aside for its own search, but it takes the
clock-to-output arcs from the arrivals that the timer already holds, and those had been
found with the 5% late derate and the 10 fF port load of the SDC. A session that wrote
the model before any report gave 504.3 ps in place of 532.8 ps at 11.52 fF on ``done``.
flow/views.tcl now writes the model first and reports the slack after it.

Figures
-------

======  ===================================  ==============================  ==========
Corner  Setup and hold, worst difference     Clock to output, worst          Arcs over
                                             difference                      1 ps or 1%
======  ===================================  ==============================  ==========
SS      0.00 ps (0.00 before)                +7.64 ps (+35.38 before)        13 (532)
TT      0.00 ps                              +5.13 ps                        5
FF      0.00 ps                              +3.76 ps                        1
======  ===================================  ==============================  ==========

Each corner compares 1,056 arcs: setup and hold, rise and fall, at 131 stream inputs,
and clock to output, rise and fall, at 133 outputs at 10 fF and 40 fF. Revision B's
views, built from the same database, give the same figures.

The arcs that remain over the bar are at ``s_axis_tready`` and eight bits of
``m_axis_tdata``, whose port nets carry the most resistance (372 ohms at
``s_axis_tready``, 115 ohms at ``done``). The writer adds the parent's load through the
output buffer's table as a lumped capacitance, while the block's own timing drives the
routed net, so the model is slower there. The miss stands in signoff/pending as
``check_views``. The early path to an output is up to 22.4 ps shorter than the late one
at SS and 14.8 ps at FF, which the models, holding the late path only, do not show.

Failing check
-------------

A copy of chol_SS.lib with the hold group of ``m_axis_tready`` deleted,
``s_axis_tvalid``'s setup rise changed by 10 ps and one line of an unknown form added
failed with all three::

  FAIL build/chol/views_fault/chol_SS.lib:306: unparsed line 'fall_constraint -101.57314'
  FAIL m_axis_tready: no hold_rising arc against clk in the model
  FAIL s_axis_tvalid setup_rising rise: model -79.26 ps, own timing -89.26 ps, +10.00 ps beyond 1.00 ps

``signoff run --only rebuilt`` passed 4 of 4 items on each configuration with the
committed views. Not run: the full ``make signoff-scripts`` and a full sign-off run on
these views, and revision B's views from a revision B database.
