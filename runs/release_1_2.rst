Release 1.2
===========

Release 1.2 is the layout built from commit 3a867a7 in an emptied build folder, judged by one
whole sign-off run with its figures recorded::

    make signoff SIGNOFF_FLAGS=--record

Against release 1.1 (commit 7e513f4, layout of 3599e80) the RTL, the testbench and its crosscheck
vectors are the same. Hold repair works to margins by path, ``scan_en`` has no hold check in the
flow, the scan chains are ordered by clock branch after the tree, the SRAMs are clocked ahead of
their pin registers, the macro blocks have wider gaps and channels, and the placement adds spare
cells. runs/layout_quality.rst has the diagnosis, the trials and the before-and-after tables.

The run built the design from the RTL to the sealed and filled GDS (4 minutes to the routed
layout, 10 more for the seal and fill), ran the sign-off command (59 minutes on four cores) and
then the project's own checks. The hand-off views, the pinout, the layout picture, the BIST runs on
the final netlist, the IR map, the power split and the cell budget were built afterwards from the
same build folder (``make handoff pinout picture bist-gate``, ``make measure-ir-map
MEASURE_IR_MAP=doc/ir_map.png``, ``make power-split`` and ``make cell-budget``).

The design is **not signed off**. The verdict line of the run::

    SIGNOFF OPEN brookite (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

Open items
----------

Every failing item of the run is on the pending list, and one of the project's own checks
fails::

    OPEN  electrical   19 of 28 items passed, 1684 s
            fail capacitance/func/slow_1p08V_125C: 35 pins over; worst u_pad_e_sto0.u_cell/pad 1.025e+04 fF (at most 1e+04)
            (and the same 35 pins in func, shift and bist at each corner)

    power_ratios: FAIL quarter_spread 43.8% over 40% at slow_1p08V_125C

==========================  ===================================================================
Item                        Figure and cause
==========================  ===================================================================
Pad pin load (electrical)   35 tristate pad pins carry 10.25 pF, the specified 10 pF board load
                            plus the pad's own 0.25 pF, against delay tables that end at 10 pF
                            for every tristate pad of the kit. No core pin is over its limit.
quarter_spread power        1.467 mW, 43.8% of full load (3.348 mW) at the slow corner, against
                            40% (44.2% in release 1.1). runs/power_recovery.rst has the split.
==========================  ===================================================================

Idle and the grouped quarter load used 0.0017 and 0.0016 mW more than in release 1.1 at the slow
corner, so not every load's absolute power fell. runs/layout_quality.rst gives the cause.

Checks and results
------------------

=====================================  =======================================================
Check                                  Result
=====================================  =======================================================
lock, design, size, structure          pass (14,648 cells after synthesis)
bench, coverage, gatesim               pass, 100% of lines and branches
mutants                                pass, the same eight survivors as release 1.1
equiv, rtl, crossings                  pass
placement, macros, grid, routing       pass, 0 router violations
antenna                                pass
slack, clocks, corners, parasitics     pass, setup +0.315 ns, hold +0.100 ns
sdc, constrained, exceptions           pass
electrical                             open, the 35 pad pins
power, ir                              pass, drop 0.046% of VDD at full-load power
drc                                    pass, the main deck, density and the extra rules
lvs                                    pass, 24 of 24
goals                                  pass, 8,192 bytes per frame, die 9,302,500 um2
record                                 N/A, 20 figures written to ``runs/signoff.csv``
frozen, rebuilt, levels, faults        N/A, nothing listed
scan shift (own)                       pass, 8 chains, 5,718 scan flops, 74 spare flops apart
four-state reset (own)                 pass, 336 checks on the RTL and on the netlist
feed points (own)                      pass, 4 per net
shift false paths (own)                pass, SCE held at 1 on 5,718 flops and 522 gates,
                                       CLK held at 0 on the 74 spare flops
C16I insertion and skew (own)          pass, 2.779 ns and 0.250 ns at the slow corner
gating share (own)                     pass, 99.1%
supply current density (own)           pass, at most 8.1% of the DC limit
power ratios (own)                     fail, quarter_spread 43.8% (idle 10.5%, grouped 37.7%)
TopMetal2 spacing (own)                pass, 0 violations over 171 shapes
ode enable paths (own)                 pass, 34 outputs, ode bound slack at least 5.303 ns
spare cells in every stage (own)       pass, 592 of 592 placed and tied in 4 databases
memory BIST on the netlist (own)       pass, slow and fast, good and stuck bit, 12,295 cycles
cell budget (own)                      1,769 hold cells, 592 spare cells, both splits add up
=====================================  =======================================================

The global router ended with no overflow. Its extra iterations went from 28 tracks to 1 and then
to none, the final report has no edge over its capacity, and the incremental passes in the route
step and in the routed repair reported none either::

    [INFO GRT-0096] Final congestion report:
    Total          3545674        318935            9.00%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (1670.4, 1224.0) (1699.2, 1252.8) um: 76% of what detailed routing can fill; 0.0% of the die is above 100%.

The clock-tree step logged::

    [INFO FLW-0970] Scan chains ordered by clock branch: 5642 flops moved, links between leaves 4247 before and 1692 after, flop to flop wire 168581 um before and 226059 um after, 15 buffers removed.
    [INFO FLW-0972] SRAM clock taps: 13 buffers added, 23 clock buffers removed.
    [INFO RSZ-0032] Inserted 1148 hold buffers.

The first BIST run on the netlist failed at the slow corner (``BIST_RESULT 0x00XX``, 14,940 setup
violations at the read registers of connection macro 0 and data bank 0). The SRAM simulation
model reads through a BIST port with a 1.0 ns placeholder, because the Liberty models give no arc
from a BIST clock and the SDF therefore has none, and with the BIST clock now ahead of the read
registers that data changed inside their setup window. The SDF of the BIST runs now copies each
port's clock-to-output arcs to its BIST clock (``scripts/bist_sdf_ports.py``, commit 651398f). The
sign-off timing, which reads the Liberty arcs, passed either way.

The hand-off views are listed in the Brookite-TSI integration notes, section Hand-off views.
``make handoff`` built all 13 of them from the release database. The pinout did not change.

What the run did not check
--------------------------

* The inside of the SRAMs, pads, bond pads and pad fillers, which the decks read as black boxes.
  The deck does not count 1,057 markers where a bond pad meets its pad cell.
* Antennas on the inputs of the bond pads and of the tristate pads, which the LEF gives no gate
  area.
* Glitch power and power at the fast corner.
* The falling edge of each rebuilt ``clk`` branch is checked only through the slack and
  pulse-width items, not against its own figure. The release's worst rising change was 0.184 ns
  against the flow's 0.2 ns stop.
* The BIST read timing of the SRAM simulation model, which the Liberty models do not describe.
  The BIST runs take the functional port's arcs for it.
* The settling of ``scan_en`` and the tester's timing of it, which no mode times.
* A metal-only change with the spare cells.
* The record item compares the figures from the next recorded run on. This run wrote them.
