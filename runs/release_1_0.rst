Release 1.0
===========

Release 1.0 is the layout built from commit 2dd3638 in an emptied build folder, judged by one
whole sign-off run with its figures recorded::

    make signoff SIGNOFF_FLAGS=--record

The run built the design from the RTL to the sealed and filled GDS (13 minutes), ran the
sign-off command (about 38 minutes on four cores) and then the project's own checks. The
hand-off views, the pinout, the layout picture, the IR map and the BIST runs on the final
netlist were built afterwards from the same build folder (``make handoff pinout picture
bist-gate`` and ``make measure-ir-map MEASURE_IR_MAP=doc/ir_map.png``).

The design is **not signed off**. The verdict line of the run::

    SIGNOFF OPEN brookite (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

Open items
----------

Every failing item of the run is on the pending list, and one of the project's own checks
fails. The report lines:

::

    OPEN  electrical   19 of 28 items passed, 566 s
            fail capacitance/func/slow_1p08V_125C: 35 pins over; worst u_pad_e_sto0.u_cell/pad 1.025e+04 fF (at most 1e+04)
            fail capacitance/func/typ_1p20V_25C: 35 pins over; worst u_pad_e_sto0.u_cell/pad 1.024e+04 fF (at most 1e+04)
            fail capacitance/func/fast_1p32V_m40C: 35 pins over; worst u_pad_e_sto0.u_cell/pad 1.024e+04 fF (at most 1e+04)
            (and the same 35 pins in shift and bist at each corner)

    power_ratios: FAIL quarter_spread 45.3% over 40% at slow_1p08V_125C

==========================  ===================================================================
Item                        Figure and cause
==========================  ===================================================================
Pad pin load (electrical)   35 tristate pad pins carry 10.25 pF, the specified 10 pF board load
                            plus the pad's own 0.25 pF, against delay tables that end at 10 pF
                            for every tristate pad of the kit. The board load stays as
                            specified. No core pin is over its limit.
quarter_spread power        1.553 mW, 45.3% of full load (3.428 mW) at the slow corner, against
                            40%. Every data and connection word carries four streams, so a
                            spread quarter load pays every word write and connection read of
                            full load. No logic is added or removed to move it.
==========================  ===================================================================

Checks and results
------------------

=====================================  =======================================================
Check                                  Result
=====================================  =======================================================
lock, design, size, structure          pass (14,648 cells after synthesis)
bench, coverage, gatesim               pass, 100% of 717 lines and 294 branches
mutants                                pass, 27 of 30 and 15 of 20
equiv, rtl, crossings                  pass
placement, macros, grid, routing       pass, 0 router violations, utilization 51.7%
antenna                                pass
slack, clocks, corners, parasitics     pass, setup +0.321 ns, hold +0.085 ns
sdc, constrained, exceptions           pass
electrical                             open, the 35 pad pins
power, ir                              pass, drop 0.0525% of VDD at full-load power
drc, lvs                               pass, 591 rules and density, 24 of 24
goals                                  pass, 8,192 bytes per frame, die 9,302,500 um2
record                                 N/A, 20 figures written to ``runs/signoff.csv``
frozen, rebuilt, levels, faults        N/A, nothing listed
scan shift (own)                       pass, 8 chains
four-state reset (own)                 pass, 336 checks on the RTL and on the netlist
feed points (own)                      pass, 4 per net
shift false paths (own)                pass, SCE held at 1 on 5,718 flops and 522 gates
C16I insertion and skew (own)          pass, 2.732 ns and 0.166 ns at the slow corner
gating share (own)                     pass, 99.1%
supply current density (own) [1]       pass, at most 10.6% of the DC limit
power ratios (own)                     fail, quarter_spread 45.3% (idle 12.3%, grouped 39.3%)
TopMetal2 spacing (own)                pass, 0 violations
ode enable paths (own)                 pass, 34 outputs
memory BIST on the netlist (own)       pass, slow and fast, good and stuck bit
=====================================  =======================================================

[1] Run on the release run's files after it, with ``make measure-current-density``, which was
added then.

The hand-off views are listed in the Brookite-TSI integration notes, section Hand-off views.
``make handoff`` built all 13 of them from the release database.

What the run did not check
--------------------------

* The kit's extra DRC rules, which the configuration leaves out at this size, and the inside of
  the SRAMs, pads, bond pads and pad fillers, which the decks read as black boxes. The deck does
  not count 1,057 markers where a bond pad meets its pad cell.
* Antennas on the inputs of the bond pads and of the tristate pads, which the LEF gives no gate
  area.
* Glitch power and power at the fast corner.
* The record item compares the figures from the next recorded run on. This run wrote them.
* The hand-off views are not judged by sign-off (no ``[[rebuilt]]`` entry). Their own checks are
  that make fails on a missing or empty view.
