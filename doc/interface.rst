===========================
Brookite-TSI interface
===========================

Brookite-TSI is controlled over a four-wire SPI slave and moves bytes between 32 input and 32 output
streams on a common C16I backplane clock. The stream bit and frame edges are defined in the
Brookite-TSI specification, section Frame schedule, and the reset rules in its section Resets.

Ports
=====

=================  =====  ======  ====================  ===========================================
Port               Dir    Side    Pad                   Function
=================  =====  ======  ====================  ===========================================
``sti[19:0]``      in     West    ``IOPadIn``           input streams 0 to 19; ``sti[7:0]`` are the
                                                        scan inputs in shift mode
``sti[31:20]``     in     North   ``IOPadIn``           input streams 20 to 31
``c16i``           in     North   ``IOPadIn``           16.384 MHz stream clock
``fpi``            in     North   ``IOPadIn``           frame pulse, high for the edge that starts
                                                        an input frame
``mfi``            in     North   ``IOPadIn``           multiframe pulse, sampled with FPI
``clk``            in     North   ``IOPadIn``           100 MHz core clock
``rst_n``          in     North   ``IOPadIn``           asynchronous reset, active low
``sto[19:0]``      out    East    ``IOPadTriOut16mA``   output streams 0 to 19, tristate per channel;
                                                        ``sto[7:0]`` are the scan outputs
``sto[31:20]``     out    South   ``IOPadTriOut16mA``   output streams 20 to 31
``c16o``           out    South   ``IOPadTriOut16mA``   C16I forwarded, enabled by ``ode``
``fpo``            out    South   ``IOPadTriOut16mA``   output frame pulse, enabled by ``ode``
``sclk``           in     South   ``IOPadIn``           SPI clock, up to 20 MHz, mode 0
``cs_n``           in     South   ``IOPadIn``           SPI select, active low
``mosi``           in     South   ``IOPadIn``           SPI data in
``miso``           out    South   ``IOPadTriOut16mA``   SPI data out, enabled while ``cs_n`` is low
``test_mode``      in     South   ``IOPadIn``           test mode, low in operation
``scan_en``        in     South   ``IOPadIn``           scan shift enable, low in operation
``ode``            in     South   ``IOPadIn``           output drive enable; low puts every stream,
                                                        ``c16o`` and ``fpo`` in high impedance
=================  =====  ======  ====================  ===========================================

Pad names are the PDK's ``sg13g2_`` cells. Each side also has one core pair (``IOPadVdd``,
``IOPadVss``) and one I/O pair (``IOPadIOVdd``, ``IOPadIOVss``), 16 supply pads in all.

Timing at the pins
------------------

=========================================  =====================================================
Ports                                      Timing
=========================================  =====================================================
``sti``, ``fpi``, ``mfi``                  sampled on the C16I rising edge; valid from at most
                                           30 ns after the previous rising edge, held at least
                                           2 ns after the sampling edge
``sto``, ``c16o``, ``fpo``                 data, enable and disable within 12 ns of the C16I
                                           rising edge at the pin, into 10 pF
``mosi``, ``cs_n``                         sampled on the SCLK rising edge; valid from at most
                                           20 ns after the previous rising edge
``miso``                                   launched on the SCLK rising edge, valid by 22 ns
                                           before the next rising edge, into 10 pF
``ode``                                    asynchronous; outputs reach high impedance within
                                           14.6 ns of ``ode`` falling
=========================================  =====================================================

An output stream drives its pad only in output slots whose entry has OE set, and only while ``ode`` is
high. The pad enable is ``oe & ode`` and needs no clock.

SPI commands
============

The SPI slave works in mode 0 (clock idle low, MOSI sampled on the rising edge), MSB first. A transfer
is the time ``cs_n`` is low. It holds one or more commands back to back, each of exactly 32 SCLK
cycles. The first bit sent is bit 31.

=========  ==================  ===========================================================
Bits       Field               Use
=========  ==================  ===========================================================
31         W                   1 = write, 0 = read
30:24      address             register address
23:16      turnaround          ignored on MOSI; MISO is 0
15:0       data                write: register value on MOSI; read: register value on MISO
=========  ==================  ===========================================================

