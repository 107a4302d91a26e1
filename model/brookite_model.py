"""Reference model of the Brookite-TSI switch as seen at its pins, one step per C16I rising edge.

Edges are counted from the edge that samples FPI high (edge 0 of an input frame). Bit k (MSB first) of
input slot s of stream i is sampled at edge 8s + k + b(i). Bit k of output slot j is launched at edge
8j + k + 23 and sampled by a receiver at edge 8j + k + 24, so output frame F starts 3 slots after input
frame F. FPO is launched high at edge 23 and low at edge 24.

Usage::

    model = BrookiteModel()
    model.set_tx_enables(1 << 3)
    model.write_entry(stream=3, slot=0, value=make_entry(source_stream=1, source_slot=255, constant=True))
    model.request_swap()                              # shadow page becomes active at the next MFI frame
    sto, fpo = model.step(sti_word, fpi=1, mfi=1)    # values a receiver samples at this edge
    byte, oe = model.expected_output(frame=2, slot=0, stream=3)

Pin values are '0', '1', 'z' (pad disabled) and 'x' (defined by no rule, for example a byte of a
disabled input stream or an entry after BIST). Byte values are integers or None for unknown.

Register writes go either through the named methods or through write_register(address, value), which
applies the register map of the interface document (CONTROL bits in the order CLEAR, FILL_START, SWAP,
BIST_START). Every method returns True when the request was accepted and False when it was refused,
and a refusal sets the sticky WRITE_REFUSED or BIST_REFUSED bit as the hardware does.

The model acts on a request at once, between two step() calls. The hardware takes the engine frame
boundary a few CLK cycles after edge 7 and finishes a fill about FILL_EDGES edges after it starts, so a
testbench keeps its register writes more than two C16I periods away from edge 7 of a frame and from
the end of a fill, where the order would be decided by a synchronizer.
"""

FRAME_EDGES = 2048
SLOTS = 256
STREAMS = 32
OUTPUT_EDGE = 23                # launch edge of bit 0 of output slot 0
BOUNDARY_EDGE = 7               # slot edge that captures input slot 255 of the previous frame
FILL_EDGES = 336                # 2048 word writes of 10 ns, plus the command crossing
ALL_STREAMS = (1 << STREAMS) - 1

ENTRY_OE = 1 << 15
ENTRY_MESSAGE = 1 << 14
ENTRY_CONSTANT = 1 << 13

# REGISTER MAP
ID = 0x00
CONTROL = 0x01
STATUS = 0x02
BIST_RESULT = 0x03
BIST_CONFIG = 0x04
RX_ENABLE_L = 0x08
RX_ENABLE_H = 0x09
TX_ENABLE_L = 0x0A
TX_ENABLE_H = 0x0B
BIT_DELAY_0 = 0x10
CONN_ADDR = 0x20
CONN_DATA = 0x21
FILL_DATA = 0x22
FILL_MODE = 0x23

ID_VALUE = 0x7510

CONTROL_SWAP = 1 << 0
CONTROL_BIST_START = 1 << 1
CONTROL_FILL_START = 1 << 2
CONTROL_CLEAR = 1 << 8

STATUS_SWAP_PENDING = 1 << 0
STATUS_ACTIVE_PAGE = 1 << 1
STATUS_FILL_BUSY = 1 << 2
STATUS_BIST_BUSY = 1 << 3
STATUS_BIST_DONE = 1 << 4
STATUS_BIST_REFUSED = 1 << 5
STATUS_WRITE_REFUSED = 1 << 6
STATUS_STREAMS_ACTIVE = 1 << 7


# ENTRY AND SCHEDULE RULES

def make_entry(source_stream=0, source_slot=0, oe=True, constant=False, message=None):
    """Connection entry: [15] OE, [14] message mode, [13] constant delay, [12:8] stream, [7:0] slot or byte."""
    value = ENTRY_OE if oe else 0
    if message is not None:
        return value | ENTRY_MESSAGE | (message & 0xFF)
    if constant:
        value |= ENTRY_CONSTANT
    return value | (source_stream & 0x1F) << 8 | (source_slot & 0xFF)


