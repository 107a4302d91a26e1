Closure of the open sign-off items
==================================

The frozen design (RTL freeze at 5f50153) was routed, sealed and filled, and the last runs
before this one left five items open: the supply feed from two sides only, three density
rules, the pad pin load, the power ratio of a spread quarter load and the missing record of
the figures. We closed what could be closed at its cause and ran the whole sign-off once, on
the layout built from commit 2dd3638 in an emptied build folder::

    make signoff SIGNOFF_FLAGS=--record

Every figure below comes from that run (the release run) unless a row names another. Its
verdict line::

    SIGNOFF OPEN brookite (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

Locked limits
-------------

The locked limits now carry the die outline as a goal, at most 9,302,500 um2. The die was
already 3,050 um square, and the goals check of the release run reads ``die_area_um2``
9,302,500 (``PASS  goals  2 of 2 items passed``). The specification's size table was corrected to add the 60 um per side
that the core ring and the feed straps take, so it gives the same die side as the layout.

Supply feed from all four sides
-------------------------------

The core ring was joined only to the pad ring's rails along the west and east sides, at every
pad there, so the north and south core supply pads fed the core through the rails and the IR
check was given two sources per net. The ring is now joined to the core VDD and VSS pad of
every side by a strap across the gap to the pad's core rail (``flow/pad_straps.tcl``, run
after the grid), and no longer to the rails along the sides:

* VDD runs on TopMetal2 from its ring, which is the outer one, over the pad ring's VSS rail to
  the VDD pad's own TopMetal2 rail.
* VSS has to cross the VDD ring. It runs on TopMetal1 on the north and south sides, where the
  ring is TopMetal2, and on TopMetal2 on the west and east sides, where the ring is TopMetal1,
  with TopVia2 arrays onto the ring and the pad rail.
* A strap is up to 50 um wide inside its 80 um pad and is split around the other net's
  stripes on its layer. At TopMetal2's 16 mA/um one strap carries 480 mA, over ten times the
  core's full-load current even if one pad took all of it.
* The TopVia2 arrays keep 2 um clear of the grid's own arrays where a core stripe meets the
  ring. The first version overlapped them and the router reported 80 cut shorts and spacing
  violations at the west and east VSS straps; after the change it reported none.

``[power] sources`` gives one point per pad on its strap, in the gap between the ring and the
pad. The power and IR checks now take the workload's full-load window (``from_ns`` and
``to_ns``), since the drop limit of 1.6% is stated at full-load power.

``make measure-feed-points`` reads the final layout and fails unless every core supply pad is
joined to the ring by a strap and every sign-off source lies on such a strap, one per pad. On
the layout of 5f50153 it failed::

    feed_points: FAIL VDD pad u_pad_n_vdd.u_cell on side n is not joined to the ring
    feed_points: FAIL VSS pad u_pad_s_vss.u_cell on side s is not joined to the ring
    feed_points: FAIL VDD source TopMetal2 (319.08, 1519.995) is not on a strap of a joined pad

and on the release layout it passed::

    feed_points: PASS every core supply pad is joined to the ring and fed at one source

Sign-off writes each segment's current but does not judge current density.
``make measure-current-density``, run on the release run's files after it, holds the largest
segment current of each layer, at 1.25 times full load, to the narrowest supply wire of that layer
times the technology LEF's DC limit, and each via to one cut. The highest shares are 10.6% on the
Metal1 followpins and 9.5% in a Via1 to Via4 stack, and the TopMetal straps carry at most 1.86 mA
against 128 mA. With one Metal1 segment's current raised twenty times the check failed (213%).

===========================  =============================  ===============================
Figure                       Before (5f50153 layout)        After (release run)
===========================  =============================  ===============================
Feed points per net          2 (west and east rails)        4 (one strap per core pad)
Power in the IR analysis     4.65 mW, whole workload        5.53 mW, full-load window
Worst static drop            0.086% (1.035 mV)              0.0525% (0.630 mV)
TopMetal2 spacing (TM2.bR)   0 violations                   0 violations
===========================  =============================  ===============================

Density rules
-------------