Counting the rising edges of a command from ``n = 0`` (the edge that samples bit 31):

* The master samples MISO at rising edge ``n`` for bit ``31 - n``, and the chip launches that bit at
  rising edge ``n - 1``. MISO is 0 outside a read's data field.
* A read's register value is taken 3 to 5 CLK cycles after edge 7 (address known) and is the value
  after every write that completed before that point.
* A write takes effect within 6 CLK cycles after edge 31.
* A command cut short by ``cs_n`` rising is discarded.
* ``cs_n`` high time, and the lag from the last SCLK rising edge to ``cs_n`` rising, are each at least
  4 CLK cycles (40 ns). ``cs_n`` falls at least 25 ns before the first SCLK rising edge.

Register map
============

Registers are 16 bits wide, with 7-bit addresses. Unlisted addresses read 0 and ignore writes. Writes
to read-only registers are ignored and set no status bit. Bits not listed read 0.

=========  ================  ======  =======  =====================================================
Address    Name              Access  Reset    Content
=========  ================  ======  =======  =====================================================
0x00       ``ID``            RO      0x7513   device identity (0x7512 in release 1.4, 0x7511 in 1.3, 0x7510 in 1.2)
0x01       ``CONTROL``       WO      0x0000   request bits, reads 0
0x02       ``STATUS``        RO      0x0000   state and sticky error bits
0x03       ``BIST_RESULT``   RO      0x0000   pass bit per macro
0x04       ``BIST_CONFIG``   RW      0x0000   fail path selection
0x08       ``RX_ENABLE_L``   RW      0x0000   requested enables of input streams 15 to 0
0x09       ``RX_ENABLE_H``   RW      0x0000   requested enables of input streams 31 to 16
0x0A       ``TX_ENABLE_L``   RW      0x0000   requested enables of output streams 15 to 0
0x0B       ``TX_ENABLE_H``   RW      0x0000   requested enables of output streams 31 to 16
0x10-0x17  ``BIT_DELAY_n``   RW      0x0000   bit delays of input streams ``4n`` to ``4n + 3``
0x20       ``CONN_ADDR``     RW      0x0000   address of the next connection entry write
0x21       ``CONN_DATA``     WO      0x0000   connection entry write, reads 0
0x22       ``FILL_DATA``     RW      0x0000   entry value for a block fill
0x23       ``FILL_MODE``     RW      0x0000   block fill pattern
=========  ================  ======  =======  =====================================================

Every register, including ``ID``, returns to its reset value on ``rst_n``. ``CONN_ADDR`` and the
``STATUS`` bits ``ACTIVE_PAGE``, ``SWAP_PENDING`` and ``FILL_BUSY`` clear at the first CLK edge of the
reset. The connection memory keeps its contents through a reset, but the active page returns to 0.

CONTROL (0x01)
--------------

=====  ===============  ===================================================================
Bit    Name             Write 1 to
=====  ===============  ===================================================================
0      ``SWAP``         request a connection page swap
1      ``BIST_START``   start the memory BIST
2      ``FILL_START``   start a block fill of the shadow page
3      ``SWAP_CANCEL``  withdraw a pending page swap (release 1.3 on, see Page swap)
8      ``CLEAR``        clear ``BIST_REFUSED`` and ``WRITE_REFUSED``
=====  ===============  ===================================================================

Writing 0 to a bit does nothing. When one write sets several bits they act in the order ``CLEAR``,
``FILL_START``, ``SWAP``, ``BIST_START``, ``SWAP_CANCEL``, and each sees the effect of the ones before
it. A fill and a swap in one write therefore give a fill followed by a pending swap, and ``BIST_START``
with either of them is refused. Release 1.2 ignores bit 3, so software that uses ``SWAP_CANCEL`` first
reads ``ID``.

STATUS (0x02)
-------------

=====  ===================  ======  ==============================================================
Bit    Name                 Kind    Set when
=====  ===================  ======  ==============================================================
0      ``SWAP_PENDING``     state   a swap request is waiting for its boundary
1      ``ACTIVE_PAGE``      state   page 1 is active (the shadow page is the other one)
2      ``FILL_BUSY``        state   a block fill is running
3      ``BIST_BUSY``        state   BIST is running
4      ``BIST_DONE``        state   a BIST run has finished; cleared when a start is accepted
5      ``BIST_REFUSED``     sticky  a ``BIST_START`` was refused
6      ``WRITE_REFUSED``    sticky  a write or request was refused (see Refusals)
7      ``STREAMS_ACTIVE``   state   any applied enable is set, or the C16I side is still busy
=====  ===================  ======  ==============================================================

