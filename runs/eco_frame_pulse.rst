Frame pulse and reset revision
==============================

Release 1.4 is release 1.3 with one metal-only change that mends five faults found by testing at
the pins and by reading the RTL, and a sixth that the review of the change found. ``ID`` reads
0x7512. The release 1.3 layout is the start: its base layers, cells, places and the grid's top layers
are kept, and the new logic is made from the spare cells that release 1.2 placed. The figures here
come from the release 1.4 run (runs/release_1_4.rst) unless a line names another run.

The faults
----------

=====  ===========================================================  ==========================================
Fault  What release 1.3 did                                         Mend
=====  ===========================================================  ==========================================
1      An FPI on an edge whose free count is 8n + 7 still acted as  ``slot_edge`` and ``frame_start`` are
       a slot edge: the engine got a strobe 43 CLK cycles after     qualified with the FPI pin, so the FPI's
       the last and was overrun, and about half the channels of     edge is never a slot edge or a frame
       every later frame were lost. At count 23 it launched FPO.    start.
2      An FPI between edge 7 and edge 23 of the frame that applies  The C16I side applies at the second slot
       the first enable: the C16I side applied a frame after the    edge after the boundary (``armed``), the
       clk side, and every stream stayed one slot off for good.     edge that loads the FIFO entry written
                                                                    first with the new enables.
3      After an FPI off the cadence the serializers drove entries   At such an FPI (count not 0) the
       that the engine had prepared for later slots of the cut      serializers load with OE clear at its
       frame, with their own OE, on slots whose entries had OE      edge and at edges 7 and 15 (``cut``), so
       clear.                                                       every pad is off through edge 22.
4      A frame that the free count started kept the MFI of the      The flag is cleared at the frame's first
       last FPI, so a pending swap was applied in the middle of a   slot edge, once the slot fields hold it.
       multiframe.
5      The SRAM control pin registers were cleared by ``rst_n`` at  They lose their asynchronous reset, and
       once, between clock edges, inside the macro's setup and      the port gates stay open while the reset
       hold window.                                                 is held, so they clear on clock edges.
FR-1   Two enable changes around an FPI at count 8 to 15: the       The register file latches no change while
       second toggle came before the first was applied, the two     the C16I side's applied toggle, brought
       cancelled, and the C16I side applied neither.                back through two flops, differs.
=====  ===========================================================  ==========================================

FR-1 came from the review of the change (doc/design_review.rst, FR-1 to FR-6), done once the RTL
patch passed its first tests. The same review asked for the documents' wording of the FPI edge and
the Enables section, and for the note that the new flops are not in a scan chain.

The RTL patch (``eco2/rtl.patch``) touches ``frame_timer``, ``brookite_core``, ``registers`` and both
SRAM wrappers, and sets ``CHIP_ID`` to 0x7512. It adds four flops: ``armed`` and ``cut`` on C16I, and
the two stages of the applied toggle's synchronizer on CLK. The build copies release 1.3's patched
sources to ``build/eco2/src`` and applies the revision's three patches there.

Tests
-----

Every test of the testbench patch (``eco2/tb.patch``) stays at the chip's pins, since the sign-off
bench may not reach inside the design. Each new run starts from a reset of its own and follows a
short release run in the same simulation, because the bench takes at most twelve runs.

=====================  =======  ==========================================  ===========================
Run                    Fault    Release 1.3                                 Release 1.4
=====================  =======  ==========================================  ===========================
``fpi_slot_edge``      1        engine assertion "strobe while the          pass
                                previous slot is still in progress", a
                                bit undriven in frame 4, FPO at the FPI
``fpi_enables``        2        ``sto[0]`` frame 4 slot 1 carries slot 0's  pass
                                byte
``fpi_quiet``          3        ``sto[0]`` frame 3 slot 253 driven where    pass
                                it must be high impedance
``mfi_free_run``       4        the swap applied in the frame without FPI   pass
``fpi_enable_pair``    FR-1     ``sto[6]`` frame 4 slot 0 silent, 144       pass
                                FIFO-full assertions
