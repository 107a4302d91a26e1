Density rules: GatPoly and the connection memory window
=======================================================

The whole sign-off run on the layout of b3398f4 failed three rules of the kit's density deck
(Last sign-off runs, section "Whole run (b3398f4)"): the global GatPoly density (GFil.g) and
the Metal2 and Metal3 coverage of one 800 um window (M2Fil.h, M3Fil.h). We closed all three in
the rows and the fill, with no waiver, and judged them by the kit's deck on a full flow run.

Global GatPoly
--------------

The finishing step added Activ fill but no GatPoly fill, so GatPoly came from the cells, the
macros and the dummy gate of the wider filler cells alone. Filler cells covered every row that
the placer left empty, 2.37 mm2 of the core, and the fill keeps 1.5 um off every cell, so
those parts of the core took none. The deck read::

    'GFil.g' Global Density Violation ratio_percent : 14.841 limit_percent : 15.000 (min)

The placer leaves two corners of the core empty. The logic gathers between the two macro
blocks and the stream flops stay in the 80 um band along the pads, so nothing is placed south
and west of the connection memory or north and east of the data banks. The rows now end in
those corners (``flow/rows.tcl``), which removes 0.72 mm2 of rows::

    [INFO FLW-0913] Open corners: 719486 um2 of rows removed.

Each corner is set back 120 um from the block edge that faces the logic, and the north-east
one starts 240 um above the lower edge of the data banks, because the logic spreads east of
the banks up to there. In the placement of the 5f50153 layout the corners held 21 cells
(buffers, a delay cell and antenna cells on long nets), which the placer now puts beside them.

The finishing step (``flow/finish_gds.py``) now lays Activ and GatPoly fill together on one
5 um grid outside every cell, an Activ strip and a GatPoly strip 0.4 um apart, so no GatPoly
fill crosses Activ fill. The pattern holds 46.8% Activ and 26.2% GatPoly, against 29% and 36%
in an ``sg13g2_fill_8`` cell. The corners therefore gain Activ and lose a little GatPoly, and
the macro halos and the band between the core and the pads, which held Activ alone at 64%,
give Activ up for GatPoly. The sizes against the kit's rules:

===================================================  ===========  ===========
Rule                                                 Kit          Fill
===================================================  ===========  ===========
GatPoly fill width (GFil.a, GFil.b)                  0.7 to 5     1.6 x 4.1
GatPoly fill space (GFil.c)                          0.8          0.9, 3.4
GatPoly fill to Activ, GatPoly, Cont, pSD (GFil.d)   1.1          1.5
GatPoly fill to NWell, nBuLay (GFil.e)               1.1          1.5
Activ fill width (AFil.a, AFil.a1)                   1 to 5       2.6 x 4.5
Activ fill space (AFil.b)                            0.42         0.5, 2.4
Activ fill to Cont, GatPoly (AFil.c)                 1.1          1.5
Activ fill to NWell, nBuLay (AFil.d)                 1.0          1.5
===================================================  ===========  ===========

Metal2 and Metal3 window
------------------------

The failing window runs from (1600, 1200) to (2400, 2000). Cell outlines cover 47% of it,
mostly the logic east of the centre, and macros 15% (a corner of one data bank and the top
edge of the connection memory). The macros and cells brought 7.1% Metal2 and 7.3% Metal3, the
routes and the grid 6.4% and 9.2%. The fill added only 11.2% and 7.2%. Halos and keep-outs
played little part, since the window holds no NoMetFiller and the 2 um macro keep-out and the
10 um halos cover about 2% of it. The cause was the grid of the fill. It placed whole squares on a
fixed 4 um grid and dropped each square that came within 0.6 um of a route, and over routed
logic nearly every square is crossed. The 1 um squares of the second pass need a gap of
2.2 um, which the routes seldom leave.

Each metal square is now cut to the free area and kept where it is at least 1 um wide, and a
piece with a diagonal neck or less than 0.42 um from another is dropped. Metal2 and Metal3
take 3 um squares, Metal4 and Metal5 keep 2.5 um, and the second pass is gone. The clearance
to the layer's own shapes stays 0.6 um (M2Fil.c asks 0.42 um), and Metal1 keeps its pattern
between the rails. The Metal1 to Metal5 routing limit and the TopMetal grid are unchanged.

Runs
----

Both runs reuse the netlist of the 5f50153 layout (a copy of ``build/final3/synth``):

* Run 1, on 14f76f1 with the new rows and fill, and with the grid changes then in progress:
  ``make final FLOW_WORK=build/h_fill/flow STAMPS=build/h_fill/stamps NUM_CORES=4
  SYNTH_DIR=build/h_fill/synth``, then ``signoff run build/h_fill/brookite.toml -j 4 --only
  slack,drc,lvs --out build/h_fill/signoff_run1``. Its fill left 136 Metal2 pieces narrower
  than 1 um and 35 closer than 0.42 um (kit extra rules M2Fil.a1 and M2Fil.b, which sign-off
  does not run), so the dropping of such pieces was added.