The sticky bits are cleared only by ``CONTROL.CLEAR`` and by reset. ``STREAMS_ACTIVE`` clears within 3
CLK cycles after edge 25 of the frame whose boundary applies the last disable. Where an FPI between
that boundary and edge 23 moves the applying edge to edge 7 or 15 of the new count (specification,
section Stream enables), it clears within 3 CLK cycles after edge 9 or 17 of that count.

BIST_RESULT (0x03) and BIST_CONFIG (0x04)
-----------------------------------------

``BIST_RESULT[7:0]`` holds one pass bit per macro, with bits 0 to 3 for data banks 0 to 3 and bits 4 to 7
for connection macros 0 to 3 (bank and macro numbers as in the specification, section Memories). It is
cleared when a start is accepted and is valid when ``BIST_DONE`` is set. It reads 0 while
``BIST_BUSY`` is set.

=====  ===========  ================================================================================
Bit    Name         Use
=====  ===========  ================================================================================
3      ``INJECT``   enables the fail path
2:0    ``MACRO``    macro whose compare expects read bit 0 inverted (numbering as ``BIST_RESULT``)
=====  ===========  ================================================================================

``BIST_CONFIG`` is taken when a start is accepted, so a write during a run affects only the next run.
On good macros a run with ``INJECT`` clear gives ``BIST_RESULT`` = 0xFF, and a run with ``INJECT`` set
gives 0xFF with bit ``MACRO`` clear.

Enables (0x08 to 0x0B)
----------------------

Bit ``n`` of ``RX_ENABLE_L`` is input stream ``n``, bit ``n`` of ``RX_ENABLE_H`` is input stream
``16 + n``, and the same for ``TX_ENABLE_L`` and ``TX_ENABLE_H``. These are the requested enables, and
reads return them. They are applied at the next engine frame boundary (edge 7 of an input frame plus
the strobe synchronization) and take effect at the pins from edge 23 of that frame, as the
specification describes in its section Stream enables. Where an FPI brings a boundary to the first
slot edge after the one that applied the last change (an FPI at count 8 to 15 of that frame), a new
request waits for the boundary after it. At the second slot edge (an FPI at count 16 to 23) it is
applied at that boundary or the next.

BIT_DELAY_n (0x10 to 0x17)
--------------------------

Bits ``4m + 2 : 4m`` of ``BIT_DELAY_n`` hold the bit delay (0 to 7) of input stream ``4n + m``. Bits 3,
7, 11 and 15 read 0. A field may be written only while its stream's requested and applied input enables
are both clear. Software writes a field no sooner than 260 us (two frames) after the write that clears
its stream's requested input enable (see Requests that meet, Bit delay and the engine). A write leaves
the field of every stream with either enable set as it is and sets ``WRITE_REFUSED``, even where the
value written equals the present one. Other fields of the same write are taken.

Connection writes
=================

Entries are written only into the shadow page. The entry format is given in the specification, section
Memories.

Single entries (CONN_ADDR, CONN_DATA)
-------------------------------------

``CONN_ADDR[12:8]`` is the output stream and ``CONN_ADDR[7:0]`` the output slot of the next entry.
A write to ``CONN_DATA`` writes its 16-bit value into that entry of the shadow page (one entry, with the
bit mask) and then adds 1 to ``CONN_ADDR``. The slot counts first and carries into the stream, and
0x1FFF wraps to 0x0000. A block of entries is written by setting ``CONN_ADDR`` once and writing
``CONN_DATA`` repeatedly. A refused ``CONN_DATA`` write changes neither the entry nor ``CONN_ADDR``,
so it can be repeated.

Block fill (FILL_DATA, FILL_MODE, CONTROL.FILL_START)
-----------------------------------------------------

