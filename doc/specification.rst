=============================
Brookite-TSI specification
=============================

Brookite-TSI is a nonblocking time-slot interchanger for 8,192 DS0 channels. It receives 32 serial
streams of 256 byte slots per 125 us frame at 16.384 Mb/s, stores every byte of a frame in a two-page
data memory, and builds 32 output streams by reading, for each output slot, a 16-bit connection entry and
then the byte that the entry names. A line card uses it as a grooming switch between framer-mappers and
T1/E1 framers, for single DS0s, Nx64 bundles and byte-synchronous VT1.5s.

The chip is built flat on IHP SG13G2 with a 94-pad ring, eight SRAM macros and about 14,700 standard
cells after synthesis (planned at 31,000, corrected below). The core runs at 100 MHz (``clk``). The
ports and registers are defined in the Brookite-TSI interface document.

We build one level, ``brookite`` (pad ring and core instance), around the core ``brookite_core``.
The modes are ``func``, ``shift`` and ``bist`` (see Test modes). Corners are ``slow_1p08V_125C``,
``typ_1p20V_25C`` and ``fast_1p32V_m40C``.

Data flow
=========

On the receive side each stream is shifted in on C16I, one byte register per stream. Once per slot the
bytes of all 32 streams are copied into one 256-bit slot register, and a strobe crosses into ``clk``.
On that strobe the receive writer writes the slot as eight 32-bit words (four streams each) into the
data memory. The transmit engine then prepares the output slot that follows. It reads the connection
entries of that slot, picks the page that holds the right frame's byte, reads the bytes and writes one
9-bit entry (byte and output enable) into the FIFO of each enabled output stream. On C16I each output
stream's serializer loads its FIFO entry and shifts it out with a per-channel tristate.

The engine has no stalls and is paced only by the strobe. Every strobe does the same work whatever the
connections, so the full load of one frame is fixed:

* 2,048 word writes (256 slots, 8 groups)
* 2,048 connection reads
* 8,192 byte reads (32 per slot, one per cycle)

Pins
====

Every signal has its own pad. Each side also carries one core supply pair (``sg13g2_IOPadVdd``,
``sg13g2_IOPadVss``) and one I/O pair (``sg13g2_IOPadIOVdd``, ``sg13g2_IOPadIOVss``), near the
middle of the side.

=======  ==============================================================  =========================
Side     Signals                                                         Pads with supplies
=======  ==============================================================  =========================
West     ``sti[19:0]``                                                   20 + 4 = 24
North    ``sti[31:20]``, ``c16i``, ``fpi``, ``mfi``, ``clk``, ``rst_n``  17 + 4 = 21
East     ``sto[19:0]``                                                   20 + 4 = 24
South    ``sto[31:20]``, ``c16o``, ``fpo``, ``sclk``, ``cs_n``,          21 + 4 = 25
         ``mosi``, ``miso``, ``test_mode``, ``scan_en``, ``ode``
=======  ==============================================================  =========================

That is 78 signal pads and 16 supply pads. Inputs use ``sg13g2_IOPadIn``. The stream outputs,
``c16o``, ``fpo`` and ``miso`` use ``sg13g2_IOPadTriOut16mA`` (see Output budget for the choice).

Frame schedule
==============

All positions are counted in C16I rising edges from the edge that samples FPI high (edge 0). A slot is
8 C16I periods (488.3 ns, 48.8 CLK cycles) and a frame is 2,048 periods (125 us, 12,500 CLK cycles).
Positions in slots are edges divided by 8. One CLK cycle is 0.164 C16I periods, or 0.020 slot.

Edges at the pins
-----------------

* Bit ``k`` (``k = 0`` is the MSB) of input slot ``s`` of stream ``i`` is sampled at edge
  ``8s + k + b(i)``, where ``b(i)`` is the stream's bit delay (0 to 7). The byte is complete at edge
  ``8s + 7 + b(i)``, so for ``s = 255`` and ``b > 0`` its last bits fall in the next frame's edges 0
  to 6.
* MFI is sampled at edge 0 together with FPI and marks the first frame of a multiframe.
* Bit ``k`` of output slot ``j`` is launched at edge ``8j + k + 23`` and sampled by a receiver at edge
  ``8j + k + 24``. An output slot with its OE bit set drives the pad from edge ``8j + 23`` to edge
  ``8j + 31``.
* FPO is launched high at edge 23 and low at edge 24, so a receiver samples it high at edge 24, the
  edge that samples bit 0 of output slot 0.

The output frame therefore starts exactly 3 slots (24 periods) after the input frame. Without FPI the
edge count runs free with a period of 2,048. Before the first FPI after a reset its value, and so the
place of FPO, is free. The edge that samples FPI high is edge 0, and it is never a slot edge or a frame
start, whatever the free count was. It captures no slot, takes no entry off the FIFOs and launches no
FPO, and the next slot edge is edge 7. The receive bit phase still follows the free count at that one
edge, which touches only bytes of the shortened frame.

An FPI off the cadence (free count not 0 at its edge) shortens the frame that it ends. Every serializer
then loads at that FPI's edge and at the slot edges 7 and 15 with its output enable clear, so every
stream pad is off from edge 0 through edge 22 of the new count. From edge 23 (output slot 0) the
entries' OE and the applied enables act again. Bytes in the output frames that overlap the shortened
frame are unspecified, and so are the bytes that later output frames read from the shortened frame. An
FPI on the cadence changes nothing.

Slot edges and the strobe
-------------------------

The slot edges are the edges ``8n + 7``. The slot edge ``8s + 15`` (position ``s + 1.875``) does two
things at once:

* it captures input slot ``s`` of every stream into the slot register (for ``s = 255`` this is edge 7
  of the next frame)
* it loads output slot ``s - 1`` (mod 256) into the serializers, since output slot ``j`` is loaded at
  edge ``8j + 23 = 8(j + 2) + 7``

At the same edge the frame timer toggles ``slot_toggle`` and holds the slot number, the parity of the
slot's input frame and the multiframe flag beside it. The multiframe flag is MFI at the FPI of the
current frame. It is held only at the frame's first slot edge (edge 7, the boundary strobe) and is
clear at every other slot edge, so a frame that the free-running count starts carries no MFI.

The receive writer synchronizes the toggle (two flops and an edge detector) and raises the strobe 2 to
3 CLK cycles after the edge. Because of this quantization, strobes are 47 to 50 CLK cycles apart.

Work on one strobe
------------------

On the strobe for input slot ``s`` the writer goes first and the engine second. The table gives the
latest position of each step, with the engine's output slot ``j = s + 1``.

========================================================  ===============  =====================
Step                                                      CLK cycles       Latest position
                                                          after strobe     (slots, from input
                                                                           frame start)
========================================================  ===============  =====================
Slot edge captures input slot ``s``                       (edge)           ``s + 1.875``
Strobe                                                    0                ``s + 1.94``
Writer sends up to 8 word writes, ``write_done``          9                ``s + 2.12``
Engine makes its last FIFO write, ``slot_done``           46               ``j + 1.88``
Write pointer seen on C16I (two C16I flops)               47 + 3 T         ``j + 2.28``
Serializer loads output slot ``j``                        (edge)           ``j + 2.875``
Output slot ``j`` on the pins (first receiver sample)     (edge)           ``j + 3``
========================================================  ===============  =====================

(``T`` is a C16I period.) The engine therefore runs about 1.9 slots ahead of the pins. The FIFO write
pointer reaches the C16I side about 0.6 slot (290 ns) before the serializer loads.

The engine's 46-cycle budget is set by its worst slot: up to 8 connection reads of 3-cycle latency,
then up to 32 byte reads at one per cycle, started no earlier than ``write_done``, and 3 cycles of read
latency before the last FIFO write.

