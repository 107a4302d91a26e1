Clock trees against the idle and quarter-load ratios
====================================================

The gating in the RTL met every power ratio on the synthesized netlist (idle 6.4%, quarter_spread
36.9%, quarter_grouped 31.5% of full load), but with the clock trees and parasitics of the routed
layout all three were over the specification's limits. We measured standard-cell power in the
testbench's windows on the layout's netlist and parasitics at the typical corner.

Cause
-----

The ``clk`` pad fed 24 unit gates and 10 free flops (synchronizers and the reset synchronizer) that
placement had spread over the die, each gate beside its own sinks. The tree builder then ran free
wires from the north pad to all of them, and balanced the shallow branches against the deepest gated
leaves (about 3 ns) with chains of 8x and 16x cells in front of the gates. That free tree toggled at
100 MHz at every load::

    Clock net "clk" has 3304 sinks.  Created 1680 clock buffers.  Max level of the clock tree: 35.
    Latency 2539.2 - 3255.6 ps, skew 716.4 ps
    clk free tree: 111 cells, 0.88 mW at every load (idle total 1.19 mW)

Trials at the tree stage
------------------------

Each setting was judged on the tree-stage layout, with its netlist and the placement estimate of
parasitics, before anything was routed. These figures were within 0.5% of the routed ones for the
first setting. The trials ran on the placement of the netlist with a FIFO depth of 4. The second to
fourth rows were measured with an earlier revision of the testbench, which gave the same ratios for
the flow settings within 0.1%. The free-tree column is the power of the buffers in front of the
first gates.

======================================================  ======  ======  ======  =========  ========
Tree setting                                            Idle    Spread  Groups  Free tree  Skew clk
======================================================  ======  ======  ======  =========  ========
Flow settings (buffer distance 100 um)                  27.4%   54.1%   48.9%   0.88 mW    716 ps
No buffer distance                                      19.7%   49.2%   43.4%   0.49 mW    137 ps
No buffer distance, gate insertion delay ignored        15.0%   45.0%   39.3%   0.28 mW    1712 ps
Gates gathered at their centroid, not held              19.6%   49.2%   43.3%   0.48 mW    131 ps
Gates gathered and held                                 13.1%   45.2%   38.8%   0.20 mW    137 ps
Gates and free flops gathered and held                  14.2%   46.0%   39.6%   0.26 mW    165 ps
Same, and buffers only of 1x to 8x                      12.4%   44.6%   38.1%   0.17 mW    777 ps
Same, and at most 0.3 ns of skew (chosen)               12.3%   44.4%   38.2%   0.17 mW    348 ps
Same, buffers of 1x to 16x, no skew limit               13.5%   45.5%   39.0%   0.22 mW    155 ps
======================================================  ======  ======  ======  =========  ========

* A buffer distance of 100 um doubled the depth of every tree. Left to the builder, the trees fell
  from 35 to 16 levels.
* Ignoring the insertion delay behind the gates gave a cheap free tree but 1.7 ns of skew inside
  ``clk``. The post-tree repair added about 400 hold cells, which cost 0.07 mW at full load. In
  shift, where the three clock pins are driven together, paths from ``clk`` registers to C16I gate
  enables then missed hold by 0.42 ns.
* Gates moved to a hub went straight back beside their sinks during the tree step, so they are now
  held in place (FIRM) once legalized.
* Without the 16x cells and inverters, the builder balances with small buffers. It then let the skew
  grow to 0.78 ns, which ``-max_skew 0.3`` brings back to 0.35 ns at no cost in power.

Fix
---

* ``flow/clock_gates.tcl`` runs before the tree. It gathers every core cell on the ``clk`` and
  ``c16i`` pads (gates and free flops) in one block at their centroid, legalizes it and holds it.
* The tree is built with ``-sink_clustering_size 8 -max_skew 0.3`` and buffers of 1x to 8x, with no
  buffer distance. Leaves drive at most 8 clock pins.

Routed result
-------------

Both layouts were routed from the same synthesized netlist, with a FIFO depth of 8. Only the tree
settings and the hub differ.

=======================================  ================  ================
Figure                                   Flow settings     Hub and settings
=======================================  ================  ================
Full load                                4.50 mW           3.95 mW
Idle                                     21.0%             12.3% (met)
quarter_spread                           51.1%             45.4% (over)
quarter_grouped                          45.2%             39.0% (met)
Free ``clk`` tree                        79 cells, 0.59    24 cells, 0.18
                                         mW                mW
Free ``c16i`` tree                       75 cells, 0.085   30 cells, 0.034
                                         mW                mW
``clk`` buffers, levels                  2061, 35          1443, 19
``clk`` latency, skew (tree report)      2.37 to 2.90 ns,  2.69 to 3.04 ns,
                                         529 ps            357 ps
C16I insertion, skew (slow corner)       2.92 ns, 0.16 ns  3.18 ns, 0.17 ns
Worst setup, hold (all modes, corners)   0.314, 0.036 ns   0.315, 0.047 ns
=======================================  ================  ================

Worst slack of the routed layout with the chosen settings, from the sign-off slack check:

======  =====  ===========  ===========  ============
Mode    Check  slow (ns)    typ (ns)     fast (ns)
======  =====  ===========  ===========  ============
func    setup  0.459        4.200        6.250
func    hold   0.071        0.057        0.047
shift   setup  4.442        6.290        7.375
shift   hold   0.071        0.057        0.047
bist    setup  0.459        4.200        6.250
bist    hold   0.071        0.057        0.047
======  =====  ===========  ===========  ============

The worst setup path in func and bist is the connection macro's read data into its pin register
(0.414 ns with the flow settings), and the worst hold paths end at SRAM mask pins. The 0.315 ns in
the table above is the SPI output budget from ``cs_n`` to ``miso``, which the tree does not touch.

Open
----

* quarter_spread stays over its limit. With one stream per group every group gate, the writer's
  eight words and the engine's eight connection reads stay active, so the gated ``clk`` trees and
  flops run at 40% to 42% of their full-load power. The free parts (the trunk from the pad, 24 gate
  clock pins, 10 free flops, the C16I frame timer and the hold cells' leakage) add the whole idle
  power, 0.49 mW, at every load. Even with the free ``clk`` tree at zero the ratio would be about
  43%, so the remaining gap is in the gating of the engine and writer at quarter load, not in the
  tree.
* C16I insertion at the slow corner rose from 2.92 to 3.18 ns with the ``c16i`` cells gathered at
  their centroid. It meets the 3.5 ns limit with 0.32 ns to spare. Leaving ``c16i`` out of the hub
  (about 0.05 mW at every load) was not tried on the routed layout.
* The electrical check at the slow corner lists 3 data pins over their capacitance limit (worst
  ``load_slew5487/X``, 331 fF against 300 fF), against 5 with the flow settings. The 35 board-facing
  pad pins are over in both layouts. Neither comes from the tree.
* The shift figures above were taken with the shift constraints as they stood in the tree at that
  time, while they were being reworked.
* A top-level ``clk`` gate in front of the unit gates was not tried. It would lower idle further, but
  at quarter load its enable is set in most cycles, so it does not help the quarter ratio.