``FILL_START`` writes all 8,192 entries of the shadow page as 2,048 words (four entries each), one word
per CLK cycle, so a fill takes 2,048 CLK cycles (20.5 us) and ``FILL_BUSY`` is set meanwhile. Entry
(stream ``k``, slot ``j``) receives

``FILL_DATA ^ {3'b0, FILL_MODE[0] ? k : 5'b0, FILL_MODE[1] ? j : 8'b0}``

so ``FILL_MODE[0]`` adds the output stream into bits 12:8 and ``FILL_MODE[1]`` the output slot into
bits 7:0 (``FILL_MODE`` = 3 with ``FILL_DATA`` = 0xA000 connects every channel to itself with constant
delay and OE set). ``FILL_DATA`` and ``FILL_MODE`` are taken at the start, so writes to them during a
fill affect only the next one.

Page swap
=========

``CONTROL.SWAP`` sets ``SWAP_PENDING``. The swap is applied at the first engine frame boundary at which
all of these hold:

* MFI was sampled high with FPI at edge 0 of the current input frame
* no block fill is running
* no accepted ``CONN_DATA`` write is still unfinished.

A frame that the free-running edge count starts, with no FPI, carries no MFI, so a pending swap waits
for the next FPI with MFI.

At that boundary ``ACTIVE_PAGE`` changes and ``SWAP_PENDING`` clears. Output frame ``F``, whose boundary
it is, is the first that uses the new page, so the output frame starting 3 slots after that MFI is the
first from the new page. The old active page becomes the shadow page and keeps its contents. A
``SWAP`` while one is pending changes nothing and is not refused.

While a swap is pending the shadow page is frozen, so ``CONN_DATA`` and ``FILL_START`` are refused.

``CONTROL.SWAP_CANCEL`` withdraws a pending swap, for example when a protection switch makes the shadow
page obsolete before the multiframe. ``SWAP_PENDING`` clears at the end of the write's CLK cycle,
``ACTIVE_PAGE`` stays as it is, and the shadow page takes ``CONN_DATA`` and ``FILL_START`` again from
the next CLK cycle. With no swap pending the bit does nothing. It is never refused and sets no sticky
bit. Every request of a write is judged on the state held before its CLK cycle, as in release 1.2.
In the cycle in which a boundary applies the swap, the page change is therefore already decided, and
a cancel there cannot stop it. After that cycle no swap is pending either way. At any other
boundary, for example one at which a fill still runs, the cancel withdraws the swap as usual.
Software reads ``STATUS`` after a cancel: ``SWAP_PENDING`` clear with ``ACTIVE_PAGE`` unchanged means
that the swap was withdrawn, and a changed ``ACTIVE_PAGE`` means that it was applied first. In
release 1.2 only reset clears a pending swap.

Memory BIST
===========

``CONTROL.BIST_START`` is accepted only when all of these hold, and is otherwise refused with
``BIST_REFUSED`` set and nothing else changed:

* every requested and every applied input and output enable is clear
* the C16I side is idle (``STREAMS_ACTIVE`` clear)
* no fill is running, no swap is pending and no connection write is unfinished
* the receive writer and the engine are idle
* BIST is not already running.

On acceptance ``BIST_DONE`` and ``BIST_RESULT`` clear and ``BIST_BUSY`` sets. All eight macros are
tested in parallel, and ``BIST_DONE`` sets (``BIST_BUSY`` clears) within 100,000 CLK cycles (1 ms).
While BIST runs, writes to the four enable registers, ``CONN_DATA``, ``FILL_START`` and ``SWAP`` are
refused with ``WRITE_REFUSED``. After a BIST the contents of both connection pages are undefined, and
both must be written again before any output stream is enabled.

Refusals
========

A refused request changes nothing except the sticky bit named.

=============================  ============================================  ==================
Request                        Refused while                                 Sets
=============================  ============================================  ==================
``CONN_DATA`` write            swap pending, fill running, BIST running      ``WRITE_REFUSED``
``FILL_START``                 swap pending, fill running, BIST running      ``WRITE_REFUSED``
``SWAP``                       BIST running                                  ``WRITE_REFUSED``
enable register write          BIST running                                  ``WRITE_REFUSED``
``BIT_DELAY_n`` field          that stream's requested or applied input      ``WRITE_REFUSED``
                               enable set
``BIST_START``                 see Memory BIST                               ``BIST_REFUSED``
=============================  ============================================  ==================

``CONN_ADDR``, ``FILL_DATA``, ``FILL_MODE``, ``BIST_CONFIG``, ``CONTROL.CLEAR`` and
``CONTROL.SWAP_CANCEL`` are never refused.

Requests that meet
==================

The cases below are every place where two requests can meet on one address or resource. Where the
order is free, any order gives the same result.

SPI and registers
-----------------

* **Two SPI writes to one register.** There is one SPI port and commands complete one at a time, so the
  later command wins. Within one transfer, commands apply in the order sent.
* **Read after write.** A read returns the value after every write whose edge 31 came before the
  read's edge 7, so a read that directly follows a write in the same transfer sees it.
* **Enable write near a boundary.** A write that takes effect before the boundary's CLK cycle is
  applied in this frame. One that takes effect in that cycle or later is applied at the next boundary,
  because the applied enables take the requested value held before the cycle. A testbench keeps enable
  writes more than two C16I periods away from edge 7.
* **Bit delay and the engine.** The engine's page choice uses the source stream's present bit delay.
  A delay changes only when the engine no longer reads a defined byte of that stream, so the order is
  free.

Connection page
---------------

* **CONN_DATA during a fill.** Refused (``WRITE_REFUSED``). The entry and ``CONN_ADDR`` keep their
  values, and the fill finishes as started.
* **FILL_START during a fill.** Refused, and the running fill goes on.
* **SWAP during a fill.** Accepted and pending. It is applied at the first multiframe boundary after the
  fill has finished.
* **SWAP at a multiframe boundary while a connection write is in flight.** The swap stays pending to
  the next multiframe boundary, and the write lands in the page that is still the shadow.
* **SWAP request in the boundary's own CLK cycle.** Not applied at that boundary. It stays pending for
  the next multiframe boundary.
* **CONN_DATA or FILL_START while a swap is pending.** Refused, so nothing can change the page that is
  about to become active.
* **Writes to the shadow page and the engine's reads.** The engine reads only the active page, so
  writes to the shadow page never change an output frame in progress. The order is free.
* **SWAP_CANCEL in the CLK cycle in which a boundary applies the swap.** The page changes, and no
  swap is pending after the cycle, so the cancel has no effect of its own. A cancel in the CLK cycle
  before withdraws the swap, and that boundary applies none. A cancel in the CLK cycle after finds
  nothing pending and does nothing.
* **CONN_DATA, FILL_START or BIST_START in the CLK cycle in which a boundary applies the swap.**
  Refused as in release 1.2, because ``SWAP_PENDING`` is still set in that cycle.
* **SWAP and SWAP_CANCEL in one write.** ``SWAP_CANCEL`` acts after ``SWAP``, so after the write no
  swap is pending, whether or not one was pending before, and also in the cycle in which a boundary
  applies a pending swap (the page then changes). During BIST the ``SWAP`` part is refused
  with ``WRITE_REFUSED`` as usual, and the cancel finds nothing pending.
* **SWAP_CANCEL with BIST_START in one write.** ``BIST_START`` acts first and sees the pending swap, so
  it is refused with ``BIST_REFUSED``. The cancel then withdraws the swap.
* **SWAP_CANCEL with FILL_START in one write.** ``FILL_START`` acts first. With a swap pending it is
  refused with ``WRITE_REFUSED``, and the cancel then withdraws the swap. With none pending the fill
  starts and the cancel does nothing.
* **SWAP_CANCEL while a fill runs with a swap pending behind it.** The swap is withdrawn and the fill
  goes on to its end. ``CONN_DATA`` and ``FILL_START`` are refused until the fill ends, as for any
  running fill, and are taken after it.
* **SWAP_CANCEL while an accepted CONN_DATA write is unfinished.** This cannot occur, because a
  ``CONN_DATA`` write finishes within a few CLK cycles and the next SPI command comes at least 32 SCLK
  cycles (160 CLK cycles) later. If it did occur, the swap would be withdrawn and the write would
  land in the shadow page, which stays the shadow page.
* **First CONN_DATA and FILL_START after a cancel.** Taken, if no fill and no BIST runs, from the CLK
  cycle after the cancel. Since SPI commands are 32 SCLK cycles long, the next write after the cancel's
  write always comes later than that.
* **Engine read and register write on a single-port connection macro.** They never meet. Each page has
  its own pair of macros, the engine reads only the active pair and the register file writes only the
  shadow pair, and a swap waits for every write to finish. No arbitration exists or is needed.

Data memory
-----------

* **Writer port A and engine port B.** On each strobe the writer sends all its writes and
  ``write_done`` before the engine sends its first data read, and the engine finishes within 46 CLK
  cycles, before the next strobe (at least 47 cycles later). The two ports are therefore never busy in
  one cycle, and an assertion checks that they never address the same word in one cycle.
* **A byte read and the write that replaces it.** A data page is rewritten two frames after it was
  written, and the delay rules read only bytes already written and not yet replaced (see the
  specification, section Frame schedule).

BIST
----

* **BIST_START with enables requested.** Refused with ``BIST_REFUSED``, even if the enables are not yet
  applied, because the next boundary would otherwise apply them during the run.
* **BIST_START soon after clearing the enables.** Refused until the next boundary has applied the
  clear and the C16I side has stopped (``STREAMS_ACTIVE`` clear), which can take up to one frame and
  three slots. Software polls ``STREAMS_ACTIVE`` before starting.
* **BIST_START with a fill or a pending swap.** Refused.
* **Enable writes, CONN_DATA, FILL_START and SWAP during BIST.** Refused with ``WRITE_REFUSED``. The
  boundary does not latch enables while BIST runs.
* **SWAP_CANCEL during BIST.** No swap can be pending during BIST, because ``SWAP`` is refused while
  BIST runs and ``BIST_START`` is refused while a swap is pending. The cancel does nothing, is not
  refused and does not disturb the run.
* **BIST_CONFIG write during BIST.** Taken, used by the next run.
* **BIST_START during BIST.** Refused with ``BIST_REFUSED``, and the running test goes on.

Pins
----

* **ode and a slot boundary.** ``ode`` acts on the pad enables directly, whatever the slot, and does
  not change what the serializers do. Raising it again resumes the stream at the bit then being sent.
* **rst_n during a memory access.** The registers on the SRAM control pins change only at CLK edges,
  and the write request in front of them clears only just after a CLK edge (specification, section
  Resets). An access that the registers hold when ``rst_n`` falls therefore completes whole, and a
  reset in a ``CONN_DATA`` write or a fill leaves every connection word either as it was or as
  written, whatever the phase of ``rst_n`` against CLK.
* **rst_n during an SPI transfer.** A command that completes while the CLK domain is in reset is
  dropped. That domain leaves reset on the second CLK rising edge with ``rst_n`` high, so a command
  that completes while CLK is stopped after a reset is dropped as well. The master must raise
  ``cs_n`` and start again after reset.
* **SWAP_CANCEL after a reset.** Every reset of the CLK domain clears ``SWAP_PENDING``, and the bridge
  executes no command in the first two CLK cycles after that domain's release. A cancel before the
  first ``SWAP`` after such a reset therefore finds nothing pending and does nothing. While the C16I
  domain alone is still in reset, no boundary comes, so a swap requested in that time stays pending
  and a cancel withdraws it as usual. A reset of the SCLK domain alone drops no command that has
  completed, so it does not meet a cancel.
* **FPI off the 2,048-edge cadence.** The edge count restarts at 0 on that FPI, and the FPI's own edge
  is neither a slot edge nor a frame start, whatever the free count was. Every stream pad is off from
  that edge through edge 22 of the new count, and from edge 23 (output slot 0) the entries' OE and the
  applied enables act again. Bytes in the output frames that overlap the shortened frame are
  unspecified, and so are the bytes that later output frames read from the shortened frame. An input
  stream that the boundary of the shortened frame applies, with the FPI at count 8 to 23, has
  unspecified bytes in the frame that the FPI starts. An FPI on the cadence changes nothing.
* **FPI just after an enable change.** Enables latched at a boundary reach the C16I side at the FIFO
  entry of output slot 0 that the engine wrote for them, also when an FPI comes between edge 7 and
  edge 23 (see the specification, section Stream enables).