The fill added no GatPoly, and the empty parts of the core were rows of filler cells, which
kept the fill out. The Metal2 and Metal3 window at (2000, 1600) failed because the fill only
placed whole squares on a fixed grid, and over the routed logic nearly every square was
crossed by a route. The rows now end in the two corners of the core that the placer leaves
empty, which take Activ and GatPoly fill, and metal fill squares are cut to the free area.
The record "Density rules: GatPoly and the connection memory window" has the cause, the
rule values and the measurements.

==============================  ===========================  ===========================
Rule                            Before (b3398f4 whole run)   After
==============================  ===========================  ===========================
GFil.g, global GatPoly          14.84%, fail                 16.65%, pass [1]
M2Fil.h, window (2000, 1600)    24.73%, fail                 33.15%, pass [1]
M3Fil.h, window (2000, 1600)    23.66%, fail                 32.22%, pass [1]
DRC, release run                3 rules fail                 pass, 591 rules
LVS, release run                24 of 24                     24 of 24
==============================  ===========================  ===========================

[1] Density figures from the density record's run 2. The deck reports only windows that fail,
so the window figures after the change come from our own measurement of the GDS, which gives
the deck's own figures on the b3398f4 GDS.

Electrical
----------

The 35 tristate pad pins carry the specified 10 pF board load plus the pad's own 0.25 pF,
against delay tables that end at 10 pF for every tristate pad of the kit. The board load stays
as specified, so this item stays open in ``signoff/pending``. The release run reports::

    OPEN  electrical   19 of 28 items passed, 566 s
        fail capacitance/func/slow_1p08V_125C: 35 pins over; worst u_pad_e_sto0.u_cell/pad 1.025e+04 fF (at most 1e+04)
        fail capacitance/func/typ_1p20V_25C: 35 pins over; worst u_pad_e_sto0.u_cell/pad 1.024e+04 fF (at most 1e+04)
        fail capacitance/func/fast_1p32V_m40C: 35 pins over; worst u_pad_e_sto0.u_cell/pad 1.024e+04 fF (at most 1e+04)
        (the same 35 pins in shift and bist at each corner)

No other pin is over its limit. In the layout of the feed change, before the last routing
step was added, four core pins were over their 300 fF limit at the slow corner (up to
343 fF, on long nets through the channel between the macro blocks) and hidden under the pad
row, and an SRAM mask pin missed hold by 3 ps at the fast corner. The flow's repairs work on
estimates, so a last step now extracts the routed layout with the kit's rules and repairs
capacitance, slew and hold on those parasitics (``flow/eco.tcl``, 11 buffers, 25 hold buffers,
71 nets rerouted). The pad pins at 10.25 pF, from the timing reports of the release run:

====================================================  ===========  ==========  =========
Path, slow corner, func mode                          Arrival      Required    Slack
====================================================  ===========  ==========  =========
C16I to ``sto[20]``, data (stream flop to pad)        9.587 ns     10.500 ns   +0.913 ns
C16I to ``sto[25]``, enable (``sto_oe`` to pad)       9.577 ns     10.500 ns   +0.923 ns
C16I to ``c16o``                                      n/r          10.500 ns   +2.400 ns
C16I to ``fpo``                                       n/r          10.500 ns   +2.165 ns
``cs_n`` to ``miso``, enable and disable              26.179 ns    26.500 ns   +0.321 ns
``ode`` to the pad enable pins (``set_max_delay``)    n/r          10 ns       +4.332 ns
====================================================  ===========  ==========  =========

The required time of a stream output is the 12 ns clock-to-out budget after the C16I edge less
the 1.5 ns uncertainty. Arrivals count from the clock edge at the C16I pin and hold the clock
tree (2.62 ns to the stream flop), the flop and the pad, whose delay at 10.25 pF is 4.76 ns
rising on ``sto[20]`` and 5.06 ns from the enable on ``sto[25]``. The timer takes the worse of
the enable and disable arcs of each tristate pad, so the enable row covers both. The worst
output hold slack is +1.965 ns (``sto[13]``, fast corner). n/r: the path is not in the run's
path report, only its slack.

Power ratios
------------

The ratios were measured on the release layout with each testbench run's activity on the
routed netlist and the release run's parasitics, at the slow and the typical corner, and the
limits are held at the slow corner (``make measure-power-ratios``, run by ``make signoff``).

