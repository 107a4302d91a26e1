==============================
Brookite-TSI integration notes
==============================

Brookite-TSI is a standalone chip on the line card's 16.384 Mb/s backplane. It shares its stream
lines with other switches and framers, which drive them in other slots, so our pads must stay off the
bus outside the slots they are meant to drive. The ports, registers and SPI format are in the
Brookite-TSI interface document.

Pinout
======

The die is about 3.0 mm square with 94 pads. Inputs are on the west and north sides, outputs on the east
and south, so the board can route input streams to one corner and output streams to the opposite one.

======  =====================================================================================
Side    Use
======  =====================================================================================
West    input streams 0 to 19
North   input streams 20 to 31, C16I, FPI, MFI, CLK, ``rst_n``
East    output streams 0 to 19
South   output streams 20 to 31, C16O, FPO, SPI, ``test_mode``, ``scan_en``, ``ode``
======  =====================================================================================

Every side has one core supply pair (1.2 V) and one I/O supply pair (3.3 V). All eight core pads and
all eight I/O pads must be connected, because the IR-drop budget assumes the core is fed from all
four sides.

Every pad, with its order on the side, pad cell, direction and bond pad centre, is listed in the
Brookite-TSI pinout document, which is generated from the final layout.

Board
=====

* Each output (streams, C16O, FPO, MISO) is rated for 10 pF of board and receiver load. A heavier
  line needs a buffer on the card.
* Input levels are 3.3 V CMOS.
* ``test_mode`` and ``scan_en`` must be tied low. With ``test_mode`` high the chip is in scan test, with
  clock gates forced open, resets from the pin ignored and ``sto[7:0]`` driving all the time. A test
  program changes ``scan_en`` only with the tester clocks stopped, at least one tester period away
  from any clock edge, because no mode times its transitions.

Clocks and reset
================

* CLK: 100 MHz, free running.
* C16I: 16.384 MHz from the backplane, asynchronous to CLK. FPI high for one C16I period every 2,048
  periods, MFI with the FPI that starts a multiframe.
* SCLK: up to 20 MHz, SPI mode 0, needed only during transfers.
* CLK and C16I may each be up to 100 ppm off nominal.
* ``rst_n`` low for at least 300 ns with CLK running. C16I may be stopped, as in Bring-up, and its
  domain then leaves reset on its second C16I edge after the release. After reset no stream is
  enabled and every stream output is in high impedance.
* SPI timing, including the ``cs_n`` high time and lag, is given in the Brookite-TSI interface
  document, section SPI commands.

The output frame starts 3 slots after the input frame, and FPO marks it. Frame timing downstream should
be taken from FPO, not from FPI.

Bring-up
========

1. Reset, then start C16I with FPI and MFI.
2. Optionally run the memory BIST (``CONTROL.BIST_START``) and read ``BIST_RESULT`` once ``BIST_DONE``
   is set. BIST runs only with every stream disabled.
3. Load the shadow page with a block fill and single-entry writes, request a swap and wait for
   ``SWAP_PENDING`` to clear (the next multiframe).
4. Load the other page the same way. After a BIST both pages hold test data and must be rewritten
   before any output stream is enabled.
5. Set the bit delays, then the stream enables. Enables take effect at the next frame.

Later connection changes are made in the shadow page and swapped in at a multiframe. While a swap is
pending, writes to the shadow page are refused (``WRITE_REFUSED``), so software waits for
``SWAP_PENDING`` to clear before writing again. A bit delay field is written only while its input
stream is disabled, and no sooner than 260 us (two frames) after the write that clears the stream's
requested input enable.

Output drive enable
===================

``ode`` low puts every output stream, C16O and FPO into high impedance within 14.6 ns, with no clock. It
is meant for protection switching between a working and a standby switch on the same backplane. The
standby chip runs with the same connections and ``ode`` low, and takes over by raising ``ode``. Raising
``ode`` resumes output at the bit then being sent, so the change should be made at a frame boundary if
the far end must not see a partial byte. Individual channels are still switched off by their entry's OE
bit, and a whole stream by its enable.

Hand-off views
==============

``make handoff`` writes the views of the final layout into ``build/handoff`` (``HANDOFF=DIR`` puts them
elsewhere). It runs again when the final database, the finished GDS, the constraints or its own scripts
change, and it fails if any view is missing or empty.

===================================  ===============================================  ==============  ======
File                                 Use                                              Corner          Mode
===================================  ===============================================  ==============  ======
``brookite.gds``                     mask data, with pad ring, seal ring and fill     any             any
``brookite.lef``                     abstract for the package and board tools, each   any             any
                                     bond pad a 70 um pin, obstructions on Metal1 to
                                     TopMetal2
``brookite.v``                       routed netlist for gate-level simulation and     any             any
                                     timing, with pads and SRAMs as instances
``brookite_supplies.v``              the same netlist with VDD, VSS, IOVDD and IOVSS  any             any
                                     connected, for LVS and power checks
``brookite_slow_1p08V_125C.lib``     timing model of the chip at its pins             slow, 1.08 V,   func
                                                                                      125 C
``brookite_typ_1p20V_25C.lib``       timing model of the chip at its pins             typical,        func
                                                                                      1.2 V, 25 C
``brookite_fast_1p32V_m40C.lib``     timing model of the chip at its pins             fast, 1.32 V,   func
                                                                                      -40 C
``brookite_<corner>.spef``           parasitics of every signal net, to time the      one file per    any
                                     netlist with                                     corner above
``brookite_<mode>.sdc``              constraints as the final layout reads them       any             func,
                                                                                                      shift,
                                                                                                      bist