A connection read normally waits until the word before it has been taken into the decode stage. Once
``write_done`` has been seen, a read is also issued while words are still in flight, provided the decode
stage is empty or on its last stream and every word in flight or arriving holds exactly one applied
stream. Those words leave the decode stage one per cycle, so the new word is taken in the cycle it
returns and no returned word is ever overwritten (an assertion checks this). With one output stream per
group the reads then go back to back and the engine is busy for about 23 cycles of a slot instead of
33. Groups with more streams are read as before, so the worst slot and its 46-cycle bound are
unchanged. Since 46 is below the shortest strobe interval of 47 cycles, the engine always finishes
before the next strobe, and the writer's port A accesses of one strobe never overlap the engine's
port B reads of another.

Constant delay
--------------

Every constant-delay byte of output frame ``F`` comes from input frame ``F - 1``. Bundles and broadcast
copies to any number of outputs then keep their multiframe position. The tightest cases are safe:

* Output slot 0 reading input slot 255 is prepared on the strobe that writes slot 255 (edge 7 of input
  frame ``F``), after the write.
* Output slot 255 reading input slot 0 is read by about position 512.9 counted from the start of input
  frame ``F - 1``. Input frame ``F + 1`` overwrites slot 0 of that page from position 513.9.

Minimum delay
-------------

A byte of input slot ``s`` arrives at position ``s + 1 + b/8`` (the end of its last bit period). It
leaves in the first output slot that starts at least 3 slots later. Output slot ``j`` of output frame
``F`` starts at position ``j + 3`` of input frame ``F``, so the byte of input frame ``F`` qualifies when
``j >= s + 1 + b/8``. For output slot ``j`` the engine reads input frame

* ``F`` if ``j >= s + 1`` and either ``b = 0`` or ``j >= s + 2``
* ``F - 2`` if ``j = 0``, ``s = 255`` and ``b > 0``
* ``F - 1`` otherwise.

The second case exists because the byte of slot 255 of frame ``F - 1`` with ``b > 0`` arrives only
``2 + (8 - b)/8`` slots before output slot 0 of frame ``F`` starts. Its predecessor of frame ``F - 2``
still sits in the current page (frames ``F`` and ``F - 2`` share a page), since frame ``F`` writes
slot 255 only at edge 7 of frame ``F + 1``. Every byte picked by the rule was written on an earlier
strobe, or on the same strobe before the engine ran (case ``j = s + 1``), and none is overwritten before
it is read. The reference model checks both conditions for every read.

Engine frame boundary
---------------------

The engine's frame starts when it prepares output slot 0 of output frame ``F``, on the strobe of input
slot 255 of frame ``F - 1`` (edge 7 of input frame ``F``). That strobe pulses ``frame_boundary``, and at
the end of its CLK cycle the register file:

* applies a pending connection page swap, if the strobe carries the multiframe flag (MFI with the
  FPI of input frame ``F``) and no fill or accepted connection write is unfinished (otherwise the swap
  stays pending until it is applied or withdrawn by ``CONTROL.SWAP_CANCEL``)
* latches the requested stream enables into the applied enables, except while BIST runs.

The output frame parity comes with the strobe (``strobe_frame`` plus one at slot 255), and the data
page of frame ``F`` is that parity. Every entry of one output frame comes from one connection page, and
the output frame that starts 3 slots after an MFI is the first one from a new page.

Stream enables
--------------

The enables are latched once, at the engine frame boundary, and that one copy is used on both sides:

* On ``clk`` the writer and the engine use the applied enables from the cycle after the boundary
  strobe, so the engine writes FIFO entries for exactly the streams enabled in output frame ``F``.
* The change toggles ``enable_toggle``. The frame timer synchronizes it and sets ``armed`` at the
  first slot edge after it arrives. At the next slot edge, the second after the boundary slot edge, it
  copies the held vectors into ``rx_active`` and ``tx_active``.

That applying edge loads the FIFO entry of output slot 0 that the engine wrote first with the new
enables, so both sides change at the same entry. Without an FPI between, it is edge 23 of frame ``F``.
An FPI between edge 7 and edge 23 makes it an earlier slot edge of the new count (edge 7 or 15), while
the pads are still off after that FPI.

The frame timer's copy of the toggle (``toggle_seen``) comes back into ``clk`` through two flops. The
register file latches no change at a boundary while ``enable_toggle`` and that copy differ, so two
toggles never meet in the crossing, which would leave the C16I side with neither change. A request
can be held back only where an FPI brings a boundary within two slot edges of the last one. Where an
FPI brings a boundary to the first slot edge after the one that applied the last change (an FPI at
count 8 to 15 of that frame), a new request waits for the boundary after it. At the second slot edge
(an FPI at count 16 to 23) it is applied at that boundary or the next. Both outcomes keep the two
sides in step.

A stream therefore never serializes a FIFO entry that the engine did not write for it in the current
frame. A newly enabled output stream starts with output slot 0 of frame ``F``. A disabled one has its
OE cleared on the applying edge (``tx_enable_now`` gives the new value on that edge itself) and its
gate closes one C16I period later, so no pad is left driving.

An input stream applies at the same edge. Its bytes are defined from the next input frame on. A
byte of input frame ``n`` is defined when its stream was applied at the boundaries of frames ``n - 1``
and ``n``, and where an FPI came at count 8 to 23 of frame ``n - 1``, also at the boundary of frame
``n - 2``. A byte of slot 255 also needs the stream applied at the boundary of frame ``n + 1``, whose
strobe writes that slot. A channel sourced from a byte that is not defined carries an unspecified
byte with its entry's OE.

Transmit FIFOs
--------------

Each output stream has a FIFO of ``FIFO_DEPTH`` entries of 9 bits (byte and OE), written on ``clk`` and
read on C16I. All 32 advance together, so they share one write pointer and one read pointer.

The write for output slot ``j + 2`` can only start after the strobe from edge ``8j + 23``, which is the
edge that pops output slot ``j``. So at most two entries (``j`` and ``j + 1``) ever wait in a FIFO:

* With depth 2, the write for slot ``j + 2`` reuses the entry of slot ``j``. The serializer loaded that
  entry at the edge itself, and the engine's first FIFO write comes at least 6 CLK cycles later (strobe
  synchronizer and connection read latency). The popped read pointer reaches ``clk`` in 2 to 3
  cycles, before ``slot_done`` can advance the write pointer past full. This works with a few cycles of
  margin.
* With depth 3 or more, an entry is rewritten at least one slot (48 cycles) after it was popped.

``FIFO_DEPTH`` is planned at 4 and is legal from 2 to 8. It is a parameter of ``brookite_core`` and is
set after the first synthesis to bring the cell count nearest 31,000. One entry is 32 x 9 flops and
their read multiplexers, about 600 cells, so the depth moves the count by only about 3,500 over its
range. If the count is still far from 31,000, the planned size is corrected here with the synthesis
figures and no logic is added or removed to reach a number.

The first full synthesis gave 14,287 cells at depth 4. After the gating work the RTL gives 12,122
cells at depth 4 and 14,742 at depth 8. Depth 8 is therefore set, and the planned size is corrected to
about 14,700 cells after synthesis (14,648 in the release 1.1 run, 29,231 placed cells with scan, clock
tree, repair and antenna cells). The die stays at 3.05 mm, which the planned 52% utilization sets
with the macros (51.9% measured).

The pointers are Johnson (twisted ring) counters of ``FIFO_DEPTH`` bits. They step through
``2 * FIFO_DEPTH`` states with exactly one bit changing per step, at every legal depth. Each is
synchronized into the other domain by two flops. The FIFO is empty when the pointers are equal and full when the
write pointer is the complement of the read pointer. The read pointer advances at every slot edge at
which any output stream is applied, and the write pointer at every ``slot_done``. The pointers are
cleared only by reset. Each stands while no output stream is applied on its side, and since both sides
start and stop at the same FIFO entry (see Stream enables), they stay in step.

Units
=====

=======================  ========  ==============================================================
Unit                     Domain    Function
=======================  ========  ==============================================================
``frame_timer``          c16i      edge count from FPI and MFI, slot edge, slot toggle and held
                                   slot fields, FPO, C16I-side enables, serializer loads and
                                   output blanking after a shortened frame, stream and group gate
                                   enables, root gate enable, ``c16i_busy``