===============  ======================  ============  ====================  ============  ======
Run              slow_1p08V_125C (mW)    of full load  typ_1p20V_25C (mW)    of full load  Limit
===============  ======================  ============  ====================  ============  ======
workload         3.428                   100.0%        4.059                 100.0%
quarter_spread   1.553                   45.3% (over)  1.825                 45.0%         40%
quarter_grouped  1.348                   39.3%         1.577                 38.9%         40%
idle             0.421                   12.3%         0.483                 11.9%         15%
===============  ======================  ============  ====================  ============  ======

Before (layout of 5f50153, slow corner): 45.8%, 39.6% and 12.7%. quarter_grouped keeps its
limit with 0.7 points to spare at the slow corner. No memory enable was asserted at idle (0 of
24 pins). The record "Power at the slow and typical corners" has the split of every report.

quarter_spread stays open, with three attempts recorded in "Power gating rounds". Every data
word carries four streams and every connection word four streams of one slot, so a quarter
load spread one stream per group pays every word write and every connection read of full
load. No logic is added or removed to move a ratio.

Mutants
-------

The release run caught 27 of 30 mutants over all modules (90%, limit 85%) and 15 of 20 in
control logic (75%, limit 70%), the same draw and verdicts as before. Each of the eight survivors was built into a copy of the RTL and run through all
twelve testbench runs. No pin changed in any run, while probes inside the copy showed each
mutant active. Three are shown equivalent (99, 108, 110). Five (10, 16, 30, 91, 106) break
rules that the specification sets inside the design, mostly memory enables and clock gates
that matter for power only. The sign-off testbench may watch the pins only, so they stay
listed in ``tb/mutant_survivors.rst`` with the reason for each.

The whole run
-------------

The sign-off command took about 38 minutes on four cores, after a 13 minute build from RTL to
the filled GDS. Its group lines::

    PASS  lock, design, size, structure, placement, equiv, grid, crossings, antenna, rtl,
          coverage, parasitics, clocks, constrained, exceptions, sdc, slack, corners, macros,
          bench, routing, drc, lvs, power, ir, gatesim, mutants, goals
    OPEN  electrical   19 of 28 items passed
    N/A   frozen, rebuilt, levels, faults
    N/A   record       20 figures were written to runs/signoff.csv, not compared

Main figures: setup slack +0.321 ns, hold slack +0.085 ns, 14,648 cells after synthesis,
28,780 placed cells, utilization 51.7%, 0 router violations, coverage 100% of 717 lines and 294
branches, drop 0.0525%, total power 24.12 mW at the typical corner over the full-load window
(pads 18.59 mW, macros 1.48 mW). The figures are in ``runs/signoff.csv``. ``make signoff`` then
ran the project's own checks, which all passed but the power ratio of quarter_spread.

Summary
-------

==================  ========================================================================
Class               Result
==================  ========================================================================
Locked limits       closed: die 9,302,500 um2, goals pass
Supply feed         closed: four feed points per net, feed check passes, drop 0.0525%
Density rules       closed: DRC passes with no waiver, LVS 24 of 24
Electrical          open as listed: 35 tristate pad pins at 10.25 pF against 10 pF tables;
                    no other pin over its limit
Power ratios        open as listed: quarter_spread 45.3% against 40% at the slow corner;
                    idle 12.3% and quarter_grouped 39.3% meet
Mutants             27 of 30 and 15 of 20 (check passes); 3 survivors equivalent, 5 listed
Whole run           SIGNOFF OPEN, with only the pad pin load pending; record written
==================  ========================================================================

Not checked
-----------

* The kit's extra DRC rules (``decks.extra_rules = false`` at this size) and the inside of the
  black boxes (SRAMs, pads, bond pads, pad fillers). 1,057 markers where a bond pad meets its pad
  cell are not counted by the deck.
* Antennas on the inputs of the bond pads and of ``sg13g2_IOPadTriOut16mA``, which the LEF gives
  no gate area.
* Power at the fast corner, and activity from more than one seed of each testbench run.
* Glitch power, since the activity comes from runs without cell delays.
* The record check compares figures only from the next recorded run on.