def fill_entry(fill_data, fill_mode, stream, slot):
    """Entry that a block fill writes for output stream `stream`, output slot `slot`."""
    value = fill_data & 0xFFFF
    if fill_mode & 1:
        value ^= stream << 8
    if fill_mode & 2:
        value ^= slot
    return value


def source_frame(frame, slot, source_slot, bit_delay, constant):
    """Input frame whose byte leaves in output slot `slot` of output frame `frame`."""
    if constant:
        return frame - 1
    if slot >= source_slot + 1 and (bit_delay == 0 or slot >= source_slot + 2):
        return frame
    if slot == 0 and source_slot == SLOTS - 1 and bit_delay > 0:
        return frame - 2
    return frame - 1


def sti_word(byte_of, bit_delays, frame, edge):
    """Input bits for one edge as an integer (bit i = stream i).

    byte_of(stream, slot, frame) gives the byte sent, or None for an idle stream (sent as 0).
    """
    word = 0
    for stream in range(STREAMS):
        position = edge - bit_delays[stream]
        source = frame
        if position < 0:
            position += FRAME_EDGES
            source -= 1
        byte = byte_of(stream, position >> 3, source)
        if byte and (byte >> (7 - (position & 7))) & 1:
            word |= 1 << stream
    return word


class BrookiteModel:
    """Pin-level cycle model of the whole switch in C16I edges."""

    def __init__(self, history=16):
        self.history = history
        self.pages = [[None] * (STREAMS * SLOTS) for _ in range(2)]
        self.reset()

    # RESET

    def reset(self):
        """rst_n asserted and released with both clocks running. Memory contents are kept."""
        self.bit_delay = [0] * STREAMS
        self.requested_rx = 0
        self.requested_tx = 0
        self.applied_rx = 0
        self.applied_tx = 0
        self.active_page = 0
        self.swap_pending = False
        self.fill_until = -1
        self.bist_busy = False
        self.bist_done = False
        self.bist_refused = False
        self.write_refused = False
        self.bist_config = 0
        self.bist_inject = 0
        self.bist_result = 0
        self.conn_addr = 0
        self.fill_data = 0
        self.fill_mode = 0

        self.time = -1                  # index of the last edge stepped
        self.frame = None               # input frame of the last edge, None before the first FPI
        self.edge = 0                   # edge number within that frame
        self.frame_start = {}
        self.multiframe = {}
        self.last_mfi = False
        self.applied = {}               # output frame -> (rx, tx) latched at its boundary
        self.frame_page = {}            # output frame -> active page at its boundary
        self.inputs = {}                # input frame -> per stream list of 256 raw bytes
        self.outputs = {}               # output frame -> per slot list of (oe, byte) per stream
        self.schedule_errors = []

        self.rx_shift = [0] * STREAMS
        self.rx_unknown = [False] * STREAMS
        self.tx_byte = [None] * STREAMS
        self.tx_oe = [0] * STREAMS
        self.sto = ['z'] * STREAMS
        self.fpo = 'x'
        self.c16i_active = [0, 0]       # C16I-side enables (rx | tx) at the last two edges

    # CONFIGURATION REQUESTS

    @property
    def fill_busy(self):
        return self.time < self.fill_until

    def _refuse_write(self):
        self.write_refused = True
        return False

    def set_bit_delay(self, stream, delay):
        """Refused while the stream's requested or applied rx enable is set."""
        if (self.requested_rx | self.applied_rx) >> stream & 1:
            return self._refuse_write()
        self.bit_delay[stream] = delay & 7
        return True

    def set_rx_enables(self, mask):
        if self.bist_busy:
            return self._refuse_write()
        self.requested_rx = mask & ALL_STREAMS
        return True

    def set_tx_enables(self, mask):
        if self.bist_busy:
            return self._refuse_write()
        self.requested_tx = mask & ALL_STREAMS
        return True

    def _shadow_writable(self):
        return not (self.swap_pending or self.fill_busy or self.bist_busy)

    def write_entry(self, stream, slot, value):
        """One entry into the shadow page (CONN_DATA at an explicit address)."""
        if not self._shadow_writable():
            return self._refuse_write()
        self.pages[1 - self.active_page][stream * SLOTS + slot] = value & 0xFFFF
        return True

    def fill(self, data=None, mode=None):
        """Block fill of the whole shadow page. FILL_DATA and FILL_MODE are taken at the start."""
        if data is not None:
            self.fill_data = data & 0xFFFF
        if mode is not None:
            self.fill_mode = mode & 3
        if not self._shadow_writable():
            return self._refuse_write()
        page = self.pages[1 - self.active_page]
        for stream in range(STREAMS):
            for slot in range(SLOTS):
                page[stream * SLOTS + slot] = fill_entry(self.fill_data, self.fill_mode, stream, slot)
        self.fill_until = self.time + FILL_EDGES
        return True

    def request_swap(self):
        """Refused while BIST runs. A request while one is pending changes nothing."""
        if self.bist_busy:
            return self._refuse_write()
        self.swap_pending = True
        return True

    def streams_active(self):
        return bool(self.applied_rx | self.applied_tx | self.c16i_active[0] | self.c16i_active[1])

    def start_bist(self, config=None):
        """Refused unless every requested and applied enable is clear and nothing is pending."""
        if config is not None:
            self.bist_config = config & 0xF
        quiet = not (self.requested_rx | self.requested_tx or self.streams_active()
                     or self.fill_busy or self.swap_pending or self.bist_busy)
        if not quiet:
            self.bist_refused = True
            return False
        self.bist_busy = True
        self.bist_done = False
        self.bist_inject = self.bist_config
        return True

    def finish_bist(self):
        """End of a BIST run, called when the hardware shows BIST_DONE. Both pages are lost."""
        self.bist_busy = False
        self.bist_done = True
        self.bist_result = self.expected_bist_result(self.bist_inject)
        for page in self.pages:
            page[:] = [None] * len(page)

    @staticmethod
    def expected_bist_result(config):
        """Pass bits of good macros, with the injected macro failing when INJECT is set."""
        if config & 8:
            return 0xFF & ~(1 << (config & 7))
        return 0xFF

    def clear_sticky(self):
        self.bist_refused = False
        self.write_refused = False

    # REGISTER INTERFACE

    def status(self):
        value = 0
        if self.swap_pending:
            value |= STATUS_SWAP_PENDING
        if self.active_page:
            value |= STATUS_ACTIVE_PAGE
        if self.fill_busy:
            value |= STATUS_FILL_BUSY
        if self.bist_busy:
            value |= STATUS_BIST_BUSY
        if self.bist_done:
            value |= STATUS_BIST_DONE
        if self.bist_refused:
            value |= STATUS_BIST_REFUSED
        if self.write_refused:
            value |= STATUS_WRITE_REFUSED
        if self.streams_active():
            value |= STATUS_STREAMS_ACTIVE
        return value

    def read_register(self, address):
        if address == ID:
            return ID_VALUE
        if address == STATUS:
            return self.status()
        if address == BIST_RESULT:
            return self.bist_result if self.bist_done else 0
        if address == BIST_CONFIG:
            return self.bist_config
        if address in (RX_ENABLE_L, RX_ENABLE_H):
            return self.requested_rx >> (16 * (address - RX_ENABLE_L)) & 0xFFFF
        if address in (TX_ENABLE_L, TX_ENABLE_H):
            return self.requested_tx >> (16 * (address - TX_ENABLE_L)) & 0xFFFF
        if BIT_DELAY_0 <= address < BIT_DELAY_0 + 8:
            first = 4 * (address - BIT_DELAY_0)
            return sum(self.bit_delay[first + m] << (4 * m) for m in range(4))
        if address == CONN_ADDR:
            return self.conn_addr
        if address == FILL_DATA:
            return self.fill_data
        if address == FILL_MODE:
            return self.fill_mode
        return 0

    def write_register(self, address, value):
        value &= 0xFFFF
        if address == CONTROL:
            if value & CONTROL_CLEAR:
                self.clear_sticky()
            if value & CONTROL_FILL_START:
                self.fill()
            if value & CONTROL_SWAP:
                self.request_swap()
            if value & CONTROL_BIST_START:
                self.start_bist()
        elif address == BIST_CONFIG:
            self.bist_config = value & 0xF
        elif address in (RX_ENABLE_L, RX_ENABLE_H):
            shift = 16 * (address - RX_ENABLE_L)
            self.set_rx_enables(self.requested_rx & ~(0xFFFF << shift) | value << shift)
        elif address in (TX_ENABLE_L, TX_ENABLE_H):
            shift = 16 * (address - TX_ENABLE_L)
            self.set_tx_enables(self.requested_tx & ~(0xFFFF << shift) | value << shift)
        elif BIT_DELAY_0 <= address < BIT_DELAY_0 + 8:
            first = 4 * (address - BIT_DELAY_0)
            for m in range(4):
                self.set_bit_delay(first + m, value >> (4 * m) & 7)
        elif address == CONN_ADDR:
            self.conn_addr = value & 0x1FFF
        elif address == CONN_DATA:
            # The address advances only on an accepted write, so a refused one can be repeated
            if self.write_entry(self.conn_addr >> 8, self.conn_addr & 0xFF, value):
                self.conn_addr = (self.conn_addr + 1) & 0x1FFF
        elif address == FILL_DATA:
            self.fill_data = value
        elif address == FILL_MODE:
            self.fill_mode = value & 3

    # BYTE-LEVEL RESULTS

    def applied_enables(self, frame):
        """(rx, tx) enables latched at the boundary of output frame `frame`."""
        return self.applied.get(frame, (0, 0))

    def input_byte(self, stream, slot, frame):
        """Byte of input slot `slot` of frame `frame` as stored, or None where no rule defines it.

        A byte is defined when its stream was applied at the boundaries of frames frame - 1 and frame,
        and for slot 255 also at the boundary of frame + 1, whose strobe writes that slot.
        """
        record = self.inputs.get(frame)
        if record is None:
            return None
        needed = [frame - 1, frame]
        if slot == SLOTS - 1:
            needed.append(frame + 1)
        for boundary in needed:
            if not self.applied_enables(boundary)[0] >> stream & 1:
                return None
        return record[stream][slot]

    def expected_output(self, frame, slot, stream):
        """(byte, oe) of output stream `stream` in output slot `slot` of output frame `frame`.

        oe is 1, 0 or None. The byte is None where it is unknown or the pad is not driven.
        Raises LookupError for a slot that the engine has not prepared yet.
        """
        table = self.outputs.get(frame)
        if table is None or table[slot] is None:
            raise LookupError(f'output frame {frame} slot {slot} not prepared')
        oe, byte = table[slot][stream]
        return (byte if oe else None), oe

    # EDGE STEP

    def step(self, sti, fpi=0, mfi=0, ode=1):
        """Advance one C16I rising edge with the values sampled there.

        sti is an integer (bit i = stream i) or a sequence of 32 bits, where None or 'x' marks an
        unknown bit. Returns (sto, fpo): the 32 stream values and FPO as a receiver samples them at
        this edge, each '0', '1', 'z' or 'x'. ode is the level of the ode pin at the edge.
        """
        if ode:
            sampled = list(self.sto)
            fpo = self.fpo
        else:
            sampled = ['z'] * STREAMS
            fpo = 'z'

        self.time += 1
        self._count(bool(fpi), bool(mfi))
        if self.frame is not None:
            self._sample(sti)
            if self.edge & 7 == 7:
                if self.edge == BOUNDARY_EDGE:
                    self._boundary(self.frame)
                self._prepare(self.frame, (self.edge - 7) >> 3)
            self._launch()
        return sampled, fpo

    def _count(self, fpi, mfi):
        if fpi:
            self.last_mfi = mfi
            self._start_frame(0 if self.frame is None else self.frame + 1)
            return
        if self.frame is None:
            return
        self.edge += 1
        if self.edge == FRAME_EDGES:
            self._start_frame(self.frame + 1)

    def _start_frame(self, frame):
        self.frame = frame
        self.edge = 0
        self.frame_start[frame] = self.time
        self.multiframe[frame] = self.last_mfi
        self.inputs[frame] = [[None] * SLOTS for _ in range(STREAMS)]
        for old in [n for n in self.inputs if n < frame - 4]:
            del self.inputs[old]
        for old in [n for n in self.outputs if n < frame - self.history]:
            del self.outputs[old]

    def _sample(self, sti):
        if isinstance(sti, int):
            bits = [sti >> stream & 1 for stream in range(STREAMS)]
        else:
            bits = [bit if bit in (0, 1) else (int(bit) if bit in ('0', '1') else None) for bit in sti]
        for stream in range(STREAMS):
            position = self.edge - self.bit_delay[stream]
            frame = self.frame
            if position < 0:
                position += FRAME_EDGES
                frame -= 1
            bit_number = position & 7
            if bit_number == 0:
                self.rx_shift[stream] = 0
                self.rx_unknown[stream] = False
            bit = bits[stream]
            if bit is None:
                self.rx_unknown[stream] = True
                bit = 0
            self.rx_shift[stream] = (self.rx_shift[stream] << 1 | bit) & 0xFF
            if bit_number == 7 and frame in self.inputs:
                byte = None if self.rx_unknown[stream] else self.rx_shift[stream]
                self.inputs[frame][stream][position >> 3] = byte

    def _boundary(self, frame):
        if self.swap_pending and self.multiframe[frame] and not self.fill_busy:
            self.active_page ^= 1
            self.swap_pending = False
        if not self.bist_busy:
            self.applied_rx = self.requested_rx
            self.applied_tx = self.requested_tx
        self.applied[frame] = (self.applied_rx, self.applied_tx)
        self.frame_page[frame] = self.active_page

    def _prepare(self, frame, slot):
        if slot == 0:
            self.outputs[frame] = [None] * SLOTS
        table = self.outputs.get(frame)
        if table is None:
            return
        tx = self.applied_enables(frame)[1]
        entries = self.pages[self.frame_page[frame]]
        row = []
        for stream in range(STREAMS):
            if not tx >> stream & 1:
                row.append((0, None))
                continue
            entry = entries[stream * SLOTS + slot]
            if entry is None:
                row.append((None, None))
                continue
            oe = entry >> 15 & 1
            if entry & ENTRY_MESSAGE:
                row.append((oe, entry & 0xFF))
            elif not oe:
                row.append((0, 0))
            else:
                source = entry >> 8 & 0x1F
                source_slot = entry & 0xFF
                read_frame = source_frame(frame, slot, source_slot, self.bit_delay[source],
                                          entry & ENTRY_CONSTANT)
                self._check_stored(source, source_slot, read_frame)
                row.append((1, self.input_byte(source, source_slot, read_frame)))
        table[slot] = row

    def _written_time(self, slot, frame):
        if slot == SLOTS - 1:
            start = self.frame_start.get(frame + 1)
            return None if start is None else start + BOUNDARY_EDGE
        start = self.frame_start.get(frame)
        return None if start is None else start + 8 * slot + 15

    def _check_stored(self, stream, slot, frame):
        # The byte must be written on an earlier strobe (or earlier on this one) and not yet overwritten
        if frame not in self.frame_start:
            return
        written = self._written_time(slot, frame)
        overwritten = self._written_time(slot, frame + 2)
        if written is None or written > self.time:
            self.schedule_errors.append(('not written', stream, slot, frame, self.time))
        elif overwritten is not None and overwritten <= self.time:
            self.schedule_errors.append(('overwritten', stream, slot, frame, self.time))

    def _launch(self):
        edge = self.edge
        if edge & 7 == 7:
            slot = ((edge - OUTPUT_EDGE) >> 3) % SLOTS
            frame = self.frame if edge >= OUTPUT_EDGE else self.frame - 1
            table = self.outputs.get(frame)
            row = table[slot] if table is not None else None
            for stream in range(STREAMS):
                oe, byte = row[stream] if row is not None else (0, None)
                self.tx_oe[stream] = oe
                self.tx_byte[stream] = byte
        bit_number = (edge + 1) & 7
        for stream in range(STREAMS):
            oe = self.tx_oe[stream]
            byte = self.tx_byte[stream]
            if oe == 0:
                self.sto[stream] = 'z'
            elif oe is None or byte is None:
                self.sto[stream] = 'x'
            else:
                self.sto[stream] = '1' if byte >> (7 - bit_number) & 1 else '0'

        self.fpo = '1' if edge == OUTPUT_EDGE else '0'

        rx, tx = self.applied_enables(self.frame if edge >= OUTPUT_EDGE else self.frame - 1)
        self.c16i_active = [rx | tx, self.c16i_active[0]]
