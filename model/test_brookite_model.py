import random
import time

import pytest

from model.brookite_model import (
    BIT_DELAY_0, BIST_CONFIG, BIST_RESULT, CONN_ADDR, CONN_DATA, CONTROL, CONTROL_BIST_START, CONTROL_CLEAR,
    CONTROL_FILL_START, CONTROL_SWAP, ENTRY_MESSAGE, ENTRY_OE, FILL_DATA, FILL_EDGES, FILL_MODE, FRAME_EDGES, ID,
    ID_VALUE, RX_ENABLE_L, SLOTS, STATUS, STATUS_ACTIVE_PAGE, STATUS_BIST_BUSY, STATUS_BIST_DONE,
    STATUS_BIST_REFUSED, STATUS_FILL_BUSY, STATUS_SWAP_PENDING, STATUS_WRITE_REFUSED, STREAMS, TX_ENABLE_L,
    BrookiteModel, fill_entry, make_entry, source_frame, sti_word)


def payload(stream, slot, frame):
    return (stream * 37 + slot * 11 + frame * 101) & 0xFF


def run(model, frames, byte_of=payload, mfi_frames=(0,), actions=None, watch=range(STREAMS), ode_low=()):
    """Step whole frames from a first FPI and return the sampled output slots.

    Keys are (output frame, slot, stream), values a byte, 'z' or 'x'. actions maps (frame, edge) to a
    callable that runs before that edge is stepped.
    """
    actions = actions or {}
    collected = {}
    fpo_high = []
    for count in range(frames * FRAME_EDGES + 24):
        frame, edge = divmod(count, FRAME_EDGES)
        if (frame, edge) in actions:
            actions[(frame, edge)](model)
        word = sti_word(byte_of, model.bit_delay, frame, edge)
        sto, fpo = model.step(word, fpi=edge == 0, mfi=edge == 0 and frame in mfi_frames,
                              ode=(frame, edge) not in ode_low)
        assert (model.frame, model.edge) == (frame, edge)
        if fpo == '1':
            fpo_high.append((frame, edge))
        position = edge - 24
        out_frame = frame
        if position < 0:
            position += FRAME_EDGES
            out_frame -= 1
        slot = position >> 3
        for stream in watch:
            collected.setdefault((out_frame, slot, stream), []).append(sto[stream])
    result = {}
    for key, bits in collected.items():
        if len(bits) != 8:
            continue
        text = ''.join(bits)
        if set(text) <= {'0', '1'}:
            result[key] = int(text, 2)
        elif text == 'z' * 8:
            result[key] = 'z'
        else:
            result[key] = 'x' if 'z' not in text else text
    model.fpo_high = fpo_high
    return result


def loaded_model(entries, rx=0, tx=0, delays=None):
    """Model with entries in the shadow page and a swap pending, so they are active from output frame 0."""
    model = BrookiteModel()
    for stream, delay in (delays or {}).items():
        assert model.set_bit_delay(stream, delay)
    for (stream, slot), value in entries.items():
        assert model.write_entry(stream, slot, value)
    assert model.request_swap()
    model.set_rx_enables(rx)
    model.set_tx_enables(tx)
    return model


# SCHEDULE RULES

def arrival_eighths(slot, bit_delay):
    return 8 * slot + 8 + bit_delay


@pytest.mark.parametrize('bit_delay', range(8))
def test_minimum_delay_is_first_slot_three_slots_after_arrival(bit_delay):
    frame = 10
    for slot in range(SLOTS):
        for source_slot in range(SLOTS):
            chosen = source_frame(frame, slot, source_slot, bit_delay, False)
            # Output slot j of frame F is on the pins from 8j + 24 edges after input frame F starts
            def gap(read):
                return (frame - read) * FRAME_EDGES + 8 * slot + 24 - arrival_eighths(source_slot, bit_delay)
            assert gap(chosen) >= 24
            assert chosen == frame or gap(chosen + 1) < 24


def test_constant_delay_rule():
    for slot in (0, 1, 128, 255):
        for source_slot in (0, 254, 255):
            for bit_delay in (0, 7):
                assert source_frame(5, slot, source_slot, bit_delay, True) == 4


def test_fill_entry_xor_rules():
    assert fill_entry(0x8123, 0, 7, 9) == 0x8123
    assert fill_entry(0x8123, 1, 7, 9) == 0x8123 ^ 0x0700
    assert fill_entry(0x8123, 2, 7, 9) == 0x8123 ^ 0x0009
    assert fill_entry(0x8000, 3, 31, 255) == 0x9FFF


