Release 1.3
===========

Release 1.3 is the metal-only revision of release 1.2 that adds ``CONTROL.SWAP_CANCEL`` and reads
``ID`` 0x7511. It was built from commit 3a64ea2 in an emptied build folder and judged by one whole
run::

    make signoff SIGNOFF_FLAGS=--record

The run rebuilt release 1.2 from its frozen RTL, constraints and flow (1 minute to the routed
layout, 7 more for the seal and fill), signed it off (41 minutes on four cores) and ran the
project's own checks on it (4 minutes). It then patched copies of the sources, synthesized the
patched RTL, derived the changed cones (22 s), rewired four spare cells on the release database
and routed the 14 touched nets (4 s), and wrote, sealed and filled the revision's GDS (6 minutes).
It signed off the revision with ``signoff/brookite_eco1.toml`` (43 minutes, figures recorded) and
ran the own checks on the revision's layout (24 minutes). runs/eco_swap_cancel.rst has the change, the cones, the spares, the
masks and the slack on the changed nets.

The design is **not signed off**. The verdict lines of the run::

    SIGNOFF OPEN brookite (not signed off): 29 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN brookite_eco1 (not signed off): 29 passed; open: electrical; not applicable: rebuilt, levels, faults, record

The release 1.2 run is held to the figures recorded by the release 1.2 run, and its record item
passed (22 of 22 figures within 2%). Its DEF and database are byte for byte those of the release
1.2 run, and its GDS has the same shapes on all 55 layers. The revision's figures were written to
``runs/signoff.csv`` under ``brookite_eco1``.

Open items
----------

Both configurations have the same two open items, each on the pending list under both names::

    OPEN  electrical   19 of 28 items passed, 518 s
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
                            40%, the same in the revision as in release 1.2 to 0.0001 mW.
                            runs/power_recovery.rst has the split.
==========================  ===================================================================

Checks and results
------------------

Results of the revision, with the release 1.2 run beside it where it differs.

=====================================  =======================================================
Check                                  Result
=====================================  =======================================================
lock, design, size, structure          pass (14,687 cells after synthesis of the patched RTL,
                                       14,648 for release 1.2)
bench, coverage, gatesim               pass, the patched testbench, 100% of lines and branches
mutants                                pass, 27 of 30 and 15 of 20, the same eight survivors as
                                       release 1.2, none in the new logic
equiv, rtl                             pass, against the patched netlist and RTL
crossings                              pass
frozen                                 pass, 11 of 11 with 0 changes, 14 nets rerouted
placement, macros, grid, routing       pass, 0 router violations
antenna                                pass
slack, clocks, corners, parasitics     pass, setup +0.315 ns, hold +0.100 ns, as release 1.2
sdc, constrained, exceptions           pass
electrical                             open, the 35 pad pins
power, ir                              pass, drop 0.046% of VDD at full-load power
drc                                    pass, the main deck, density and the extra rules
lvs                                    pass, 24 of 24
goals                                  pass, 8,192 bytes per frame, die 9,302,500 um2, no cell
                                       added, removed, moved or resized
record                                 N/A, 20 figures written to ``runs/signoff.csv``
rebuilt, levels, faults                N/A, nothing listed
scan shift (own)                       pass, 8 chains, 5,718 scan flops, 74 spare flops apart
four-state reset (own)                 pass, 336 checks on the patched RTL and on the netlist
feed points, current density (own)     pass, 4 feeds per net, at most 8.1% of the DC limit
shift false paths (own)                pass, SCE held at 1 on 5,718 flops and 522 gates
C16I insertion and skew (own)          pass, 2.779 ns and 0.250 ns at the slow corner
gating share (own)                     pass, 99.1%
power ratios (own)                     fail, quarter_spread 43.8% (idle 10.5%, grouped 37.7%),
                                       each load as in release 1.2 to 0.0001 mW
TopMetal2 spacing (own)                pass, 0 violations over 171 shapes
ode enable paths (own)                 pass, 34 outputs, ode bound slack at least 5.303 ns
mask comparison (own)                  pass, only Metal2 to Metal5 and Via1 to Via4 changed
rerouted nets (own)                    14, every one with changed pins
slack on the changed nets (own)        pass, every mode and corner, setup at least +4.013 ns,
                                       hold at least +0.242 ns
spare cells (own)                      pass, 4 used and wired, 588 placed and tied
patched model tests (own)              pass, 37 tests
mutation check of the new logic (own)  pass, 8 of 8 faults caught
memory BIST on the netlist (own)       pass, slow and fast, good and stuck bit, 12,295 cycles,
                                       ``ID`` 0x7511
pinout (own)                           pass, equal to doc/pinout.rst
=====================================  =======================================================

Three of the own checks failed on the revision in the run, each by a fault of the check: the
netlist BIST bench expected release 1.2's ``ID``, the power activity runs did not find ``idle``
where the revision's bench runs it together with ``swap_cancel``, and the slack check of the
changed nets counted the eight nets without a hold path in shift as failures. Commit e3ac457 fixed
the three, and ``make own-checks-eco1`` was run again on the same build folder from that commit,
with the results above. The release 1.2 BIST run was repeated too, and passes with the
parameterized ``ID``.

The hand-off views are listed in the Brookite-TSI integration notes, section Hand-off views.
``make handoff`` built all 13 of them from the revision's database and GDS after the run. The
pinout check found the revision's pads equal to doc/pinout.rst, and the layout picture and the IR
map in doc/ are the revision's.

CI (``.ci/run``) passed in a fresh clone on commit 3a64ea2 in 582 s and on commit e507b22, which
holds these records, in 549 s, each with the revision's lock, design and bench checks.

What the run did not check
--------------------------

* The inside of the SRAMs, pads, bond pads and pad fillers, which the decks read as black boxes.
* Antennas on the inputs of the bond pads and of the tristate pads, which the LEF gives no gate
  area.
* Glitch power and power at the fast corner.
* The falling edge of each rebuilt ``clk`` branch is checked only through the slack and
  pulse-width items. The worst rising change in the clock-root step was 0.184 ns against the
  flow's 0.2 ns stop, as in release 1.2.
* The BIST read timing of the SRAM simulation model, which the Liberty models do not describe.
* The settling of ``scan_en`` and the tester's timing of it, which no mode times.
* The new testbench runs with SDF delays: they run on the RTL and, without delays, on both
  netlists.
* A cancel while a ``CONN_DATA`` write is unfinished, which the pins cannot produce.
