Release 1.4
===========

Release 1.4 is the second metal-only revision, made on the release 1.3 layout, that mends the FPI
edge, the enable apply point, the output enables after a shortened frame, the multiframe flag and
the reset of the SRAM control pin registers, and holds a new enable change until the last one is
applied. ``ID`` reads 0x7512. runs/eco_frame_pulse.rst has the faults, the tests, the patch plan,
the spares and the masks.

The run
-------

It ran in one emptied build folder, in three parts, because the release 1.3 sign-off could run
before the revision's testbench was finished:

==============================================  ==========  ===========  ===============================
Part                                            Commit      Time (UTC)   Verdict
==============================================  ==========  ===========  ===============================
``make signoff-releases``: release 1.2 flow,    7f31623     19:50-21:54  brookite OPEN, brookite_eco1
sign-off and own checks, release 1.3 patch,     [1]                      OPEN
sign-off and own checks
``make signoff-eco2 SIGNOFF_FLAGS=--record``    d4da2af     21:12-22:46  brookite_eco2 OPEN, then the
                                                                         mask comparison failed [2]
``make signoff-eco2 SIGNOFF_FLAGS=--record``    b8ccf72     22:46-23:54  brookite_eco2 OPEN
==============================================  ==========  ===========  ===============================

[1] The worktree moved to d4da2af while release 1.3 was being signed off, to build release 1.4
beside it. Of the files that the rest of that part read, only ``scripts/pinout.mk`` differs, in the
name of the pinout check's output file. [2] The own checks were stopped after the mask comparison
had failed on the base-layer fill, and the third part rebuilt the GDS with release 1.3's base-layer
fill and ran the whole sign-off and the own checks of release 1.4 again.

The release 1.2 and 1.3 runs are held to the figures that their releases recorded, and both
record items passed (22 of 22 figures each within 2%). The rebuilt release 1.3 DEF equals the one
built from commit 6af9dc2 in another build folder (sha256 8833f89e18f72a1a...), and the
release 1.4 DEF of the run equals the one of the development build (93bc080158471501...). The
verdict lines::

    SIGNOFF OPEN brookite (not signed off): 29 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN brookite_eco1 (not signed off): 30 passed; open: electrical; not applicable: rebuilt, levels, faults
    SIGNOFF OPEN brookite_eco2 (not signed off): 29 passed; open: electrical; not applicable: rebuilt, levels, faults, record

The design is **not signed off**.

Each verdict is OPEN for the same item, the 35 tristate pad pins at 10.25 pF, which
``signoff/pending`` lists under all three names. The release 1.4 figures were written to
``runs/signoff.csv`` under ``brookite_eco2``.

Checks and results
------------------

Results of release 1.4, from the third part of the run.

=====================================  =======================================================
Check                                  Result
=====================================  =======================================================
lock, design, size, structure          pass (14,727 cells after synthesis of the patched RTL)
bench, coverage, gatesim               pass, the patched testbench, 100% of lines and branches
mutants                                pass, 29 of 30 and 15 of 20 (tb/mutant_survivors.rst)
equiv, rtl                             pass, against the patched netlist and RTL
crossings                              pass, 18 of 18, the new applied-toggle synchronizer
                                       included
frozen                                 pass, 12 of 12, the four spare flops as the listed
                                       clock tree exceptions, 198 nets rerouted
placement, macros, grid, routing       pass, 0 router violations
antenna                                pass
slack, clocks, corners, parasitics     pass, setup +0.315 ns, hold +0.101 ns
sdc, constrained, exceptions           pass
electrical                             open, the 35 pad pins
power, ir                              pass, drop 0.047% of VDD at full-load power
drc                                    pass, the main deck, density and the extra rules
lvs                                    pass, 24 of 24
goals                                  pass, 8,192 bytes per frame, die 9,302,500 um2, no cell
                                       added, removed, moved or resized
record                                 N/A, figures written to ``runs/signoff.csv``
rebuilt, levels, faults                N/A, nothing listed
mask comparison (own)                  pass, only Metal2 to Metal5 and Via1 to Via4 changed
rerouted nets (own)                    198: 186 with changed pins, 12 moved beside them
patched model tests (own)              pass, 50 tests
mutation check of the new logic (own)  fail, 14 of 15 (the port gate reset term survives)
SRAM control pins (own)                pass, 5,000 pin changes, 15 resets, 61,440 words
scan shift (own)                       pass on the rerun, 8 chains, 5,718 scan flops
four-state reset (own)                 pass, 336 checks on the RTL, and on the netlist in the
                                       rerun
feed points, current density (own)     pass
shift false paths (own)                fail, the four new flops carry the shift hold exception
                                       with their scan enable tied low
C16I insertion and skew (own)          pass, 2.782 ns and 0.252 ns at the slow corner
gating share (own)                     fail on the four clocked spare flops; 99.1%
power ratios (own)                     fail, quarter_spread 44.0% (idle 10.9%, grouped 38.0%)
TopMetal2 spacing (own)                pass
ode enable paths (own)                 pass, 34 outputs
slack on the changed nets (own)        fail on 28 nets without a timed path; the others at
                                       least +0.384 ns setup and +0.176 ns hold
spare cells (own)                      pass, 81 used (20 inputs tied as listed), 511 tied
memory BIST on the netlist (own)       pass, slow and fast, good and stuck bit, 12,295 cycles,
                                       ``ID`` 0x7512
pinout (own)                           pass, equal to doc/pinout.rst
=====================================  =======================================================

The hand-off views were built from release 1.4's database and GDS after the second part (``make
handoff``), and the layout picture and IR map in doc/ are release 1.4's. The DEF and database did
not change in the third part, which rebuilt only the GDS.

CI (``.ci/run``) passed in a fresh clone on commit 83a9e2e in 514 s and on commit 44a8d3e, which
holds these records, in 503 s, each with release 1.4's lock, design and bench checks.

What the run did not check
--------------------------

* The inside of the SRAMs, pads, bond pads and pad fillers, which the decks read as black boxes.
* Antennas on the inputs of the bond pads and of the tristate pads, which the LEF gives no gate
  area.
* Glitch power and power at the fast corner.
* The BIST read timing of the SRAM simulation model, and the settling of ``scan_en``.
* Hold of the four new flops in shift mode (see above).
* The points listed in runs/eco_frame_pulse.rst, section What failed or was not checked.
