Swap cancel revision
====================

Release 1.3 is release 1.2 with one metal-only change: ``CONTROL.SWAP_CANCEL`` (bit 3) withdraws a
pending connection page swap, and ``ID`` reads 0x7511. The change request came after release 1.2
was frozen, so its base layers, cells, clock tree and power grid were kept, and the new logic was
made from the spare cells that release 1.2 placed. The figures here come from the release 1.3 run
(runs/release_1_3.rst) unless a line names another run.

The change
----------

The RTL patch (``eco/rtl.patch``) touches only ``registers``. A ``CONTROL`` write with bit 3 set
clears ``swap_pending`` after the boundary's swap and the ``SWAP`` of the same write, and
``CHIP_ID`` becomes 0x7511. No flop, clock gate or port was added. The testbench patch
(``eco/tb.patch``) and the model patch (``eco/model.patch``) add the cancel to the testbench's
register model and to the reference model, two runs (``swap_cancel`` and ``crosscheck_cancel``)
and ``ID`` 0x7511. The specification and the interface document describe the revision beside
release 1.2, and the change had a review before the RTL patch was written (doc/design_review.rst,
CR-1 to CR-8).

The first RTL patch had an assertion that no connection write is unfinished when a cancel comes.
The patched testbench stopped on it in ``swap_cancel`` and ``crosscheck_cancel``, because the
signal it used also covers the fill's own writes, and a cancel may meet a running fill. The
assertion was dropped (commit 06f0613). The synthesized netlist did not change, since synthesis
leaves assertions out.

The build applies the three patches to copies under ``build/eco/src`` and stops if one does not
apply, which was seen once on a patch with a wrong context line.

The cones
---------

``make eco-derive`` synthesizes the patched RTL with the release script and compares it with the
release netlist at every input pin of every flop, clock gate, SRAM and pad and at every output,
21,276 points. Random patterns propose the points that differ, and a SAT proof settles the rest.
An undecided point fails the step::

    derive: proof release_vs_revised: 21274 of 21274 proved (24.2 s)
    derive: 21276 compare points, 2 changed: u_core.u_registers.swap_pending$_DFFE_PP0P_/D, u_core.u_spi_bridge.read_data[0]$_DFFE_PP0P_/D

No clock gate enable changed, as the specification says. Each changed cone was then rewritten on
nets of the release 1.2 layout: nets equal or complementary to nets of the new cone were proved
with SAT and reused, the rest was mapped onto the spare kinds by synthesis with every other cell
unused, and the patched layout cone was proved equal to the new one.

============================================  ===========================================  ==========================
Register                                      Reused layout nets                           New cells
============================================  ===========================================  ==========================
``u_core.u_registers.swap_pending``           old next state (``_17102_/X``), the          inverter on the old state,
                                              ``CONTROL`` write decode (``_05053_``),      AND-OR-invert
                                              ``register_write_data[3]``
``u_core.u_spi_bridge.read_data[0]``          old next state (``_14509_/Y``), the ``ID``   AND-OR-invert, inverter
                                              address decode (``_06243_``),
                                              ``register_read``
============================================  ===========================================  ==========================

So ``swap_pending`` takes its old next state and not the cancel decode, and ``read_data[0]`` its
old next state or the ``ID`` read. Neither data pin had a hold or repair buffer in front of it in
release 1.2, so the patch drives the data pin's own net, and each old driver keeps its signal on a
new net. The derivation was seen to fail on eight bad inputs, among them a renamed flop, too few
patterns to decide, a second driver, a wrong patch cell and a mapping that used a cell outside
the spare kinds.

The spare cells
---------------

``make eco-layout`` takes each patch cell from the nearest cluster that still has its kind free,
moves its inputs from the tie net to the patch nets and its output onto the new net, then routes
only the touched nets on the release database (incremental global route, the touched nets' wires
destroyed, detailed route). The cluster beside the register file has one AND-OR-invert, so the
second one came from the next cluster, 46 um to the west.

===================  ==================  =======  ===================  ==========
Spare cell           Kind                Cluster  Place (um)           Patch cell
===================  ==================  =======  ===================  ==========
spare_c28_inv_0      ``sg13g2_inv_2``    c28      (1233.60, 1530.90)   eco_0
spare_c28_a21oi_0    ``sg13g2_a21oi_1``  c28      (1238.40, 1527.12)   eco_1
spare_c09_a21oi_0    ``sg13g2_a21oi_1``  c09      (1190.88, 1530.90)   eco_2
spare_c28_inv_1      ``sg13g2_inv_2``    c28      (1231.68, 1530.90)   eco_3
===================  ==================  =======  ===================  ==========

Cluster c28 stands at the flop centroid of ``u_registers`` and c09 on the grid point next to it.
No timing repair was needed, so no spare buffer was used. ``make check-spares-eco1`` finds the
four cells wired and every other spare placed with its inputs tied.

Routing and masks
-----------------

The change touched 14 nets: the four reused nets, which gained a load, the two data pin nets,
whose driver changed, four new nets (the two old next-state signals and the two links inside the
patch), and four tie nets, which lost loads. The router routed those 14 again with no violation, and sign-off counts
``nets_rerouted`` = 14. No net whose pins stayed the same was routed again, so no neighbour was
moved (``make eco-rerouted``).

``make eco-masks`` compares the sealed and filled GDS of the revision with that of release 1.2,
layer by layer:

======================================  ===============================================
Layers                                  Change
======================================  ===============================================
Metal2, Metal3, Metal4, Metal5          new and removed wires, and their metal fill
Via1, Via2, Via3, Via4                  new and removed vias
Metal1 and every layer below it         none
TopVia1, TopMetal1, TopVia2, TopMetal2  none
======================================  ===============================================