# CONSTANT AND MINIMUM DELAY AT THE PINS

def test_constant_delay_lands_in_next_frame():
    delays = {0: 0, 1: 7, 2: 3}
    entries = {
        (0, 0): make_entry(1, 255, constant=True),
        (1, 255): make_entry(0, 0, constant=True),
        (2, 10): make_entry(2, 200, constant=True),
        (3, 0): make_entry(0, 255, constant=True),
    }
    model = loaded_model(entries, rx=0b111, tx=0b1111, delays=delays)
    sampled = run(model, 4, watch=range(4))
    for frame in (2, 3):
        assert sampled[(frame, 0, 0)] == payload(1, 255, frame - 1)
        assert sampled[(frame, 255, 1)] == payload(0, 0, frame - 1)
        assert sampled[(frame, 10, 2)] == payload(2, 200, frame - 1)
        assert sampled[(frame, 0, 3)] == payload(0, 255, frame - 1)
        assert model.expected_output(frame, 0, 0) == (payload(1, 255, frame - 1), 1)
    assert model.schedule_errors == []


def test_minimum_delay_edges():
    delays = {0: 0, 1: 7}
    entries = {
        (0, 0): make_entry(0, 255),      # b = 0 at the frame wrap: previous frame
        (1, 0): make_entry(1, 255),      # b = 7 at the frame wrap: two frames back, same page
        (2, 6): make_entry(0, 5),        # b = 0, exactly 3 slots: same frame
        (3, 6): make_entry(1, 5),        # b = 7, one slot short: previous frame
        (4, 7): make_entry(1, 5),        # b = 7, next slot: same frame
        (5, 5): make_entry(0, 5),        # own slot: previous frame
        (6, 255): make_entry(1, 0),      # far ahead: same frame
    }
    model = loaded_model(entries, rx=0b11, tx=0x7F, delays=delays)
    sampled = run(model, 4, watch=range(7))
    frame = 3
    assert sampled[(frame, 0, 0)] == payload(0, 255, frame - 1)
    assert sampled[(frame, 0, 1)] == payload(1, 255, frame - 2)
    assert sampled[(frame, 6, 2)] == payload(0, 5, frame)
    assert sampled[(frame, 6, 3)] == payload(1, 5, frame - 1)
    assert sampled[(frame, 7, 4)] == payload(1, 5, frame)
    assert sampled[(frame, 5, 5)] == payload(0, 5, frame - 1)
    assert sampled[(frame, 255, 6)] == payload(1, 0, frame)
    assert model.schedule_errors == []


# BIT TIMING, MESSAGE MODE, OE AND ODE

def test_output_bits_and_fpo_edges():
    entries = {
        (0, 0): make_entry(message=0xA5),
        (0, 1): make_entry(message=0x3C, oe=False),
        (0, 2): make_entry(0, 0, oe=False),
        (1, 0): make_entry(message=0x81),
    }
    model = loaded_model(entries, tx=0b1)
    sampled = run(model, 2, watch=range(2))
    assert sampled[(0, 0, 0)] == 0xA5
    assert sampled[(1, 0, 0)] == 0xA5
    assert sampled[(1, 1, 0)] == 'z'
    assert sampled[(1, 2, 0)] == 'z'
    assert sampled[(1, 0, 1)] == 'z'             # stream 1 not enabled
    assert model.expected_output(1, 1, 0) == (None, 0)
    assert model.fpo_high == [(0, 24), (1, 24)]


def test_msb_sampled_at_edge_24():
    model = loaded_model({(0, 0): make_entry(message=0x80)}, tx=1)
    seen = []
    for count in range(40):
        sto, _ = model.step(0, fpi=count == 0, mfi=count == 0)
        seen.append(sto[0])
    assert seen[23] == 'z'
    assert seen[24] == '1'
    assert seen[25:32] == ['0'] * 7
    assert seen[32] == 'x'                       # slot 1 entry never written


def test_ode_low_gives_high_impedance():
    model = loaded_model({(0, slot): make_entry(message=0xFF) for slot in range(SLOTS)}, tx=1)
    ode_low = {(1, edge) for edge in range(96, 104)} | {(1, 24)}
    sampled = run(model, 2, watch=[0], ode_low=ode_low)
    assert sampled[(1, 9, 0)] == 'z'
    assert sampled[(1, 10, 0)] == 0xFF
    assert sampled[(1, 0, 0)] == 'z1111111'
    assert (1, 24) not in model.fpo_high


