Power grid for the 3% static drop
=================================

Run full_cf5392d read a static drop of 5.82% on VDD and 7.45% on VSS at 195.0 mW,
against the specification's 3%, worst at the macro of panel bank 11. This record finds
where that drop accrued and judges the grid of commit 2a4b7e2 on the same placement.

Where the drop accrued
----------------------

The sign-off ir reports give every segment's current, as a magnitude.
``scripts/ir_layer_split.py`` weighs each segment with the kit's sheet and cut
resistances and sums I^2 R per layer and via; divided by the rail current (279 mA) this
gives the drop at the loads, weighted by their current, split by where it accrues. The
via rows count the cuts that the solver gives one via segment (for example 6.7 of the
196 cuts of a V8 array, which it splits into about 29 segments), so they are estimates.

::

    python3 scripts/ir_layer_split.py build/signoff/chol/ir/VSS.current.csv \
      --widths 0.018,0.018,0.034,0.096,0.12,0.288,0.544,1.6,1.6 --cuts 6,3,2,2,2,28,12,6.7

=====================  ===============  ===============
Layer or via           VDD (mV)         VSS (mV)
=====================  ===============  ===============
M9                     2.83             16.43
M8                     7.01             7.46
M7                     4.36             3.41
V6 (M6 to M7)          0.27             0.28
M6                     3.45             4.08
V5 (M5 to M6)          5.01             5.30
M5                     2.13             1.96
V4 (M4 to M5)          1.00             1.15
M4 (macro rails)       1.41             1.40
rest                   1.32             1.45
weighted mean          28.79            42.92
=====================  ===============  ===============

Two thirds of the drop accrued in the mesh and the M6 and M7 straps. The M8 and M9
straps (1.6 um every 25 um per rail, 6.4% of each layer per rail) spread each bump's
current over 25 um gaps, the M7 straps over 10.8 um, and the M6 straps over 5.4 um to
the M5 straps. The V5 arrays of a 0.12 um M5 strap have two cuts, and a panel bank
(8.36 um wide) sat under one or two such straps: a bank drew its 8.0 mW through six to
twelve V5 arrays, up to 15.5 mV (VDD) and 17.6 mV (VSS) in a single array. 197 V4 arrays were not
made at all (PDN-0110), where a core M5 strap only grazed a macro's rails.

VSS is 1.6 points worse because of the bump rows, not the grid. The bump points stand
on rows 50 um apart in y, VDD at 25, 75, 125 and 175 um and VSS at 50, 100 and 150 um,
so VSS has 18 bumps against 24 and none over the upper bank row (y 153 to 187 um). The
upper row's VSS current runs up to 37 um north through the mesh, which is the 16.4 mV
of M9 against 2.8 mV on VDD. The worst pins in each region were these.

==================  ===========  ===========  ===========  ===========
Region              VDD before   VSS before   VDD after    VSS after
==================  ===========  ===========  ===========  ===========
upper bank row      40.8 mV      52.2 mV      10.3 mV      14.7 mV
lower bank row      33.3 mV      44.8 mV      8.1 mV       8.5 mV
south of the banks  20.9 mV      30.9 mV      5.2 mV       6.5 mV
==================  ===========  ===========  ===========  ===========

The grid
--------

The mesh straps now take the largest width of M8 and M9, 2.0 um, at the 1.0 um
spacing of wide metal: a rail every 6.25 um, 32% of each layer per rail, and eight
pairs per 50 um so that every bump still lands on a strap of its rail. Every macro,
found by master name, has its own M5, M6 and M7 straps: on a panel bank four pairs of
0.216 um M5 straps cross all 88 M4 rails (176 V4 arrays per net), eleven pairs of
0.288 um M6 straps lie exactly on M4 rails of their own net (44 V5 arrays of four cuts
per net), and two pairs of 0.544 um M7 straps take the current from the M8 straps. The
core straps over the cells are unchanged. The V6 and V8 arrays keep their cut pitches
of 0.078 and 0.114 um. The specification's power grid section tabulates it.

Measured
--------

The trial took a copy of run full_cf5392d's final database, removed the VDD and VSS
special wiring and pins, built the grid of commit 2a4b7e2 on it, wrote the bump points
for the new M9 straps (they equal ``make bumps`` on the flow's own 4_pdn.odb), and ran
the sign-off ir check with a copy of the configuration whose odb is that database:
``signoff run ir_trial.toml --only ir -j 2``. Signal wires of the old layout cross the
new straps there, which does not change the drop.

======  =================  =============================================  ============
Rail    full_cf5392d       trial, commit 2a4b7e2                          Limit
======  =================  =============================================  ============
VDD     5.82% (40.7 mV)    1.47% (10.3 mV) at clkbuf_macro_15 (92.9,      3%
                           183.9)
VSS     7.45% (52.2 mV)    2.09% (14.7 mV) at clkbuf_macro_15 (92.9,      3%
                           183.6)
======  =================  =============================================  ============

The power was 195.0 mW in both. The split of the new drop puts 5.4 mV of the 9.8 mV
weighted mean on VSS in M8 and M9 and 1.3 mV in the V5 arrays. The worst pins are now
cells at the top of the channels between the upper banks, where 79% of the local drop
is in M8. Trials on the flow's own analyze_power_grid, with the same points and
instance power (it gives the sign-off's figures on the old grid exactly), showed that
stronger bank stacks no longer move the worst pin: three M7 pairs a bank gave 2.07% on
VSS, and 0.416 um M6 straps (18-cut V5 arrays) 2.10%.

Routing tracks taken by the supply straps, over the core and over the sixteen panel
banks:

=====  ===============  ===============  ===============  ===============
Layer  Core, before     Core, after      Banks, before    Banks, after
=====  ===============  ===============  ===============  ===============
M5     519 (9.0%)       860 (14.9%)      9.3%             36.2%
M6     461 (16.0%)      496 (17.2%)      16.4%            23.3%
M7     576 (13.3%)      740 (17.1%)      14.4%            32.7%
=====  ===============  ===============  ===============  ===============

A track counts where a minimum-width wire on it would come within 0.072 um of a strap,
as a share of the track length. Outside the macros the share stays at 8.6%, 14.5% and
12.6%, so the logic south of the lower bank row keeps its room.

Not done
--------

- The VSS drop stays just above 2%, which the bump rows set. A mesh with more VSS than
  VDD metal on M8 would help, but pdngen keeps one strap pattern per layer and grid (a
  second, VSS-only M8 pattern was dropped without a message), so it needs straps drawn
  by script.
- The full flow has not run on the new grid: placement, routing and sign-off will see
  the macro straps' tracks for the first time there.