``rx_stream`` (32)       c16i      bit delay, shift register, byte register
``rx_slot``              c16i      256-bit slot register, captured at edge ``8s + 15``, one
                                   lane per stream on that stream's clock
``rx_writer``            clk       strobe from the slot toggle, up to eight word writes per slot
                                   into data memory port A, only for groups with an applied
                                   input stream
``data_memory``          clk       four two-port 1024x32 banks behind wrappers, registers at the
                                   macro pins
``connection_memory``    clk       four single-port 1024x64 macros behind wrappers, active and
                                   shadow page selection
``tx_engine``            clk       connection reads, entry decode, page choice, byte reads, lane
                                   select, one FIFO write register per group
``tx_fifo`` (32)         clk/c16i  staging FIFO of ``FIFO_DEPTH`` 9-bit entries, one clock gate
                                   per entry
``fifo_pointer``         clk/c16i  common Johnson write and read pointers
``tx_stream`` (32)       c16i      serializer and per-channel output enable
``spi_slave``            sclk      SPI mode 0 shift logic and command holding register
``spi_bridge``           clk       command crossing and register read return
``registers``            clk       register file, enables, swap, connection block write and
                                   block fill into the shadow page, BIST control
``mbist``                clk       March test of all eight macros on their BIST ports
wrappers                           clock gate, synchronizer, reset synchronizer, scan point, pads,
                                   SRAMs
=======================  ========  ==============================================================

Every PDK cell is instantiated inside a wrapper. ``tx_engine`` is the hardest unit.

Memories
========

Data memory
-----------

Four ``RM_IHPSG13_2P_1024x32_c2_bm_bist`` banks hold two frame pages of 8,192 bytes. Port A is written
by the receive writer, port B is read by the engine.

=====================  ==========================================================================
Item                   Format
=====================  ==========================================================================
Word address           ``{page, slot[7:0], group[2:0]}``, 12 bits, ``page`` = input frame parity
Bank                   ``addr[11:10] = {page, slot[7]}``
Address in bank        ``addr[9:0] = {slot[6:0], group}``
Lane ``m`` of a word   bits ``8m + 7 : 8m``, input stream ``4 * group + m``
=====================  ==========================================================================

The read access is 7.4 to 7.6 ns at the slow corner (estimate, from the SRAM Liberty model), so read
data drives only a register placed at the macro pins.

Connection memory
-----------------