* Run 2, the same make on the flow of 191ac76 (core ring fed from the core supply pads of all
  four sides, repair on extracted parasitics), which rebuilt the layout from the floorplan,
  then ``signoff run
  build/h_fill/brookite2.toml -j 4 --only slack,drc,lvs,placement,routing,grid --out
  build/h_fill/signoff_run2``.

The configurations are copies of the sign-off configuration whose files point at the build.
The window figures come from our own measurement of the merged Metal2 and Metal3 in the
window (``build/h_fill/window.py``), which gives the deck's 24.73% and 23.66% on the GDS of
the b3398f4 run. The deck itself reports only the windows that fail.

Figures
-------

The before figures of the deck come from the whole run on b3398f4, and the slack, router and
filler cell figures from the 5f50153 layout (``build/final3``). Slack is sign-off's worst over
the modes and corners.

=======================================  ===========  ===========  ===========  ===========
Figure                                   Before       Run 1        Run 2        Limit
=======================================  ===========  ===========  ===========  ===========
GatPoly, global (GFil.g)                 14.84%       16.75%       16.65%       15% or more
Activ, global (AFil.g, AFil.g1)          36.80%       36.64%       36.69%       35% to 55%
Metal1, global                           39.04%       38.15%       38.12%       35% to 60%
Metal2, global                           35.82%       38.34%       38.35%       35% to 60%
Metal3, global                           46.07%       52.88%       52.87%       35% to 60%
Metal4, global                           46.79%       47.96%       47.99%       35% to 60%
Metal5, global                           45.87%       47.37%       47.37%       35% to 60%
Metal2, window at (2000, 1600)           24.73%       33.40%       33.15%       25% or more
Metal3, window at (2000, 1600)           23.66%       32.50%       32.22%       25% or more
Density deck run time                    928 s        668 s        705 s
Filler cells                             177,576      128,678      126,699
Setup slack                              +0.315 ns    +0.321 ns    +0.321 ns    0
Hold slack                               +0.016 ns    +0.045 ns    +0.085 ns    0
Router violations after routing          0            80 [1]       0            0
Sign-off drc                             fail         fail [1]     pass
Sign-off lvs                             pass         pass         pass
=======================================  ===========  ===========  ===========  ===========

[1] Run 1 took up a version of the core supply pad straps that was still being changed. Its
only router violations, and the deck's only markers (TV2.a and TV2.b, 40 each), were on the
TopVia2 of the VSS straps at the west and east core supply pads. Run 2 has none.

Run 1::

    PASS  slack        60 of 60 items passed, 180 s
    FAIL  drc          3 of 8 items passed, 1334 s
            fail rule/TV2.a: 40 of '5.24. TV2.a : Min. and max. TopVia2 width: 0.9 µm' at (2676.84, 1568.98) ...
            fail rule/TV2.b: 40 of '5.24. TV2.b : Min. TopVia2 space: 1.06 µm' at (369.16, 1568.00) ...
            fail pending/rule/GFil.g: nothing fails under the pending row brookite:drc:rule/GFil.g: remove the row
            fail pending/rule/M2Fil.h: nothing fails under the pending row brookite:drc:rule/M2Fil.h: remove the row
            fail pending/rule/M3Fil.h: nothing fails under the pending row brookite:drc:rule/M3Fil.h: remove the row
    PASS  lvs          24 of 24 items passed, 1686 s

Run 2::

    PASS  placement    3 of 3 items passed, 16 s
    PASS  grid         11 of 11 items passed, 61 s
    PASS  slack        60 of 60 items passed, 224 s
    PASS  routing      6 of 6 items passed, 307 s
    PASS  drc          3 of 3 items passed, 1309 s
    PASS  lvs          24 of 24 items passed, 1650 s
    figures: ... setup_slack_ns=0.32091 hold_slack_ns=0.085162

The configuration of run 2 took the name ``brookite2`` from its file, so the open items,
which name ``brookite``, were not applied to it. Run 1 shows that the three density rows of
the open items no longer match a failure, and they can be removed.

The finishing step took 209 to 407 s a band in four bands, and the density deck ran faster
than before, because the core holds about 51,000 fewer filler cells and the fill 0.19 million
fewer shapes (1.26 million).

What was not checked
--------------------

* The kit's extra rules, which sign-off leaves out on a design of this size. Our own check of
  the fill shapes alone found no width or space under the fill rules' values on any layer,
  no fill polygon over 5 um and no GatPoly fill over Activ fill.
* Gate-level simulation, IR drop, power and the other groups on the new layouts.
* The corners are boxes set from the macro blocks and the earlier placement. A larger netlist
  or another macro placement needs the margin checked again against the placed cells.
