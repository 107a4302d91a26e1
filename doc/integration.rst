==============================
Brookite-TSI integration notes
==============================

Brookite-TSI is a standalone chip on the line card's 16.384 Mb/s backplane. It shares its stream
lines with other switches and framers, which drive them in other slots, so most of what follows is about
keeping our pads off the bus when they should be. The ports, registers and SPI format are in the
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

Board
=====

* Each output (streams, C16O, FPO, MISO) is rated for 10 pF of board and receiver load. A heavier
  line needs a buffer on the card.
* Input levels are 3.3 V CMOS.
* ``test_mode`` and ``scan_en`` must be tied low. With ``test_mode`` high the chip is in scan test: clock
  gates are forced open, resets from the pin are ignored and ``sto[7:0]`` drive all the time.

Clocks and reset
================

* CLK: 100 MHz, free running.
* C16I: 16.384 MHz from the backplane, asynchronous to CLK. FPI high for one C16I period every 2,048
  periods, MFI with the FPI that starts a multiframe.
* SCLK: up to 20 MHz, SPI mode 0, needed only during transfers.
* ``rst_n`` low for at least 300 ns with CLK and C16I running. After reset no stream is enabled and
  every stream output is in high impedance.
* SPI timing, including the ``cs_n`` high time and lag, is given in the interface document, section SPI
  commands.

The output frame starts 3 slots after the input frame, and FPO marks it. Frame timing downstream should
be taken from FPO, not from FPI.

Output drive enable
===================

``ode`` low puts every output stream, C16O and FPO into high impedance within 14.6 ns, with no clock. It
is meant for protection switching between a working and a standby switch on the same backplane: the
standby chip runs with the same connections and ``ode`` low, and takes over by raising ``ode``. Raising
``ode`` resumes output at the bit then being sent, so the change should be made at a frame boundary if
the far end must not see a partial byte. Individual channels are still switched off by their entry's OE
bit, and a whole stream by its enable.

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
``SWAP_PENDING`` to clear before writing again. A bit delay can be changed only while its input stream
is disabled.

Hand-off views
==============

The Makefile builds these from a clean checkout:

========================  ===================================================================
View                      Content
========================  ===================================================================
GDS                       full chip with pad ring, seal ring and fill
LEF                       abstract of the chip for the package and board tools
Liberty                   timing of the chip at each corner (slow, typical, fast)
Netlist                   final routed netlist, with the pad ring and macros as instances
SPEF                      extracted parasitics of the final layout, per corner
SDC                       constraints of each mode (func, shift, bist)
========================  ===================================================================

Figures from the SRAM Liberty models (macro access, setup and hold) are estimates, and timing that rests
on them carries that caveat.