Four ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` macros hold the active and the shadow page, each of 8,192
16-bit entries. Each page lives in its own pair of macros. The engine reads only the active pair and the
register file writes only the shadow pair, so a single-port macro never sees both in one cycle. A swap
waits until no write is unfinished, which keeps this true across the swap.

=====================  ==========================================================================
Item                   Format
=====================  ==========================================================================
Word address           ``{page, slot[7:0], group[2:0]}``, one word per output slot and group
Macro                  ``{page, slot[7]}`` (macros 0 and 1 hold page 0)
Address in macro       ``{slot[6:0], group}``
Lane ``m`` of a word   bits ``16m + 15 : 16m``, output stream ``4 * group + m``
Entry bit 15           OE, output enable of the channel
Entry bit 14           message mode, bits 7:0 are sent as they are
Entry bit 13           constant delay (1) or minimum delay (0)
Entry bits 12:8        source input stream
Entry bits 7:0         source input slot, or the message byte
=====================  ==========================================================================

A single entry is written with the macro's bit mask. Read latency is 3 cycles (read in cycle ``t``,
data valid in cycle ``t + 3`` and held until the next read).

For each applied output stream ``k`` the engine writes one FIFO entry ``{oe, byte}``:

* message mode: ``{OE, entry[7:0]}``
* OE clear: ``{0, 8'h00}``, with no data read
* otherwise ``{1, byte}``, where the byte is lane ``i[1:0]`` of the word at
  ``{page, s', i[4:2]}`` and the page is chosen by the delay rule above

BIST
----

All eight macros run a March C- test in parallel on their BIST ports (10 operations per address).
It is followed by a write of an address pattern through port A and a read of it through port B of the
four data banks, so the functional port B read path is tested as well. That is 12 operations per
address, 12,288 in all, and the run takes 12,295 CLK cycles from the accepted start to ``BIST_DONE``.
A start is accepted only when no stream is requested or applied, the C16I side is idle and nothing is
pending. ``BIST_EN`` rises one quiet cycle after the start is accepted and falls one quiet cycle
before done. The March data is left in the macros, so both connection pages must be reloaded after a
BIST. Every ``*_DLY`` pin is tied to 1.

Idle
----

No macro enable is asserted unless a stream, the SPI or the BIST asks for an access. With no stream
applied the writer and engine access nothing.

Clocks and gates
================

============  ===========  ===================================================================
Clock         Frequency    Reaches
============  ===========  ===================================================================
``clk``       100 MHz      writer, engine, memories, FIFO write side, register file, SPI
                           bridge, BIST
``c16i``      16.384 MHz   frame timer, slot register, FIFO read side, stream flops
``sclk``      20 MHz       SPI shift logic, only during transfers
============  ===========  ===================================================================

The three clocks are asynchronous to each other. No generated clocks are used. ``c16o`` is ``c16i``
forwarded through a tristate pad and is timed as a data output against ``c16i``, like the streams.

C16I tree
---------

C16I enters on the north side and feeds the frame timer ungated. From there it goes to a root gate near
the core centre (``c16i_root``: slot register and FIFO read pointer), then on trunks to the four sides,
to one gate per group of four streams (8 receive and 8 transmit groups), and below each group gate to
one gate per stream. A quarter load spread one stream per group therefore clocks only its own streams.

* Stream gate enable: ``active`` or ``active`` delayed one C16I period or (pending enable and its
  applying slot edge coming). The gate opens before a new stream's first edge and closes one period
  after a disable.
* Group gate enable: OR of its four stream gate enables.
* Root gate enable: OR of all 16 group gate enables. It is also ``c16i_busy``, synchronized into
  ``clk`` for the BIST start check and ``STREAMS_ACTIVE``.

Below the stream gates the registers that load once per slot have gates of their own:

* Each lane of the slot register is clocked from its own stream's gated clock through a gate enabled
  at the slot edge, so a lane costs nothing while its stream is off and then holds a stale byte.
* The byte register of each receive stream has a gate enabled at the edge that samples the byte's last
  bit.

The edge phase (``edge_count[2:0]``) and the slot edge reach each stream ANDed with that stream's gate
enable, so the bit delay logic and the serializer's load selects of a stream that is off stay still.
The FIFO read multiplexer of such a stream is held at zero for the same reason.

Insertion delay from the pin, pad included, must be at most 3.5 ns to every stream flop on all four
sides, with at most 0.6 ns of skew. We allocate it as follows (estimates, to be replaced by the clock
tree report):

=======================================  ===========
Stage                                    Delay (ns)
=======================================  ===========
Input pad                                1.0
Root gate and centre buffer              0.5
Trunk to the far side, about 1.5 mm      0.6
Group gate and its buffer                0.5
Stream gate and leaf buffer              0.6
Total                                    3.2
=======================================  ===========

The release 1.1 layout reaches 2.755 ns with 0.194 ns of skew at the slow corner.

CLK gates
---------

``clk`` is a free root from the pad to the synchronizers (the register file's ``c16i_busy``
synchronizer among them) and the reset synchronizer. Every unit gates its own storage, and registers
that load in only a few cycles of a unit's busy time have gates of their own below the unit gate:

* Receive writer: the strobe edge detector clocks only while the synchronized toggle differs from its
  copy or a strobe is out. The word and lane registers load per written word, one lane gate per enabled
  stream.
* Engine: a gate open from the strobe to ``slot_done`` for the sequencing flops, and below it gates for
  the slot fields, the connection read state, the decode stage, each of the four decoded entries (loaded
  only for applied streams), each of the three byte stages, and one FIFO write register per group of
  four streams.
* Memory wrappers: the address, data and mask registers at the macro pins load only on an access, the
  data bank write registers per enabled lane, and the connection macros' read registers per entry that
  the engine will use.
* FIFO storage: one gate for all FIFO writes, below it one gate per group of four streams, and below
  that one gate per entry of each stream, enabled by that stream's write at that entry's index. A write
  clocks only the nine flops it fills, and its data inputs move only in the four FIFOs of its group.
* FIFO write pointer: its own gate, enabled by ``slot_done``.
* SPI bridge: the toggle copies and request pulses clock only while a toggle differs from its copy or a
  pulse is out, and the held address and data load only on a command.
* SPI slave: a transfer gate on ``sclk`` enabled while ``cs_n`` is low, so an SCLK left running between
  transfers clocks nothing.

Every gate is a ``clock_gate`` wrapper around ``sg13g2_slgcp_1``. Its enable is latched on the low
phase, so it is timed like a flop D input. The register file gate's enable also opens while
``rst_n_clk`` and ``rst_n_request`` differ, and that term falls at any phase of CLK as the reset asserts.
A clipped pulse of the register file clock then changes nothing but ``rst_n_request``, since every other
flop on that clock loads only under another term of the enable. Its test enable is tied to ``test_mode``. At least 90% of
the flops are behind a gate. The synchronizers and the frame timer are the main ungated flops.

Free trees
----------

Only the part of a tree in front of the first gates runs at every load, so we keep it short:

* Before the tree is built, every gate and free register on the ``clk`` pad (25 gates, 10
  synchronizer and reset flops) is placed in one block at their centroid near the core centre, and
  likewise the C16I root gate, the frame timer and the pointer synchronizers on the ``c16i`` pad. The
  free tree is then one trunk from the pad and a small block. The wires out to the macros, the FIFOs
  and the stream flops are behind the gates.
* Branches are balanced against each other with small buffers (1x to 4x) in every tree, aiming at
  0.3 ns of skew among the gated registers. An 8x buffer drives each trunk from its pad. The leaves
  drive at most 8 clock pins.
* Balancing puts the ``clk`` gates with short branches at the end of a chain of buffers in the block,
  and that chain runs at every load. After the tree is built, every ``clk`` gate is therefore moved
  onto a small tree of hub buffers (at most 8 pins each), and the delay that the chain gave it is
  rebuilt behind its clock output with delay cells and small buffers. A gate that is late on the hub
  buffers goes onto a buffer on the trunk instead. Each gate's rising output arrival must come within
  0.2 ns of the tree's, or the flow stops. Falling arrivals move by up to about 0.3 ns, because the
  delay cells rise and fall unequally.
* The synchronizers (the register file's ``c16i_busy`` synchronizer among them, but not the applied
  toggle's, which runs on the register file clock) and the reset synchronizer go onto the hub buffers with no delay, so they are clocked about 1.7 ns ahead of the
  gated registers at the slow corner. Hold repair pads the paths from them, and recovery and removal
  on the reset they release are timed with the rest at every corner.
* The ``c16i`` and ``sclk`` trees keep their balancing, because most of their free sinks are
  registers (the frame timer and the pointer synchronizers).

Placement alone spreads the unit gates over the die beside their sinks. The free ``clk`` tree that
reached them, and balanced them against the deepest gated leaves, then cost more than half of the
standard-cell power at idle.

SRAM clocks
-----------

Each SRAM clock pin hangs on the gated branch of its memory wrapper, below the wrapper's gate. The
tree builder balances it with the registers at the SRAM pins, which then need delay cells on every
input for hold (see Hold). After the tree is built, and after the free root and the scan chains are
rebuilt, we clock each SRAM ahead instead:

* The clock pins of one SRAM that share a leaf (the functional and BIST clock of a port) move
  together up their branch, through clock buffers only and never above the gate in front of them,
  to the earliest tap that leads their old arrival by at most 0.55 ns at the fast corner.
* A new 2x buffer at the SRAM's clock pin drives the moved pins, so the tap gains one buffer input
  and its wire. At the tap, the buffer's long wire gave the SRAM a slow edge and a longer hold time.
  A leaf buffer left without loads is removed.
* The two ports of a data bank hang on different gates and move on their own, so their leads can
  differ. The SRAM models give no timing between the two port clocks.
* The read path from each SRAM to its output registers gains the lead, and the input paths lose it.
  Sign-off times both at every corner in every mode, where the lead is larger at the slow corner.
* Every SRAM stays behind its gate, so the gating share and the idle power do not change.
* The SRAM Liberty models give no arc from a BIST clock to the data outputs, and the SRAM
  simulation model keeps a 1.0 ns placeholder for it. A BIST read in the netlist simulation then
  changed the data well before the array's access time, inside the setup window of the BIST's
  capture registers once the BIST clock led them. The SDF of that simulation therefore copies each
  port's functional clock-to-output arcs (6.9 to 7.8 ns at the slow corner) to its BIST clock,
  because both read the same array.

The flow logs the lead of every moved pin group at the fast corner.

Resets
======

``rst_n`` is asserted asynchronously in every domain and released through one ``reset_sync`` per domain
(``rst_n_clk``, ``rst_n_c16i``, ``rst_n_sclk``), each releasing on the second edge of its own clock. In
``test_mode`` the synchronizer outputs are held inactive. Every control flop except the SRAM control pin
registers and ``rst_n_request`` has an asynchronous reset, so no control output is unknown after reset.
Data storage (FIFO entries, macro pin data registers, slot register) has none and is qualified by
control flops.

The flops that decide a connection memory write clear from ``rst_n_request`` instead of
``rst_n_clk``. They are the fill state (``fill_busy``, ``fill_count``, ``fill_entry``, ``fill_xor``),
the connection address (``conn_stream``, ``conn_slot``), ``active_page``, ``swap_pending`` and
``bist_start`` in the register file, the bridge's ``register_write`` and the BIST engine that drives
the macros. ``rst_n_request`` is a copy of ``rst_n_clk`` in a flop on the register file clock, and that
clock runs while the two differ, so it asserts just after the first CLK edge at which ``rst_n_clk`` is
low and releases one edge after it. A write request therefore changes only just after a CLK edge, also
as a reset arrives and whatever the skew of the reset network, and every connection word is left
either as it was or as written. The clear reaches the registers on the macros' MEN, WEN and BIST_EN
pins within the same CLK period at every corner (``make measure-eco3-request-timing``). The address,
data and mask registers can take a value that has not settled at that edge, at the slow corner, but
the macro ignores those pins while MEN is low. With CLK stopped in reset, ``rst_n_request``
asserts at the first CLK edge when CLK starts again, and no access can start before that edge.
``test_mode`` holds it inactive. The read request of the engine keeps ``rst_n_clk``, because a read
never changes a word.

``rst_n_clk`` falls at any phase of CLK, so the copy is a single-flop synchronizer for the assertion
alone. A late resolution delays the clear of the request flops within the CLK period, and the clear
still settles before the next edge unless the flop stays unresolved for most of a period.

In each SRAM wrapper the registers that drive the macro's control pins (MEN, WEN, REN and BIST_EN, and
port B's MEN and BIST_EN on a data bank) and the enables of the wrapper's port clock gates have no
asynchronous reset. The port gates are open while ``rst_n_clk`` is low, and every request holds its
reset value in reset (0, and 1 for WEN of a data bank's port A, which only writes), so these
registers take their reset values on the CLK edges of the reset. They change only at clock edges, so an access
that they hold when ``rst_n`` falls completes whole. The read-lane registers of the single-port
wrapper keep their asynchronous reset. The reset term opens a port gate as the reset asserts, between
clock edges, but only on a port that is idle, since a busy port's gate is already open. A clipped
clock pulse can then reach the macro with MEN low, which starts no access.

Minimum length
--------------

The minimum ``rst_n`` low time is **300 ns with CLK running**. C16I may be stopped, as in the
integration notes' Bring-up, and its domain then leaves reset on its second C16I edge after the
release. Assertion clears every flop on ``rst_n_clk`` at once without a clock, and the write request
flops at the first CLK edge, so the length is set by what must be clocked while in reset. On ``clk``
the receiving side of every toggle crossing loads its copy of the toggle, three flops deep, and every
clock gate latch must see a low phase of CLK to close. Three CLK periods plus one for the unknown
phase of the assertion are 40 ns, and the SRAM control pin registers, which clear on CLK edges in
reset once the write request has cleared, get 29 edges. The C16I domain needs no edge in reset:
every C16I flop that must be cleared has an asynchronous clear, and its clock gate latches close in
C16I's first low phase, which comes before the second edge that releases the domain. SCLK is not
required to run, because in the ``sclk`` domain the reset clears only the command toggle, which
changes only at the 32nd edge of a command, long after that domain's synchronizer has released on the
first two edges of the next transfer.

One domain in reset
-------------------

Since all three domains assert together, a domain is in reset alone only while its clock is stopped or
has not yet given the two releasing edges. Each then behaves as follows.

* **c16i in reset.** No slot edge, no strobe, no boundary, and the applied enables do not change. Every
  stream output, ``fpo`` and the C16I-side enables are cleared, so the stream pads are disabled. Stream
  inputs, FPI and MFI are ignored. The register file keeps taking SPI commands, and after release the
  edge count runs free until the next FPI.
* **clk in reset.** The register file is at its reset values, so every enable is 0. The write request
  flops, the page select and a pending swap among them, clear at the first CLK edge, so with CLK
  stopped they keep their values until it starts again, while nothing can use them. Strobes are not taken, since ``rx_writer`` loads its copy of the slot
  toggle while in reset. A command that completes on SCLK while ``clk`` is in reset is dropped, and a
  read in that time returns 0. The bridge loads its toggle copies in reset and ignores the toggles
  for two more edges after the release. A toggle that changed while CLK was stopped passes the
  synchronizer on the two releasing edges and reaches the copy on the next one, so it is dropped too.
* **sclk in reset.** Only the command toggle is held at 0. The bit counter and shift register are
  cleared by ``cs_n`` high. A transfer that starts in this state loses nothing, because the toggle is
  needed only at the 32nd edge.

No port accepts a transfer while the logic behind it is in reset: stream bytes are not captured while
``c16i`` is in reset, and SPI commands are not executed while ``clk`` is in reset.

SPI timing
----------

``cs_n`` high clears the SPI bit counter and shift register and nothing else, so a held command and its
toggle survive the end of a transfer. The clear is held inactive in ``test_mode``. Two limits protect
the command crossing, both 4 CLK cycles (40 ns):

* ``cs_n`` high time between transfers
* lag from the last SCLK rising edge of a transfer to ``cs_n`` rising

A read's register value is taken on ``clk`` after the 8th rising edge of the command (address known)
and must be in the shift path by the 16th, which leaves 7 SCLK periods (350 ns) for a crossing that
takes about 6 CLK cycles.

Crossings
=========

==========================  ===========  ==========================================================
Signal                      Path         Scheme
==========================  ===========  ==========================================================
slot register, slot         c16i to clk  held data qualified by ``slot_toggle``, two flops and an
number, frame, multiframe                edge detector; data held for 8 C16I periods
FIFO entries                clk to c16i  entry written before the write pointer advances, read
                                         only at an index the synchronized write pointer passed
FIFO write pointer          clk to c16i  Johnson code, one bit per step, two flops
FIFO read pointer           c16i to clk  Johnson code, one bit per step, two flops
applied enables             clk to c16i  held vectors qualified by ``enable_toggle``, which changes
                                         only once the last change is applied; applied at the
                                         second slot edge after the boundary
applied toggle              c16i to clk  ``toggle_seen``, level, two flops on the register file
                                         clock, which runs while the toggle and this copy
                                         differ; holds the register file's next change
``c16i_busy``               c16i to clk  level, two flops; read only by the BIST start check and
                                         status
SPI command                 sclk to clk  held command qualified by a toggle, two flops and an edge
                                         detector
register read data          clk to sclk  held from the 8th to after the 16th SCLK edge of a read
bit delays                  clk to c16i  quasi-static; a field changes only while its stream is
                                         neither requested nor applied, so its flops are gated off
``rst_n``                   pad to all   ``reset_sync`` per domain, and ``rst_n_request`` copied
                                         from ``rst_n_clk`` at a CLK edge
``cs_n`` clear              pad to sclk  asynchronous clear, held inactive in ``test_mode``
``ode``                     pad to pads  combinational to the pad enables, no clock
==========================  ===========  ==========================================================

Every crossing path is bounded with ``set_max_delay -ignore_clock_latency`` of at most 10 ns, with the
hold check cut. Each such line in the constraints carries its reason.

Output enable pin
-----------------

``ode`` low sets every stream, ``c16o`` and ``fpo`` pad enable low at once, with no clock (pad enable
= ``oe & ode``). Its bound is a ``set_max_delay`` of 10 ns from the ``ode`` port to the pad enable pins
(``c2p_en``), given with ``-probe``. A bound ending at the stream ports would have their 49 ns output
delay subtracted from it. Without ``-probe`` the enable pins would become path endpoints and the
flop-to-port enable path would drop out of the 12 ns output check. The pad's own enable delay of 4.1 to
4.6 ns follows, so the outputs are in high impedance within about 14.6 ns of ``ode`` falling.

Test modes
==========

=========  =============  ===========  ==============================================================
Mode       ``test_mode``  ``scan_en``  Clocks
=========  =============  ===========  ==============================================================
func       0              0            ``clk`` 100 MHz, ``c16i`` 16.384 MHz, ``sclk`` 20 MHz
shift      1              1            ``clk``, ``c16i`` and ``sclk`` at 20 MHz from the tester
bist       0              0            as func, with the BIST running on ``clk`` at 100 MHz
=========  =============  ===========  ==============================================================

There are eight scan chains. Chain ``n`` is scanned in on ``sti[n]`` and out on ``sto[n]``
(``n`` = 0 to 7). ``test_mode`` forces every clock gate open, holds the reset synchronizer outputs and
the ``cs_n`` clear inactive, and enables the eight scan-out pads (for ``k < 8``, ``sto[k]`` is driven by
``scan_out[k]`` with its enable at 1). A chain stays inside one clock domain, so no chain needs a clock
mux. The split follows the flop counts. We plan five chains on ``clk``, two on ``c16i`` and one on
``sclk``, and the scan step sets the final split from the synthesized flop counts. Flops are swapped and
stitched by place in the layout flow after global placement. Once the clock tree is built, each chain
is ordered again within itself, leaf by leaf and branch by branch in the order in which the chain
first reaches them, with a synchronizer's second stage kept behind its first and no chain ending on a
first stage. A shift simulation flushes every chain. No mode times a transition of ``scan_en``, so
the test program changes it only with the tester clocks stopped.

Five flops made from the spares are in no chain: ``armed``, ``cut``, the two stages of the applied
toggle's synchronizer and ``rst_n_request``. Their scan inputs stay tied, so they load their functional
data input in shift, and patterns must treat them as unscanned flops that keep their functional next
state in capture. The shift constraints time the hold of their data inputs, and leave out only the
chained scan flops, whose scan enable follows ``scan_en``.

Floorplan
=========

Size
----

==================================================  ==============
Item                                                Value
==================================================  ==============
Eight macros (about 0.264 mm2 each)                 2.11 mm2
Standard cells with scan, tree and repair           0.60 mm2
Core area at 52% utilization                        5.2 mm2
Core side                                           2.28 mm
Pad ring per side (pad 180 um, bond pad 70 um,      0.32 mm
seal ring offset 70 um)
Core ring and feed straps per side                  0.06 mm
Die side                                            3.05 mm
==================================================  ==============

The cell area was planned from an estimate (31,000 cells at about 19 um2 on average), and the die
was fixed from the first layouts at 0.60 mm2 of cells. Release 1.2 places 24,886 standard cells in
0.56 mm2 (sign-off's cell area, spare cells included), which is 50.8% of the core without the spare
cells and 51.0% with them. The rowless column gaps, the channel ends and the halo below the north
connection pair take about 0.29 mm2 of the core's rows, and the placement density of 0.50 in
Macros and channels sets how evenly global placement spreads the cells, not this utilization. The
longest side of the ring holds 25 pads of 80 um, 2.0 mm, plus two 180 um corners, 2.36 mm, so
utilization and not the ring sets the die, at 3.05 mm square.

Macros and channels
-------------------

The pins of both macro types are on one long edge.

* The four data banks form a 2x2 block in the north-west of the core, 1.45 mm wide and 0.89 mm high
  with an 80 um column gap and a 120 um channel. The north pair is placed R0 and the south pair MX,
  so their pins face the common horizontal channel. Each row holds one page. The receive writer and
  the port registers are placed in that channel, close to the west and north inputs.
* The four connection macros form a 2x2 block in the south-east, 1.68 mm wide and 0.93 mm high with a
  110 um column gap and a 260 um channel, arranged the same way, with the engine's connection stage
  and the register file's write path in their channel.
* The engine is placed in the band of about 0.3 mm between the two blocks. Bytes go on from there to
  the FIFOs along the east and south edges.

Each channel holds the macro pin registers (about 90 flops per macro) and the hold cells that the
SRAM inputs still need after their clocks are advanced (see SRAM clocks). The channel nets leave a
block along its channel and through its column gap, which is sized for them:

==========================  ======  ====================  ================================
Passage                     Size    Nets through it       Why
==========================  ======  ====================  ================================
Data bank column gap        80 um   about 140             about 2.7 vertical tracks per um
Data bank channel           120 um  about 240             pin registers and their nets
Connection column gap       110 um  about 190             about 2.7 vertical tracks per um
Connection channel          260 um  500 to 540            pin registers, read logic, engine
==========================  ======  ====================  ================================

The placement keeps the channels open for these cells:

* The macro placer adds no halo of its own, because its 40 um soft halo closed half of each channel
  and left the pin registers outside the blocks, 336 um from their pins.
* A 60 um halo below the north pair of connection macros keeps the read logic and the engine's
  connection stage off the top of that channel, where their nets turn into the gap.
* The column gaps have no rows over the block's full height, and the channel rows stop 30 um (data
  banks) and 40 um (connection memory) short of them.
* No cell is placed under a TopMetal1 strap in a channel, because the strap's via stack leaves about
  5 of 20 vertical tracks in its gcell.
* Global placement spreads cells to a density of 0.50, with a routing-congestion target of 0.75
  for its own estimate. This sets how evenly the cells spread, not the utilization, which stays at
  about 52% of the rows.

The figures above come from the placement trials in the layout quality record, which took every
pass of the global route, in the route step and in the routed repair, to no overflow.

Edges
-----

* Receive stream flops along the west and north edges, beside their pads.
* Transmit FIFOs and serializers along the east and south edges, with each output flop beside its pad.
* SPI, register file and BIST near the south-west corner, close to the SPI and test pins.

Spare cells
-----------

The core carries spare cells, so that a later logic fix can be made as a metal-only change. They are
not part of the function, and they are not in the synthesized netlist or its cell count (14,648). The
layout flow adds them after global placement and the scan stitch, in clusters of one fixed mix:

=======================  ======================  ===========
Kind                     Cell                    Per cluster
=======================  ======================  ===========
Scan flop                ``sg13g2_sdfrbpq_1``    2
NAND2                    ``sg13g2_nand2_1``      2
NOR2                     ``sg13g2_nor2_1``       2
Inverter                 ``sg13g2_inv_2``        2
Multiplexer              ``sg13g2_mux2_1``       1
AND-OR-invert            ``sg13g2_a21oi_1``      1
Buffer                   ``sg13g2_buf_2``        2
Tie low                  ``sg13g2_tielo``        4
=======================  ======================  ===========

* A cluster is 36 um wide and two rows high, and detailed placement legalizes it.
* Clusters stand on a 7 by 7 grid over the core, at each grid point where the rows are free over a
  cluster's width, and one more stands at the centroid of the flops of each unit under ``u_core``
  (a generate loop counts as one unit). Rows are cut around the macros and their 10 um keep-outs, and
  the column gaps and open corners have none, so no cluster lands on an SRAM, in a gap or in the pad
  ring.
* All inputs are tied low and all outputs are open. A tie cell drives at most eight inputs, because the
  library's default fanout limit of 8 holds for tie outputs as well. The flops have their clock, reset,
  scan enable and both data inputs low, so they sit in reset, never clock and are in no scan chain.
* Names begin with ``spare_``, for example ``spare_c07_nand2_0`` and its tie net ``spare_c07_low_0``.
  The layout and measurement checks that count cells, flops, clock pins, scan flops or power find them
  by this prefix and report them on a line of their own.
* The gates, buffers, tie cells and tie nets are dont_touch, so repair, buffer removal and the tree
  builder leave them alone. The flops are not, because a dont_touch flop stops the tree builder.
  ``make check-spares`` confirms in the database of each stage from placement on that all spare cells
  are still there, placed and tied.

``spare_cells.rpt`` in the flow's reports lists each cluster with its place and every spare cell. A
metal-only change reconnects the inputs of the spares it needs from their tie net to the new logic and
their outputs to the new loads, routes only the nets it touched, and keeps the base layers and every
other cell in place.

The 52% utilization that sizes the core counts the design's own cells, and the spares come on top.
In release 1.2, 37 clusters hold 592 spare cells, 20 clusters on the grid and 17 at units. The 444
spare gates and flops are 1.8% of the 24,886 placed standard cells without fill, 2.4% with their
148 tie cells, and they add 0.17% to the 50.8% utilization of the design's cells. Release 1.3 uses 4
spare gates. Release 1.4 gives two of them back and uses 75 gates and 4 flops. Release 1.5 gives 6
gates back and uses 25 gates and one flop, so 343 spare gates and flops remain.

Power grid
----------

The core is fed only from the four core supply pairs, one per side.

* A core ring and straps on TopMetal1 and TopMetal2.
* One strap from the ring to the core rail of each core supply pad, VDD on TopMetal2 and VSS on
  TopMetal1 where it passes under the VDD ring. The ring is joined to the pad ring nowhere else, and
  the IR analysis is fed at one point on each of these straps.
* Followpins on Metal1.
* Metal5 straps over the SRAMs, down to their Metal4 supply pins. Signals use Metal1 to Metal5, and
  Metal5 is used by the grid as well over the SRAMs.
* TopMetal2 lines wider than 5 um keep 5 um apart wherever they run side by side for over 50 um, in
  straps and ring alike (the PDK's rule TM2.bR). We check this on the final layout with our own script.

The static IR drop must stay within 2% per rail at 1.25 times full-load power. Drop is linear in
current, so this is 1.6% at the power of the full-load workload, which is the locked limit (19 mV on the
1.2 V supply).

Budgets
=======

Output budget
-------------

Stream outputs, ``c16o`` and ``fpo`` must switch, enable and disable within 12 ns of the C16I pin into
10 pF. With 1.5 ns of setup uncertainty, 10.5 ns is left for the path.

=====================================================  ===========
Part                                                   Delay (ns)
=====================================================  ===========
C16I insertion from the pin, pad included              3.5
Output flop clock to Q                                 0.5
Route to the pad                                       0.3
Tristate pad into 10 pF (enable 4.1 to 4.6)            4.6
Sum                                                    8.9
With 5% derate                                         9.35
Left of 10.5 ns                                        1.15
=====================================================  ===========

These are planning figures, and the sign-off output budget replaces them. A margin of about 1 ns leaves
no room for a long route, so output flops stay beside their pads. Both tristate pads list a
``max_capacitance`` below 10 pF, so their pad pins are listed under the sign-off configuration's macro
pins with that reason. The 30 mA pad gains only 0.15 ns and disables more slowly, so the 16 mA pad is
used.

Macro paths
-----------

Read data out of a macro arrives at about 7.6 ns plus 5% derate (estimate, SRAM Liberty model), so it
goes straight into a flop at the macro. Address, data and enable inputs need about 1.1 ns of setup, so
their registers may be placed up to about 1 mm away. The SRAM clocks lead their pin registers (see
SRAM clocks), which takes up to 0.55 ns at the fast corner, and more at the slow corner, from the input
paths and gives it to the read path. A buffered wire costs about 0.4 ns per mm at the slow corner, so
the cross-die legs of the pointer chase (connection entry to data bank) and the byte fan-out to the
FIFOs get a register stage only where placed timing asks for one.

Hold
----

The SRAM inputs need up to 0.48 ns of hold at the fast corner and up to 1.38 ns at the slow corner
(address, SRAM Liberty model), against about 0.2 ns and 0.35 ns of clock to output at the registers
that drive them. Each SRAM is therefore clocked ahead of its pin registers (see SRAM clocks), and
the rest is padded by hold repair.

Hold repair works to three margins:

* 0.05 ns on every path in the clock tree and global route steps, above the 0.05 ns hold uncertainty
  of each clock.
* 0.2 ns of hold uncertainty on the SRAM clock pins in the flow constraints, because the SRAM input
  paths read up to 0.15 ns shorter after extraction than in the repair's estimate.
* 0.05 ns on the extracted parasitics of the routed layout, where the last misses are padded. The
  SRAM clock pins go back to their clock's own uncertainty here.

``scan_en`` is held constant by case analysis in every mode, so the flow takes out its hold check,
which would only pad its buffer tree. The test program must therefore change ``scan_en`` only while
the tester clocks are stopped, at least one tester period away from any clock edge (see Test modes).

The scan chains are ordered leaf by leaf once the tree is built (see Test modes), so neighbours in
a chain mostly share a clock branch.

Stream inputs, FPI and MFI have 2 ns of input hold at the pin against up to 3.5 ns of C16I insertion,
so each of these 34 inputs needs about 1.4 ns of added delay before its first flop.

In release 1.2 hold repair added 1,769 cells: 1,056 on the SRAM inputs, 242 on the paths from the
ports, 110 on scan links and 361 on other register paths (``make cell-budget``). The channels and
the 52% utilization leave room for them.

SPI
---

SCLK is 50 ns. MOSI and ``cs_n`` arrive 20 ns after the rising edge, leaving 30 ns to the next rising
edge. MISO is launched on the rising edge, so it has the full period less the 22 ns output delay,
28 ns, for SCLK insertion, clock to Q and the pad. Launching on the falling edge would leave 3 ns, which
the pads cannot meet.

Power
-----

Standard-cell power at idle (clocks running, no stream enabled) must be at most 15% of full load, and at
quarter load (8 input streams, 8 output streams, 2,048 connections) at most 40%. The limits hold at the
slow corner (1.08 V, 125 C), with the final layout's parasitics and the activity of each testbench run.

Full load is every stream running, every channel connected with broadcast, random payload, and the
shadow page being written over SPI. Each figure comes from a separate testbench run on the final netlist
(the workload, the spread and the grouped quarter load, and idle).

* At idle the only switching is the free ``clk`` and C16I roots, the synchronizers, the frame timer and
  the register file's boundary logic. With the flops gated as in CLK gates and no memory access, the
  idle share is mostly the ungated clock tree.
* A quarter load spread one stream per group keeps all 16 C16I group gates open, all 8 word writes and
  all 8 connection reads per slot, so its fixed share is the largest. The per-stream gates under the
  group gates limit the stream flops and FIFO storage to the 8 enabled streams, and byte reads and
  FIFO writes fall to a quarter. The engine's back-to-back connection reads shorten its busy time to
  follow the work.
* A quarter load of two whole groups closes 6 of 8 group gates on each side and writes only 2 words per
  slot.

Metal-only revision
===================

Release 1.3 is a metal-only revision of release 1.2. It adds ``CONTROL.SWAP_CANCEL``, which withdraws
a pending connection page swap without a reset, and its ``ID`` reads 0x7511 (release 1.2: 0x7510). The
interface document gives the bit and the outcome wherever it meets another request. The base layers of
release 1.2 stay as they are, so the new logic is made from the spare cells.

Release 1.4 is a second metal-only revision, made on the release 1.3 layout, and its ``ID`` reads
0x7512 (release 1.3: 0x7511). It changes the frame pulse and multiframe handling, the point at which
the C16I side applies enables, the output enables after a shortened frame and the reset of the SRAM
control pin registers.

Release 1.5 is a third metal-only revision, made on the release 1.4 layout, and its ``ID`` reads
0x7513. It resets the flops that decide a connection memory write at a CLK edge, and it moves the
applied toggle's synchronizer and ``armed`` onto gated clocks. The sections above describe release
1.5, and the Brookite-TSI integration notes, sections Revision 1.4 and Revision 1.5, list the
differences that a line card sees.

Logic
-----

The release 1.3 change is confined to ``registers``. A ``CONTROL`` write with bit 3 set clears
``swap_pending`` at the end of its CLK cycle: its next state is the release 1.2 next state and not the
cancel. The boundary's page change uses the state held before the cycle, so a cancel in the cycle in
which the swap is applied does not stop it, and a ``SWAP`` in the same write as the cancel leaves none
pending. No refusal or sticky bit depends on the cancel. ``swap_pending`` is clocked by the register
file's clock gate (``u_file_gate``), whose enable holds in every cycle with a register write, so a write
with only bit 3 set clocks the flop and the gate needs no change. ``ID`` bit 0 becomes 1. No flop is
added, and only two registers get a new next state: ``swap_pending`` and bit 0 of the bridge's read data
register. No clock gate enable changes.

Release 1.4 changes ``frame_timer``, the serializer loads in ``brookite_core``, both SRAM wrappers and
``ID`` (bit 1 becomes 1 and bit 0 becomes 0). The frame timer gains two flops, ``armed`` and ``cut``,
and drives the serializers with ``tx_load_now`` and ``tx_blank_now``. In each SRAM wrapper the control
pin registers lose their asynchronous reset, and the port gate enables are forced on while ``rst_n`` is
low.

Release 1.5 changes ``registers``, ``spi_bridge``, ``mbist``, ``frame_timer`` and ``ID`` (bit 0 becomes
1). The register file gains the flop that makes ``rst_n_request``, its clock gate's enable also holds
while that flop differs from ``rst_n_clk`` or the applied toggle differs from its copy, and the copy's
two flops move onto the register file clock. The fill state, the connection address, the page select,
the pending swap, ``bist_start``, the bridge's ``register_write`` and the BIST engine take
``rst_n_request`` as their reset. ``armed`` moves onto the slot clock, where its next state no longer
needs the slot edge term.

Method
------

The release 1.2 RTL, constraints and flow scripts are frozen, so the build first makes the release 1.2
database again. The RTL, testbench and reference model changes are patches that the build applies to
copies. The ECO is then a stage on the release 1.2 final database:

1. The patched RTL is synthesized with the release synthesis script.
2. The patched netlist is compared with the release netlist register by register, clock gate
   enables included, and the registers whose next state differs are the changed cones.
3. Each changed cone is rewritten on nets of the layout. A net of the layout that is equal to a net of
   the cone, from the same registers and ports, is used as it is, and only the rest is new logic.
4. The new logic is mapped onto the spare kinds (NAND2, NOR2, inverter, multiplexer, AND-OR-invert,
   buffer), and the cells are taken from the clusters nearest to the pins that they connect, one
   cone's cells from one cluster where it has them. The patch drives the first net of any buffer or
   delay chain ahead of a changed register, so the hold cells of release 1.2 stay in the path.
5. The spares' inputs move from their tie nets to the cone's nets, and each changed register's data
   pin moves to the new output. Only the nets touched are routed again. No cell is added, moved,
   resized or removed, and the clock tree and power grid stay as they are. The GDS is sealed and
   filled again, and every layer below Metal1, TopMetal1, TopMetal2 and their vias are compared with
   the release 1.2 GDS, which must match exactly.

A cone that needs a kind or a flop that no cluster offers would need a base-layer change, and the
revision record would list it. None did: release 1.3 is made with two inverters and two AND-OR-inverts
from the clusters beside the register file, and 14 nets routed again. The revision has its own
sign-off configuration with the same limits and a frozen table against the release 1.2 database, and
the project's own checks run on it too.

Release 1.4 is made on the release 1.3 layout. Its patch plan is written against the release 1.3
netlist and, before it is applied, is proved point by point equal to the revised
synthesis at every changed compare point and equal to the release 1.3 layout at every other point it
reaches. The new logic takes 75 spare gates (23 NAND2, 8 NOR2, 29 inverters, 6 multiplexers, one
AND-OR-invert and 8 buffers) and 4 spare flops, rewired on the lower metals of the release 1.3 layout.
Four of the multiplexers, with both data inputs joined, are delay cells that keep hold between the
applied toggle's synchronizer, on the early free root, and the register file's delayed gated tree.
No cell is added, moved or resized.

* The flops ``armed`` and ``cut`` take their clock and reset from existing C16I leaf and reset nets,
  and the two synchronizer stages of the applied toggle from the free CLK root net of the bridge's
  synchronizers. The two trees gain two sinks each, which the sign-off configuration of release 1.4
  lists as its only frozen exceptions.
* Spare inverters with their inputs left on the tie-low nets hold the reset pins of the SRAM control
  pin registers inactive.
* ``ID`` bit 0 takes its release 1.2 next state again, so the inverter and AND-OR-invert that release
  1.3 used for it go back to their tie nets.
* The Activ and GatPoly fill is taken from the release 1.3 GDS, and only the metal fill is made
  again, since the fill step keeps base-layer fill clear of every instance, the new wires' vias
  included.

Release 1.5 is made on the release 1.4 layout in the same way. Its plan names the release 1.4 spare
flops by their layout names, and it is proved equal to the revised synthesis at 98 changed compare
points and equal to the release 1.4 layout at the 986 other points it reaches. The new logic takes 25
spare gates (one NAND2, 2 NOR2, 3 inverters, 2 AND-OR-inverts and 17 buffers) and one spare flop, and 6
gates that release 1.4 used go back to their tie nets. No cell is added, moved or resized.

* ``rst_n_request`` is a spare flop on a leaf of the register file clock, beside the register file. It
  takes its data from a leaf of the ``rst_n_clk`` tree there, so the tree's root keeps its load, and
  12 buffers carry it to the 89 reset pins that leave that tree. A spare inverter on the tie-low net
  holds its own reset pin inactive.
* The applied toggle's synchronizer stages move to a leaf of the register file clock and ``armed`` to a
  leaf of the slot clock, and four buffers pad the first stage's data input for hold in shift, where
  ``c16i`` and ``clk`` are timed together. With ``rst_n_request`` these are the four frozen exceptions
  of the sign-off configuration of release 1.5.
* The 35 serializer load pins go back to their release 1.3 branches of the slot tree, whose two branch
  drivers now take the load strobe, and the inverter and four buffers that release 1.4 added for them,
  and ``armed``'s next-state multiplexer, go back to their tie nets.
* Two inputs of the count decode that cuts the serializers after an FPI off the cadence now come from
  the count flops beside it instead of decoded nets on the far side of the frame timer. Their value
  while ``fpi_q`` is set is masked by the bit 0 term.

Verification
============

The reference model (``model/brookite_model.py``) is a pin-level cycle model in C16I edges, written
from this specification before the RTL, with its own tests. The testbench is self-checking and is
written from this specification and the interface document by someone other than the RTL's author. Its
workload run loads every connection by block fill and block writes, swaps pages at a multiframe, runs
full load over at least three frames and prints ``FIGURE bytes_per_frame N``, the fewest correct output
bytes in any complete frame (8,192 at full load). The other runs cover quarter load spread and grouped,
idle, both delay modes at the slot-255 and slot-0 edges and at exactly 3 slots with bit delays 0 and 7,
swap with writes pending, each reset alone and together, BIST on good macros and on the fail path, SPI
timing and ``ode`` with clocks stopped. The FIFO pointer sequence is checked at every depth from 2 to 8
by a unit test, because the top-level testbench cannot override parameters.

The project's four-state reset check starts each release's RTL and layout netlist from an unknown
state three times: with C16I running through the reset, and with C16I held low or high through it
and started 1.7 us after the release. Release 1.5's bench entries also run with the CLK period 200 ppm
short and 200 ppm long (``make eco3-tolerance``), the two ends of the clock ratio that a 100 ppm
tolerance on each clock allows. A probe bound into that testbench (``make eco3-register-timing``)
checks over the same entries where ``STREAMS_ACTIVE`` clears, when a read takes its value and that
``BIST_RESULT`` reads 0 during a run, as the interface document gives them.

RTL assertions cover what the testbench cannot reach:

* ``data_memory``: port A and port B never address the same word in one cycle.
* ``fifo_pointer``: no FIFO is empty at a load, and the write pointer never advances while full.
* ``rx_writer``: every word written equals the slot register lanes of that group captured on that
  strobe.
* ``tx_engine``: ``slot_done`` within 46 cycles of the strobe, no data read before ``write_done``, and
  no connection word returned over one not yet decoded.

Each revision's testbench is the release testbench with a patch. The release 1.3 patch reads ``ID`` as
0x7511, its register model takes ``SWAP_CANCEL``, and two runs are added, each after a short release run
in the same simulation because the sign-off bench check takes at most twelve runs. The swap cancel run
shortens the frames with early FPI pulses, finds the boundary's CLK cycle with a lone ``SWAP``, and then
moves a cancel, a ``SWAP`` with a cancel and a ``CONN_DATA`` write over the CLK cycles around it,
checking one outcome at each step and the page seen on the streams. It also covers each case of the
interface document that meets a cancel, after each reset and during BIST. The second run compares the
RTL with the patched reference model on a random command stream that holds cancels
(``tests/cases/crosscheck_cancel_*.hex``, written by ``make eco-crosscheck-vectors``). ``make
eco-mutants`` plants eight faults in the new logic, and each must fail the patched testbench.

The release 1.4 patch reads ``ID`` as 0x7512 and adds five runs, each from a reset of its own after a
release run in the same simulation:

* an FPI on a slot edge of the free count and one at count 23, each of which must be edge 0 and
  nothing more, with no FPO at the FPI's edge
* enables latched at a boundary that reach the C16I side across an FPI at edges 9 to 21 of that
  frame, with every channel carrying its slot number
* pads off from an FPI off the cadence through its edge 22, with OE clear on a few slots around the
  frame wrap, and an FPI on the cadence that changes nothing
* frames started by the free count, in which a pending swap waits for the next FPI with MFI
* resets that fall in a fill and in each CLK cycle after a ``CONN_DATA`` write, after which every
  connection word must be whole, either as it was or as written

A monitor fails any change of an SRAM control pin outside the time step of a rising edge of that
macro's clock. The patched reference model follows the same changes.

The release 1.5 patch reads ``ID`` as 0x7513 and adds no run, because the sign-off bench stays at the
pins and a reset's skew inside the chip cannot be set from there. Three checks of the project's own
cover the change:

* The SRAM control pin bench (``make sram-pins-check``) lets ``rst_n`` fall 0.1 or 0.4 ns before a CLK
  edge in a fill or a ``CONN_DATA`` write and holds one write request flop (``fill_busy``, with or
  without ``active_page``, or ``register_write``) at its value for 0.3 ns after its own reset net falls.
  Every word of the four connection macros must then be as it was or as written, and the page that was
  active before the reset untouched. Release 1.4 fails it.
* ``make eco3-request-reset`` follows the fan-in of the connection macros' write enable, data, mask,
  address and MEN registers in the revised synthesis and in the layout netlist, and fails if a flop in
  it clears from the asynchronous ``rst_n_clk``, the engine's read request excepted.
* ``make measure-eco3-request-timing`` times, at every corner, the clear from ``rst_n_request`` through
  the request flops' RESET_B to Q arcs to those registers, which the timer leaves out unless asked.

``make eco3-mutants`` plants faults in the new logic, each of which must fail the synthesized check,
the bench entries, the SRAM control pin bench or the four-state reset check.

The block's main job is a fixed time-division schedule, not a coherence, ordering or replay protocol,
so no protocol model is made. The schedule's invariants are checked by the reference model and by these
assertions.