Metal1 did not have to change. The spare cells' input and output pins are Metal1 shapes inside
the cells, and both the removed tie connections and the new nets reach them through Via1, so the
GDS shows no Metal1 difference. The fill was redone over the whole die by the release's own fill
script, and changed only where the new wires changed the free area.

The rebuilt release 1.2 layout was also compared with the GDS of the release 1.2 run, built
earlier from the same commit: all 55 layers are the same, and so are the DEF and the database.

Frozen figures
--------------

==========================================  ==============
Item of [frozen] or goal                    Figure
==========================================  ==============
ports, pins, pin_order, outline             0 changes
placement, base_layers, clock_tree          0 changes
TopMetal1, TopVia1, TopMetal2, TopVia2      0 changes
cells_added, cells_removed                  0, 0
cells_moved, cells_resized                  0, 0
nets_rerouted                               14
==========================================  ==============

Slack on the nets of the change
-------------------------------

``make measure-eco-net-slack`` times every path through the ten timed nets of the change (the tie
nets carry no path) in each mode and corner, with sign-off's parasitics of the revision.

=====  ===============  ===========  ==========
Mode   Corner           Setup (ns)   Hold (ns)
=====  ===============  ===========  ==========
func   slow_1p08V_125C  +4.013       +0.789
func   typ_1p20V_25C    +6.294       +0.448
func   fast_1p32V_m40C  +7.525       +0.269
shift  slow_1p08V_125C  +44.013      +0.719 [1]
shift  typ_1p20V_25C    +46.294      +0.413 [1]
shift  fast_1p32V_m40C  +47.525      +0.242 [1]
bist   slow_1p08V_125C  +4.013       +0.789
bist   typ_1p20V_25C    +6.294       +0.448
bist   fast_1p32V_m40C  +7.525       +0.269
=====  ===============  ===========  ==========

[1] over the two nets that reach other flops. The other eight nets end only at the data inputs of
scan flops, whose hold paths the shift constraints declare false (scan_en selects the scan input,
as ``make measure-shift-false-paths`` proves), so they have no hold path in shift. The check
accepts a missing path only there, and fails on a net with no path in any other case.

The worst setup path through the new logic runs from ``register_write_data[3]`` through the
AND-OR-invert into ``swap_pending`` (+4.013 ns at the slow corner). The worst hold is at the fast
corner, +0.269 ns into ``read_data[0]``. The chip's worst slacks are unchanged: setup +0.315 ns and
hold +0.100 ns, on paths that the change does not touch.

Before and after
----------------

Release 1.2 as rebuilt in the release 1.3 run, against the revision, from the same run.

============================================  ==================  ==================
Figure                                        Release 1.2         Release 1.3
============================================  ==================  ==================
``ID``                                        0x7510              0x7511
Cells after synthesis (sign-off size item)    14,648              14,687 [2]
Placed standard cells without fill            24,886              24,886
Spare cells free (gates and flops)            444                 440
Setup slack, slow, all modes                  +0.315 ns           +0.315 ns
Hold slack, all corners and modes             +0.100 ns           +0.100 ns
Routed wire length (sign-off)                 2.2909 m            2.2909 m
C16I insertion and skew, slow                 2.779, 0.250 ns     2.779, 0.250 ns
Workload, standard cells, slow / typ          3.3478 / 3.9624 mW  3.3478 / 3.9624 mW
quarter_spread, slow / typ                    1.4667 / 1.7211 mW  1.4667 / 1.7211 mW
quarter_grouped, slow / typ                   1.2633 / 1.4746 mW  1.2633 / 1.4746 mW
Idle, slow / typ                              0.3518 / 0.3999 mW  0.3518 / 0.3999 mW
Static IR drop at full-load power             0.0455%             0.0455%
Mutants caught (all, control)                 27/30, 15/20        27/30, 15/20
============================================  ==================  ==================

[2] the patched RTL synthesized alone. The layout does not use that netlist's structure: it is the
release layout with four spare cells wired in, and sign-off proves it equal to the patched netlist
(equiv) and to the patched RTL (rtl). No power figure moved by 0.0001 mW, because the new logic
switches only on register writes and reads.

What failed or was not checked
------------------------------

* The router's Tcl could not load the JSON package from its own path, so the patch step takes the
  system Tcl library path (tools/README.rst).
* The spare cells are dont_touch, and the router refused to connect them until the step lifted the
  mark for the edit. It sets the mark again afterwards.
* A first version of the layout step removed the whole results folder of the revision, and a rerun
  with unchanged inputs then lost the final database. It now removes only its own outputs.
* The ``swap_cancel`` run finds the boundary's CLK cycle with a lone ``SWAP``, because the pins do
  not show it. A cancel while a ``CONN_DATA`` write is unfinished cannot be reached from the pins
  and is not simulated.
* The new runs are simulated on the RTL and, through sign-off's gate-level check, on both netlists
  without delays. They are not run with SDF.
* The mutation check of the new logic plants eight faults, not every possible one.
* In the release run three of the project's own checks failed on the revision, each for a fault
  of the check, not of the layout: the netlist BIST bench expected release 1.2's ``ID`` (0x7510),
  the power activity runs did not find ``idle`` where it shares its simulation with
  ``swap_cancel``, and the slack check of the changed nets failed the eight nets that have no
  hold path in shift. Commit e3ac457 fixed the three checks, and ``make own-checks-eco1`` then
  passed on the same build folder, apart from quarter_spread.
* ``FILL_START`` with ``SWAP_CANCEL`` and no swap pending is covered by the random crosscheck only.
