Spare cells
===========

The release 1.1 layout had no spare cells, so any functional fix would have needed a new
placement. We added clusters of spare gates and flops to the placement step
(``flow/spare_cells.tcl``, sourced from ``flow/post_global_place.tcl`` after the scan stitch) and
built the layout from the release 1.1 tree with that change::

    make place NUM_CORES=4
    make final NUM_CORES=4

The specification, section Spare cells, gives the mix and the placement rule. Every figure below
comes from this build and the checks run on it, and the release 1.1 figures from
``runs/release_1_1.rst``.

What the placement step made
----------------------------

::

    [INFO FLW-0963] Spare cells: 36 clusters (19 on the grid, 17 at units), 576 cells of which 72 flops and 144 ties.

``make check-spares`` then found all of them in the database of every later stage, for example::

    6_final check_spares: flop   sg13g2_sdfrbpq_1     72
    6_final check_spares: 576 of 576 spare cells in 36 clusters, 1008 inputs on 144 tie nets
    6_final check_spares: dont_touch on 0 flops, missing on 0 other spare cells
    6_final check_spares: PASS every spare cell placed, inputs tied low, outputs open

The flops carry no dont_touch and still came through repair, the tree builder and the route ECO.
The synthesized netlist was not rebuilt and keeps its 14,648 cells.

Checks that had to learn about the spares
-----------------------------------------

The first placed layout failed two of the placement checks, both on the spare flops::

    FAIL: 72 unclocked register/latch pins
    FAIL: 80 chains start from outside the flops, not 8

Both checks now take cells named ``spare_*`` apart and print them on a line of their own. The
same was needed in the shift false-path proof (SCE tied low on the spare flops), the gating
share (their clock comes from a tie cell) and the power split (the spares drive nothing, so they
reached no unit). Each of these checks now proves something of the spares instead: their clock
is held at 0 in shift, or comes from a spare tie cell.

The spare outputs are the design's first unconnected pins. The timer gives such a pin the net
``NULL``, not an empty name, so the power split stopped (``get_property NULL is not an object``)
and the power report counted 432 open outputs as pins without activity. Both scripts now treat
``NULL`` as no net, and the power report counts the unconnected pins by spare and other cells.

A tie cell with all 28 inputs of a cluster would break the library's default fanout limit of 8,
which the sign-off electrical check reads for tie outputs too, so each cluster has four tie
cells. The electrical check found no new item.

Each changed check was seen to fail on a broken input: a spare input moved to a design net, a
spare flop renamed out of the prefix, a design flop with its clock pin removed, a spare flop
clocked from the c16i tree, a spare flop deleted from the final database, a chain report one
flop short, and a power report without its spare line. The first version of the power report
change overwrote the leakage figure, and the power ratio check refused all eight reports
(``gives a standard-cell total that is not the sum of its parts``).

Results
-------

The partial sign-off (every item but lock, design, bench, coverage, mutants, size, frozen, drc,
rebuilt, levels, goals, faults and record) ended::

    SIGNOFF PARTIAL brookite (not signed off): 20 passed; open: electrical; not run: lock, design, bench, coverage, mutants, size, frozen, drc, rebuilt, levels, goals, faults, record

The open electrical items are the 35 pad pins of the pending list, as in release 1.1.

=====================================  ======================  ======================
Figure                                 Release 1.1             With spare cells
=====================================  ======================  ======================
Placed standard cells, fill aside      29,231                  29,418 + 576 spare
Cell area (sign-off)                   608,503 um2             620,567 um2
Core utilization, design's cells       51.9%                   51.9% (52.1% in all)
Setup slack                            +0.321 ns               +0.321 ns
Hold slack                             +0.099 ns               +0.097 ns
Hold buffers at the tree stage         4,698                   4,823
Global route overflow (GRT-9038)       10,980                  11,139
Detailed route time, violations        160 s, 0                278 s, 0
C16I insertion, skew (slow)            2.755 ns, 0.194 ns      3.178 ns, 0.207 ns
Stream clock-to-out slack (slow)       +1.139 ns               +0.697 ns
Stream enable path slack (slow)        +1.449 ns               +0.640 ns
Full-load power, standard cells        3.365 mW                3.420 mW
quarter_spread, grouped, idle          44.2%, 37.5%, 10.4%     44.8%, 38.0%, 10.6%
Spare cells' power (slow)              none                    0.0004 mW
Static IR drop, VDD                    0.047%                  0.047%
Flops behind clock gates               99.1%                   99.1%
=====================================  ======================  ======================

The spares cost little themselves. Their power is 0.0004 mW, nearly all leakage, and they add
0.17% of the core to the utilization. The rest of the change comes from a different placement
around them. The clock hubs and the c16i gates are where they were (``FLW-0933``), but the
legalization after the hubs were gathered moved cells by up to 115 um, against 22 um in release
1.1, and the tree builder then made the c16i pad tree and the root gate's tree one buffer level
deeper. Every c16i register is clocked about 0.42 ns later, which the stream outputs pay in full.
All of them still pass, but the worst stream output slack falls from 1.14 to 0.64 ns. The
quarter_spread ratio, already open, rose by 0.6 points. The enable path slack of release 1.1 is
from ``make measure-ode-enable-paths`` in its build folder, the clock-to-out slacks from the
sign-off setup reports of both runs.

Own checks
----------

======================================  ====================================================
Check                                   Result
======================================  ====================================================
placement checks (``make place``)       pass, the 72 spare clock pins listed apart
equivalence check                       pass, both steps EQUIVALENT
scan shift                              pass, 8 chains, 5,718 scan flops and 72 spare flops
                                        outside them
four-state reset                        pass, 336 checks on the RTL and on the netlist
spare cells in each stage               pass, 576 of 576 from placement to the final database
shift false paths                       pass, SCE at 1 on 5,718 flops and 522 gates, CLK at 0
                                        on 72 spare flops
gating share                            pass, 99.1%, 72 spare flops clocked by their ties
C16I insertion and skew                 pass, 3.178 ns and 0.207 ns at the slow corner
feed points, current density            pass, at most 8.1% of the DC limit
TopMetal2 spacing                       pass, 0 violations
ode enable paths                        pass, 34 outputs
power ratios                            fail, quarter_spread 44.8% (pending since release 1.0)
power split                             pass, spare cells 0.000 mW in every run
======================================  ====================================================

What was not checked
--------------------

* The DRC decks (DRC_RESULT).
* The hand-off views, the layout picture, the memory BIST on the netlist and the early sign-off
  on the placed DEF were not rebuilt.
* No metal-only change was made on this layout, so the spares have not yet been used.