===================================  ===============================================  ==============  ======

Notes on the views:

* Each timing model is written in a session of its own, with only its corner's Liberty read for the
  standard cells, pads and both SRAMs. With the slow and fast corners loaded together, the fast
  model took the slow corner's minimum clock periods. The PDK has fast SRAM models at -55 C only, and
  the fast model uses those.
* The models hold the delays of the layout without the 5% derates of the constraints. Their output
  tables end at 10 pF in all, pad pin included, so the rated 10 pF board load lies just past them, as
  the open sign-off item on pad pin load says. The outputs also keep the pad's own
  ``max_capacitance`` (2.2 pF at the slow corner), which the rated load exceeds by design.
* A model leaves out the exceptions that end at pins inside the chip, among them the ``ode`` bound to
  the pad enables, so the ``ode`` arcs carry the plain delay to the output pins.
* The PDK's extraction rules hold a single process model, so the three SPEF files come from one
  extraction and are the same. Each is named for the corner whose Liberty it goes with.
* Each SDC file is a mode read on the final layout and written back, with the clocks propagated
  through their trees and every collection given by instance name. The func and bist sources differ
  only in comments, so their files are the same.
* Both netlists leave out the bond pads, pad fillers, corners and core fill, which carry no logic. The
  PDK's standard-cell Liberty has no supply pins, so a timer reads ``brookite.v``.
* Both netlists hold the spare cells (below). Their flops have no clock and their outputs are open,
  so a timer finds no path through them and a gate-level simulation holds the flops in reset.

Figures from the SRAM Liberty models (macro access, setup and hold) are estimates, and timing that rests
on them carries that caveat.

Spare cells
===========

The core holds 592 spare cells in 37 clusters for metal-only changes: 74 scan flops, 74 NAND2, 74
NOR2, 74 inverters, 37 multiplexers, 37 AND-OR-inverts and 74 buffers, with 148 tie cells that hold
their inputs low. They stand on a regular grid over the standard-cell area and beside each unit's
flops, never over the SRAMs or in the column gaps. They are not part of the function or of the
synthesized cell count, and every name begins with ``spare_``. The specification, section Spare
cells, gives the mix and the placement rule, and ``spare_cells.rpt`` in the flow's reports lists
each cluster and cell.

A metal-only change moves the inputs of the spares it needs from the tie net to the new logic and
connects their outputs, then routes only the nets it touched. Diffusion, poly and every placed cell
stay as they are, so only the metal and via masks change. The figures are those of release 1.2.

Revision 1.3
============

Release 1.3 is a metal-only revision of release 1.2 with the same pads, pinout, package, board
load, clocks and supplies. Software tells the two apart by ``ID``: 0x7510 for release 1.2 and 0x7511
for release 1.3. The revision adds ``CONTROL.SWAP_CANCEL`` (bit 3), which withdraws a pending page
swap, for example after a protection switch has made the shadow page obsolete. Release 1.2 ignores
the bit, so a driver that serves both reads ``ID`` first and, on release 1.2, falls back to a reset
to clear a pending swap. The interface document gives every case in which the cancel meets another
request.

The revision was made with four of the 444 spare gates (two inverters and an AND-OR-invert in the
cluster beside the register file, and one AND-OR-invert in the cluster next to it). Only the masks
of Metal2 to Metal5 and Via1 to Via4 differ from release 1.2. Every layer below Metal1, Metal1
itself, TopMetal1, TopMetal2 and their vias are unchanged. The hand-off views of ``make handoff``
are those of release 1.3, and the timing models, SPEF and netlists replace the release 1.2 views.
The spares used are no longer spare, so 588 spare cells (440 gates and flops) remain for a later
change.

Revision 1.4
============

Release 1.4 is a second metal-only revision, made on the release 1.3 layout, with the same pads,
pinout, package, board load, clocks, supplies, registers and SPI commands. ``ID`` reads 0x7512. A line
card sees it differ from release 1.3 in these points:

* An FPI off the 2,048-period cadence puts every output stream in high impedance from that FPI's edge
  through edge 22 of the new frame, so the chip never drives a slot left over from the shortened frame.
  Output slot 0 is the first that drives again.
* A frame that starts without an FPI carries no MFI, so a pending swap waits for the next FPI that
  comes with MFI.
* A reset during a connection write or a block fill leaves every connection entry either as it was or
  as written, unless it falls close to a CLK edge (see Revision 1.5).

The change uses 75 spare gates and 4 spare flops and gives back two of the four that release 1.3
used, so 511 spare cells (363 gates and flops) remain for a later change. The four flops are in no
scan chain, so test patterns must be regenerated with them as unscanned flops.

Revision 1.5
============

Release 1.5 is a third metal-only revision, made on the release 1.4 layout, with the same pads,
pinout, package, board load, clocks, supplies, registers and SPI commands. ``ID`` reads 0x7513. A line
card sees it differ from release 1.4 in these points:

* A reset that falls close to a CLK edge during a connection write or a block fill leaves every
  connection entry either as it was or as written, whatever the skew of the chip's reset network. In
  release 1.4 such a reset could write one entry of the page that no write was meant for.
* ``CONN_ADDR`` and the ``STATUS`` bits ``ACTIVE_PAGE``, ``SWAP_PENDING`` and ``FILL_BUSY`` clear at the
  first CLK edge of a reset. With CLK stopped through a reset they clear when CLK starts again, before
  any connection access.

The change uses 25 spare gates and 1 spare flop and gives back 6 gates that release 1.4 used, so 491
spare cells (343 gates and flops) remain for a later change. The new flop is in no scan chain, so test
patterns must be regenerated with five unscanned flops.