``reset_writes``       5        pass (see below)                            pass
=====================  =======  ==========================================  ===========================

``reset_writes`` asserts ``rst_n`` in the middle of CLK cycles during a block fill and at offsets
after an accepted ``CONN_DATA`` write, then reads every connection entry back from the streams. At
the pins in a zero-delay simulation release 1.3 also keeps every word whole, so this run cannot fail
on release 1.3. Fault 5 is therefore tested by the project's own bench ``tests/sram_pins``
(``make sram-pins-check``), which may reach inside the design: it fails when an SRAM control pin
changes in a time step without a rising edge of its macro's clock, and it reads the macros' storage
after each of 15 resets::

    release 1.3: sram pins: FAIL, connection macro 2 control pin changed without a clock edge (last rising edge at 283505.000 ns) at 283510.000 ns
    release 1.4: sram pins: PASS, 4004 connection and 996 data bank control pin changes, 15 resets (2 in a write cycle), 61440 words checked

The existing ``swap_cancel`` run shortens frames with early FPIs, so under fault 3's mend the last
two slots of each short frame are quiet. The patch expects them off and does not judge the slot that
the FPI cuts. The model patch (``eco2/model.patch``) follows every mend, with a unit test for each
that fails on the release 1.3 model, and the default and cancel crosscheck vectors stay the same.

The patch plan
--------------

Most of the change is not a new next state of a few registers, which the release 1.3 derivation
handles, but a changed net that many registers share (the slot edge reaches 261 serializer and
pointer flops), two new nets that only the serializers read, four new flops, and reset pins that
become constant. ``eco2/plan.json`` therefore names the change as edits of the release 1.3 netlist:
spare cells with their inputs, driver reconnections, rewired loads, splits of a buffer and inverter
tree by the points that each load reaches, and two spares given back. ``make eco2-plan``
(``flow/eco/plan_patch.py``) resolves it and proves it before layout:

* the release 1.3 synthesis and the revised synthesis are compared at all 21,276 compare points
  (every input pin of every flop, clock gate, SRAM and pad and every output), with registers that
  lost their reset and new registers named as the plan makes them;
* every changed point must equal the revised synthesis on the patched netlist, and every other
  point that a touched net reaches must still equal the release 1.3 layout;
* the quick proof assumes every other point equal, so it is run again without the points it left
  open, and these are settled by a complete SAT proof; an undecided point fails;
* a net of the patch with more than 8 loads fails the plan, and a split that needs more drives its
  loads through spare buffers, grouped by place.

::

    derive: proof release_vs_revised_0: 20700 of 20800 proved (15.8 s)
    derive: proof release_vs_revised_1: 20698 of 20700 proved (15.4 s)
    derive: proof release_vs_revised_2: 20698 of 20698 proved (15.5 s)
    plan: proof release_vs_revised_sat: 0 of 102 proved by SAT, 102 differ, 0 undecided
    plan: 21276 compare points, 590 changed or new
    plan: proved: 590 changed points equal the revised netlist, 125 other points reached by the patch equal the release layout
    plan: wrote build/eco2/plan/patch.json: 23 NAND2, 8 NOR2, 29 INV, 6 MUX2, 1 A21OI, 8 BUF, 4 FLOP (70 s)

The first round of the quick proof had called two points equal that differ (the C16I root gate
enable and ``c16i_busy``), because it used the 35 open group gate points as equal. The repeated
round found them, and the plan then had to change them too. The plan was seen to fail on the
serializer OE of three streams whose load of the FIFO valid signal is shared with the read pointer
(fixed by a split of that shared gate), on the root gate above, on a fanout of 4 given as the limit,
and on a spare flop clocked from a clock root net that already had 8 loads.

=====================================  ==========================================================
Change                                 Spares
=====================================  ==========================================================
FPI qualification of the slot edge     inverter of FPI, NAND2 and inverter at the decode's root;
                                       the free count keeps the ungated decode