# ENABLES

def test_tx_enable_applies_at_next_boundary():
    message = {(0, slot): make_entry(message=0x5A) for slot in range(SLOTS)}
    model = loaded_model(message)
    actions = {
        (1, 100): lambda m: m.set_tx_enables(1),
        (3, 500): lambda m: m.set_tx_enables(0),
    }
    sampled = run(model, 5, watch=[0], actions=actions)
    assert all(sampled[(1, slot, 0)] == 'z' for slot in range(SLOTS))
    assert all(sampled[(frame, slot, 0)] == 0x5A for frame in (2, 3) for slot in range(SLOTS))
    assert all(sampled[(4, slot, 0)] == 'z' for slot in range(SLOTS))
    assert model.applied_enables(2) == (0, 1)
    assert model.applied_enables(4) == (0, 0)


def test_enable_before_boundary_edge_applies_in_same_frame():
    model = loaded_model({(0, 0): make_entry(message=0x11)})
    sampled = run(model, 2, watch=[0], actions={(1, 5): lambda m: m.set_tx_enables(1)})
    assert sampled[(0, 0, 0)] == 'z'
    assert sampled[(1, 0, 0)] == 0x11


def test_rx_enable_bytes_defined_from_next_frame():
    model = loaded_model({(0, 3): make_entry(0, 3, constant=True)}, tx=1)
    actions = {
        (0, 1000): lambda m: m.set_rx_enables(1),
        (2, 1000): lambda m: m.set_rx_enables(0),
    }
    sampled = run(model, 4, watch=[0], actions=actions)
    assert model.input_byte(0, 3, 0) is None
    assert model.input_byte(0, 3, 1) is None
    assert model.input_byte(0, 3, 2) == payload(0, 3, 2)
    assert model.input_byte(0, 255, 2) is None    # written on the strobe that applies the disable
    assert model.input_byte(0, 254, 2) == payload(0, 254, 2)
    assert sampled[(2, 3, 0)] == 'x'
    assert sampled[(3, 3, 0)] == payload(0, 3, 2)


# SWAP

def test_swap_waits_for_fill_and_multiframe():
    model = BrookiteModel()
    model.set_tx_enables(1)
    assert model.fill(ENTRY_OE | ENTRY_MESSAGE | 0x11, 0)
    assert model.request_swap()
    assert not model.write_entry(0, 0, 0)          # refused while pending
    assert model.write_refused
    actions = {
        (2, 100): lambda m: m.fill(ENTRY_OE | ENTRY_MESSAGE | 0x22, 0),
        (2, 100 + FILL_EDGES + 4): lambda m: m.request_swap(),
    }
    # MFI on frames 0 (fill still running), 2 and 4; frame 3 has no MFI
    sampled = run(model, 5, watch=[0], actions=actions, mfi_frames=(0, 2, 4))
    assert sampled[(0, 0, 0)] == 'x'
    assert sampled[(1, 0, 0)] == 'x'
    assert all(sampled[(frame, slot, 0)] == 0x11 for frame in (2, 3) for slot in (0, 1, 255))
    assert sampled[(4, 0, 0)] == 0x22
    assert model.active_page == 0
    assert not model.swap_pending


def test_swap_request_while_pending_is_no_op():
    model = BrookiteModel()
    assert model.request_swap()
    assert model.request_swap()
    assert not model.write_refused
    run(model, 1, watch=[])
    assert model.active_page == 1
    assert model.read_register(STATUS) & (STATUS_SWAP_PENDING | STATUS_ACTIVE_PAGE) == STATUS_ACTIVE_PAGE


# REGISTERS, REFUSALS AND BIST

def test_connection_address_increments_and_wraps():
    model = BrookiteModel()
    model.write_register(CONN_ADDR, 0x01FF)
    model.write_register(CONN_DATA, 0x1234)
    assert model.read_register(CONN_ADDR) == 0x0200
    assert model.pages[1][1 * SLOTS + 255] == 0x1234
    model.write_register(CONN_ADDR, 0x1FFF)
    model.write_register(CONN_DATA, 0x4321)
    assert model.read_register(CONN_ADDR) == 0
    assert model.pages[1][31 * SLOTS + 255] == 0x4321
    model.write_register(CONTROL, CONTROL_SWAP)
    model.write_register(CONN_DATA, 0x5555)
    assert model.read_register(CONN_ADDR) == 0          # refused write does not advance
    assert model.read_register(STATUS) & STATUS_WRITE_REFUSED


def test_fill_through_registers():
    model = BrookiteModel()
    model.write_register(FILL_DATA, 0x8000)
    model.write_register(FILL_MODE, 3)
    model.write_register(CONTROL, CONTROL_FILL_START)
    assert model.read_register(STATUS) & STATUS_FILL_BUSY
    model.write_register(CONN_DATA, 0)
    assert model.read_register(STATUS) & STATUS_WRITE_REFUSED
    assert model.pages[1][5 * SLOTS + 9] == 0x8000 | 5 << 8 | 9
    for _ in range(FILL_EDGES + 1):
        model.step(0)
    assert not model.read_register(STATUS) & STATUS_FILL_BUSY


def test_bit_delay_refused_per_field():
    model = BrookiteModel()
    model.write_register(RX_ENABLE_L, 0b0010)
    model.write_register(BIT_DELAY_0, 0x7777)
    assert model.bit_delay[:4] == [7, 0, 7, 7]
    assert model.read_register(STATUS) & STATUS_WRITE_REFUSED
    model.write_register(CONTROL, CONTROL_CLEAR)
    model.write_register(BIT_DELAY_0, 0x7707)         # same value for stream 1 is still refused
    assert model.read_register(STATUS) & STATUS_WRITE_REFUSED
    model.write_register(CONTROL, CONTROL_CLEAR)
    model.write_register(RX_ENABLE_L, 0)
    run(model, 1, watch=[])
    model.write_register(BIT_DELAY_0, 0x7777)
    assert model.bit_delay[:4] == [7, 7, 7, 7]
    assert not model.read_register(STATUS) & STATUS_WRITE_REFUSED


def test_bist_refusals_and_result():
    model = BrookiteModel()
    assert model.read_register(ID) == ID_VALUE
    model.write_register(TX_ENABLE_L, 1)
    model.write_register(CONTROL, CONTROL_BIST_START)
    assert model.read_register(STATUS) & STATUS_BIST_REFUSED
    assert not model.bist_busy

    model.write_register(TX_ENABLE_L, 0)
    model.write_register(CONTROL, CONTROL_CLEAR)
    model.write_register(BIST_CONFIG, 0b1010)
    model.write_register(CONTROL, CONTROL_BIST_START)
    assert model.read_register(STATUS) & STATUS_BIST_BUSY
    assert not model.set_tx_enables(1)
    assert not model.write_entry(0, 0, 0)
    assert not model.fill()
    assert not model.request_swap()
    assert model.read_register(STATUS) & STATUS_WRITE_REFUSED

    model.finish_bist()
    assert model.read_register(STATUS) & STATUS_BIST_DONE
    assert model.read_register(BIST_RESULT) == 0xFF & ~(1 << 2)
    assert model.pages[0][0] is None and model.pages[1][0] is None


def test_bist_refused_until_streams_quiet():
    model = BrookiteModel()
    model.set_rx_enables(1)
    actions = {(1, 100): lambda m: m.set_rx_enables(0)}
    run(model, 2, watch=[], actions=actions)
    assert model.applied_rx == 0
    assert model.streams_active()                  # C16I side keeps the stream until edge 23
    assert not model.start_bist()
    for _ in range(20):
        model.step(0)
    assert model.start_bist()


# FULL LOAD

def test_full_load_random_connections():
    generator = random.Random(7)
    delays = {stream: generator.randrange(8) for stream in range(STREAMS)}
    entries = {}
    for stream in range(STREAMS):
        for slot in range(SLOTS):
            entries[(stream, slot)] = make_entry(generator.randrange(STREAMS), generator.randrange(SLOTS),
                                                 constant=generator.random() < 0.5)
    model = loaded_model(entries, rx=0xFFFFFFFF, tx=0xFFFFFFFF, delays=delays)
    started = time.perf_counter()
    sampled = run(model, 4)
    elapsed = time.perf_counter() - started
    assert model.schedule_errors == []
    frame = 3
    for stream in range(STREAMS):
        for slot in range(SLOTS):
            entry = entries[(stream, slot)]
            source, source_slot = entry >> 8 & 0x1F, entry & 0xFF
            read = source_frame(frame, slot, source_slot, delays[source], entry & 0x2000)
            assert sampled[(frame, slot, stream)] == payload(source, source_slot, read)
            assert model.expected_output(frame, slot, stream) == (payload(source, source_slot, read), 1)
    assert elapsed < 20