Count not 0 at an FPI                  4 NOR2 and 4 NAND2 on the existing count decode
Output enables after a cut frame       flop ``cut``, 4 NAND2, a NOR2 and 3 inverters for
                                       ``tx_load`` and the blanked FIFO valid in both senses, and 8
                                       buffers for their 56 serializer loads
Apply point                            flop ``armed``, a multiplexer, 2 NOR2, a NAND2, an inverter
Multiframe flag                        one NOR2 at the flag's data pin
Held enable change (FR-1)              two flops on the free CLK root, an XNOR from a multiplexer
                                       and inverter, a NAND2 at the apply root, and four
                                       multiplexers as hold delay
SRAM pin registers                     per port gate an inverter and a NAND2 (12 gates); per
                                       wrapper an inverter with its input tied low on the 5 or 8
                                       reset pins
``ID``                                 bit 1 by an AND-OR-invert and inverter; bit 0 back on its
                                       release 1.2 cone, and release 1.3's two spares released
=====================================  ==========================================================

The applied toggle's synchronizer runs on the early free CLK root, and the register file's flops on
its delayed gated tree (3.07 ns at the slow corner against 0.94 ns), so the first layout of the
patch missed hold by 0.67 ns into ``rx_enable``. Four spare multiplexers with both data inputs joined
now delay it, and its hold slack is +0.37 ns.

Layout
------

``make eco2-layout`` applies the patch to the release 1.3 database with the release 1.3 step
(``flow/eco/apply_patch.tcl``), now able to rewire loads, use spare flops and give spares back::

    apply_patch: 79 cells, 17 reconnections and 121 rewired pins in patch.json
    apply_patch: 440 free spare gates in 37 clusters
    apply_patch: 0 routing violations left
    apply_patch: 141922 cells before, 141922 after, 0 changed
    apply_patch: PASS 79 spares rewired, 186 nets routed again

The first patch's fanout check failed on the clock root net that it had taken for the new
synchronizer (8 loads), so the synchronizer takes the free root net of the bridge's synchronizers,
which had 3. Spares were taken by nearest cluster: the frame timer's cells from c26, c10, c36, c11
and c27, the synchronizer and ``ID`` from c28 beside the register file, the port gate cells from the
clusters beside the SRAM wrappers, and the 8 buffers from the clusters over the serializers.
``make check-spares-eco2`` finds 81 spares used (the 79 of this change and the 2 that release 1.3
keeps), 20 of their inputs left on ties as listed, and 511 spares placed with their inputs tied.

The change touched 186 nets, and the router moved 12 more whose wires shared GCells with them, so
sign-off counts ``nets_rerouted`` = 198 (``make eco2-rerouted``). The first GDS of the revision
failed the mask comparison (``make eco2-masks``): the fill step keeps Activ and GatPoly fill 1.5 um
clear of every instance, vias included, so the new wires moved 74 Activ and 58 GatPoly fill boxes
around (1700-1800, 900-1200) um. The revision now takes that base-layer fill from release 1.3's GDS
and makes only the metal fill again (``flow/eco/keep_base_fill.py``), and the comparison passes:

======================================  ===============================================
Layers                                  Change
======================================  ===============================================
Metal2, Metal3, Metal4, Metal5          new and removed wires, and their metal fill
Via1, Via2, Via3, Via4                  new and removed vias
Metal1 and every layer below it         none, Activ and GatPoly fill included
TopVia1, TopMetal1, TopVia2, TopMetal2  none
======================================  ===============================================

Frozen figures
--------------

==========================================  ==============================================
Item of [frozen] or goal                    Figure
==========================================  ==============================================
ports, pins, pin_order, outline             0 changes
placement, base_layers                      0 changes
clock_tree                                  0 changes apart from the 4 listed spare flops
TopMetal1, TopVia1, TopMetal2, TopVia2      0 changes
cells_added, cells_removed                  0, 0
cells_moved, cells_resized                  0, 0
nets_rerouted                               198
==========================================  ==============================================

Slack on the nets of the change
-------------------------------

``make measure-eco2-net-slack`` times every path through the nets of the change in each mode and
corner, with sign-off's parasitics of the revision. Over the 124 nets (67 in shift) with a timed
path:

=====  ===============  ===========  ==========
Mode   Corner           Setup (ns)   Hold (ns)
=====  ===============  ===========  ==========
func   slow_1p08V_125C  +0.384       +0.508
func   typ_1p20V_25C    +4.020       +0.298
func   fast_1p32V_m40C  +6.086       +0.176
shift  slow_1p08V_125C  +21.357      +0.638
shift  typ_1p20V_25C    +28.069      +0.372
shift  fast_1p32V_m40C  +31.713      +0.220
bist   as func
=====  ===============  ===========  ==========

The check fails on the other 28 nets (85 in shift), which have no timed path: the eight constant
reset nets of the SRAM pin registers, and old drivers (buffers and inverters of the slot edge and
FIFO valid trees) whose loads the change moved to the new signals and which now drive unloaded
nets. In shift, scan flop data inputs carry no hold path, as in release 1.3. The chip's worst
slacks are setup +0.315 ns and hold +0.101 ns.

Before and after
----------------

==========================================  =====================  =====================
Figure                                      Release 1.3            Release 1.4
==========================================  =====================  =====================
``ID``                                      0x7511                 0x7512
Cells after synthesis (sign-off size item)  14,687                 14,727
Placed standard cells without fill          24,886                 24,886
Spare gates and flops free                  440                    363
Setup slack, slow, all modes                +0.315 ns              +0.315 ns
Hold slack, all corners and modes           +0.100 ns              +0.101 ns
Routed wire length (sign-off)               2.2909 m               2.3271 m
C16I insertion and skew, slow               2.779, 0.250 ns        2.782, 0.252 ns
Workload, standard cells, slow / typ        3.3478 / 3.9624 mW     3.3748 / 3.9944 mW
quarter_spread, slow / typ                  1.4667 / 1.7211 mW     1.4855 / 1.7436 mW
quarter_grouped, slow / typ                 1.2633 / 1.4746 mW     1.2818 / 1.4967 mW
Idle, slow / typ                            0.3518 / 0.3999 mW     0.3675 / 0.4191 mW
Static IR drop at full-load power           0.0455%                0.0472%
Mutants caught (all, control)               27/30, 15/20           29/30, 15/20
==========================================  =====================  =====================

Every load takes 0.016 to 0.032 mW more. The new logic runs at every C16I edge (the FPI
qualification, the count decode, the load and blank nets with their 8 buffers and 56 serializer
loads), and the rerouted wire is 36 mm longer.

What failed or was not checked
------------------------------

* The first patch missed hold into ``rx_enable`` by 0.67 ns, and the first GDS changed base-layer
  fill. Both were fixed before the last part of the run (see above).
* In the run, the scan shift and netlist reset checks stopped on a spare list that a later check
  wrote. Commit 06aaac7 writes it first, and both passed on the same build folder.
* The shift false-path check fails: the four new flops are scan flop cells with their scan enable
  tied low, so the blanket hold exception of shift mode is not proved for them. The gating share
  check fails on the four clocked spare flops, which it expects unclocked. The slack check of the
  changed nets fails on the 28 nets without a timed path. Each is listed in the README.
* The mutation check of the new logic plants 15 faults and catches 14. The reset term of a port
  gate enable survives: it changes only four-state gate netlist simulations.
* ``fpi_enable_pair`` covers an FPI at count 8 to 15. With an FPI at count 16 to 22 the early
  boundary comes at the edge where the C16I side applies the first change, and which wins depends
  on the synchronizers. Either outcome keeps both sides together, but no run checks it.
* The new runs are simulated on the RTL and, through sign-off's gate-level check, on both netlists
  without delays. They are not run with SDF.
* ``reset_writes`` cannot fail on release 1.3 at the pins, and the SRAM control pin bench that does
  is the project's own. A reset near a CLK edge, where the request logic's own asynchronous reset
  can race a pin register, is not simulated.
* FIFO depths 2 and 3, where release 1.3's fault 2 fired the FIFO pointer assertion, cannot be set
  from the testbench, which may not override parameters.
