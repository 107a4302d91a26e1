#!/usr/bin/env python3
import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent


# The model is imported from --model-dir, so that a patched copy of it can write the vectors
def model_dir():
    parser = argparse.ArgumentParser(add_help=False)
    parser.add_argument('--model-dir', type=pathlib.Path, default=ROOT / 'model')
    return parser.parse_known_args()[0].model_dir.resolve()


sys.path.insert(0, str(model_dir()))

import brookite_model  # noqa: E402
from brookite_model import (  # noqa: E402
    BIT_DELAY_0, CONN_ADDR, CONN_DATA, CONTROL, CONTROL_BIST_START, CONTROL_CLEAR, CONTROL_FILL_START,
    CONTROL_SWAP, ENTRY_CONSTANT, ENTRY_MESSAGE, ENTRY_OE, FILL_DATA, FILL_EDGES, FILL_MODE, FRAME_EDGES,
    OUTPUT_EDGE, RX_ENABLE_H, RX_ENABLE_L, SLOTS, STREAMS, TX_ENABLE_H, TX_ENABLE_L, BrookiteModel,
    make_entry, sti_word)

FRAMES = 5
EDGES = FRAMES * FRAME_EDGES + OUTPUT_EDGE + 1   # up to the sample of the last bit of output frame 4
MFI_FRAMES = (1, 4)
COMMAND_EDGES = 32                               # one SPI command is 26.2 edges, plus its gaps
FIRST_COMMAND = 40


class Schedule:
    """SPI writes, each taking effect just before its edge, kept clear of the boundary at edge 7."""

    def __init__(self):
        self.commands = []
        self.edge = FIRST_COMMAND

    def at_frame(self, frame):
        self.edge = max(self.edge, frame * FRAME_EDGES + FIRST_COMMAND)

    def write(self, address, value):
        # The write lands 3 to 4 edges before its edge in the hardware and just before it in the
        # model, so neither may straddle the boundary strobe a few CLK cycles after edge 7.
        while 4 <= self.edge % FRAME_EDGES <= 14:
            self.edge += 1
        self.commands.append((self.edge, address, value & 0xFFFF))
        self.edge += COMMAND_EDGES

    def wait(self, edges):
        self.edge += edges


def build(seed):
    rng = random.Random(seed)
    delays = [rng.randrange(8) for _ in range(STREAMS)]
    delays[0] = 0
    delays[1] = 7
    payload = {(frame, stream, slot): rng.randrange(256)
               for frame in range(FRAMES + 1) for stream in range(STREAMS) for slot in range(SLOTS)}

    schedule = Schedule()

    # FRAME 0: delays, enables, page 1 with directed edge cases
    for n in range(8):
        schedule.write(BIT_DELAY_0 + n, sum(delays[4 * n + m] << (4 * m) for m in range(4)))
    schedule.write(RX_ENABLE_L, 0xFFFF)
    schedule.write(RX_ENABLE_H, 0xFFFF)
    schedule.write(TX_ENABLE_L, 0xF0F3)
    schedule.write(TX_ENABLE_H, 0x3C5A)
    schedule.write(FILL_DATA, ENTRY_OE | ENTRY_CONSTANT | rng.randrange(1 << 13))
    schedule.write(FILL_MODE, 3)
    schedule.write(CONTROL, CONTROL_FILL_START)
    schedule.wait(FILL_EDGES + 10)
    edge_entries = {
        (0, 0): make_entry(0, 255), (0, 1): make_entry(0, 255), (0, 2): make_entry(0, 1),
        (1, 0): make_entry(1, 255), (1, 1): make_entry(1, 255), (1, 2): make_entry(1, 0),
        (1, 3): make_entry(1, 1), (4, 0): make_entry(1, 255, constant=True),
        (4, 255): make_entry(0, 0, constant=True), (5, 0): make_entry(0, 255, constant=True),
        (5, 1): make_entry(message=0x96), (5, 2): make_entry(message=0x69, oe=False),
        (6, 3): make_entry(0, 0, oe=False),
    }
    next_address = None
    for (stream, slot), value in sorted(edge_entries.items()):
        address = stream * SLOTS + slot
        if address != next_address:
            schedule.write(CONN_ADDR, address)
        schedule.write(CONN_DATA, value)
        next_address = address + 1
    schedule.write(CONN_ADDR, 17 * SLOTS + 253)
    for _ in range(6):
        schedule.write(CONN_DATA, ENTRY_OE | rng.randrange(1 << 15))
    schedule.write(CONTROL, CONTROL_SWAP)
    if schedule.edge > FRAME_EDGES:
        raise SystemExit('frame 0 commands run past the first boundary')

    # FRAME 1: page 0 as a broadcast fill, more outputs, swap at the MFI of frame 4
    schedule.at_frame(1)
    schedule.write(FILL_DATA, ENTRY_OE | rng.randrange(1 << 13))
    schedule.write(FILL_MODE, 2)
    schedule.write(CONTROL, CONTROL_FILL_START)
    schedule.wait(FILL_EDGES + 10)
    schedule.write(CONN_ADDR, 3 * SLOTS + 254)
    for _ in range(6):
        schedule.write(CONN_DATA, ENTRY_OE | rng.randrange(1 << 15))
    schedule.write(TX_ENABLE_H, 0xFFFF)
    schedule.write(CONTROL, CONTROL_SWAP)

    # FRAMES 2 AND 3: some outputs stop, others start
    schedule.at_frame(2)
    schedule.write(TX_ENABLE_L, 0x0F0F)
    schedule.at_frame(3)
    schedule.write(TX_ENABLE_L, 0xFFF0)
    schedule.write(TX_ENABLE_H, 0x7FFE)

    commands = {}
    for edge, address, value in schedule.commands:
        commands.setdefault(edge, []).append((address, value))

    def byte_of(stream, slot, frame):
        return payload.get((frame, stream, slot), 0)

    model = BrookiteModel()
    inputs = []
    outputs = []
    for count in range(EDGES):
        frame, edge = divmod(count, FRAME_EDGES)
        for address, value in commands.get(count, []):
            model.write_register(address, value)
        fpi = int(edge == 0)
        mfi = int(edge == 0 and frame in MFI_FRAMES)
        word = sti_word(byte_of, delays, frame, edge)
        sto, fpo = model.step(word, fpi=fpi, mfi=mfi)
        inputs.append(mfi << 33 | fpi << 32 | word)
        outputs.append(output_line(sto, fpo))
    if model.schedule_errors:
        raise SystemExit(f'model schedule errors: {model.schedule_errors[:4]}')
    return inputs, outputs, schedule.commands


def output_line(sto, fpo):
    value = unknown = floating = 0
    for stream, bit in enumerate(sto):
        if bit == '1':
            value |= 1 << stream
        elif bit == 'z':
            floating |= 1 << stream
        elif bit == 'x':
            unknown |= 1 << stream
    fpo_code = {'0': 0, '1': 1, 'z': 2, 'x': 3}[fpo]
    return fpo_code << 96 | unknown << 64 | floating << 32 | value


# SWAP CANCEL VECTORS

# The first FPI comes only after a lead-in, in which page 1 is filled and its swap is asked for, so
# that output frame 0 already comes from a known page. Frame 0 then takes a random mix of swaps,
# cancels, entry writes and fills, and output frame 1 shows the page that its boundary chose.
LEAD_EDGES = 512
CANCEL_FRAMES = 2
CANCEL_EDGES = LEAD_EDGES + CANCEL_FRAMES * FRAME_EDGES + OUTPUT_EDGE + 1
BOUNDARY_GUARD = 14                  # edges kept between a fill end and a boundary or command
KINDS = ['entries'] * 6 + ['swap'] * 3 + ['cancel'] * 3 + ['swap and cancel'] * 2 + \
        ['fill and cancel', 'fill', 'clear and cancel', 'bist and cancel', 'tx enables']


def random_entry(rng):
    kind = rng.randrange(4)
    if kind == 0:
        return make_entry(message=rng.randrange(256), oe=rng.random() < 0.8)
    if kind == 1:
        return make_entry(oe=False)
    return make_entry(rng.randrange(STREAMS), rng.randrange(SLOTS), constant=kind == 2)


def build_cancel(seed):
    swap_cancel = getattr(brookite_model, 'CONTROL_SWAP_CANCEL', None)
    if swap_cancel is None:
        raise SystemExit(f'the model in {model_dir()} has no CONTROL_SWAP_CANCEL')
    rng = random.Random(seed)
    payload = {(frame, stream, slot): rng.randrange(256)
               for frame in range(-1, CANCEL_FRAMES + 1) for stream in range(STREAMS) for slot in range(SLOTS)}

    def byte_of(stream, slot, frame):
        return payload.get((frame, stream, slot), 0)

    def frame_position(count):
        return (count - LEAD_EDGES) % FRAME_EDGES

    # lead-in: a fill with a swap and a cancel behind it, refused writes, then the swap again
    lead = [
        (FILL_DATA, ENTRY_OE | ENTRY_MESSAGE | rng.randrange(1 << 8)),
        (FILL_MODE, 2),
        (CONTROL, CONTROL_FILL_START),
        (CONTROL, CONTROL_SWAP),
        (CONTROL, swap_cancel),
        (CONN_DATA, make_entry(message=0x55)),
        (RX_ENABLE_L, 0xFFFF),
        (RX_ENABLE_H, 0xFFFF),
        (TX_ENABLE_L, 0xFFFF),
        (TX_ENABLE_H, 0xFFFF),
        (CONTROL, CONTROL_SWAP | swap_cancel),
        (CONTROL, CONTROL_SWAP),
    ]
    model = BrookiteModel()
    commands = []
    inputs = []
    outputs = []

    def pick():
        kind = rng.choice(KINDS)
        if kind == 'entries':
            return [(CONN_ADDR, rng.randrange(STREAMS * SLOTS))] + \
                   [(CONN_DATA, random_entry(rng)) for _ in range(rng.randrange(1, 4))]
        if kind == 'swap':
            return [(CONTROL, CONTROL_SWAP)]
        if kind == 'cancel':
            return [(CONTROL, swap_cancel)]
        if kind == 'swap and cancel':
            return [(CONTROL, CONTROL_SWAP | swap_cancel)]
        if kind == 'fill and cancel':
            return [(FILL_DATA, ENTRY_OE | rng.randrange(1 << 14)), (CONTROL, CONTROL_FILL_START | swap_cancel)]
        if kind == 'fill':
            return [(FILL_MODE, rng.randrange(4)), (CONTROL, CONTROL_FILL_START)]
        if kind == 'clear and cancel':
            return [(CONTROL, CONTROL_CLEAR | swap_cancel)]
        if kind == 'bist and cancel':
            return [(CONTROL, CONTROL_BIST_START | swap_cancel)]     # refused, the streams stay enabled
        return [(TX_ENABLE_L, rng.randrange(1, 1 << 16))]

    def blocked(count):
        if abs(count - model.fill_until) <= BOUNDARY_GUARD:
            return True
        return count >= LEAD_EDGES and 4 <= frame_position(count) <= 14

    # a fill whose end would meet a boundary is left out of its write
    def fill_safe(count):
        end = count + FILL_EDGES
        return end < LEAD_EDGES or abs(frame_position(end) - 7) > BOUNDARY_GUARD

    pending = lead
    next_edge = FIRST_COMMAND
    last_random = LEAD_EDGES + FRAME_EDGES - 8 * COMMAND_EDGES
    closed = False
    for count in range(CANCEL_EDGES):
        if count == next_edge and pending:
            if blocked(count):
                next_edge += 1
            else:
                address, value = pending.pop(0)
                if address == CONTROL and value & CONTROL_FILL_START and not fill_safe(count):
                    value = value & ~CONTROL_FILL_START | swap_cancel
                model.write_register(address, value)
                commands.append((count, address, value))
                next_edge = count + COMMAND_EDGES
                if pending:
                    pass
                elif count < LEAD_EDGES:
                    next_edge = LEAD_EDGES + 2 * FIRST_COMMAND
                    pending = [(FILL_DATA, ENTRY_OE | rng.randrange(1 << 13)), (FILL_MODE, 3),
                               (CONTROL, CONTROL_FILL_START)]
                elif next_edge < last_random:
                    pending = pick()
                elif not closed:
                    pending = [(CONTROL, CONTROL_SWAP)]
                    closed = True
        fpi = int(count >= LEAD_EDGES and frame_position(count) == 0)
        frame = (count - LEAD_EDGES) // FRAME_EDGES
        word = sti_word(byte_of, model.bit_delay, frame, frame_position(count)) if count >= LEAD_EDGES else 0
        sto, fpo = model.step(word, fpi=fpi, mfi=fpi)
        inputs.append(fpi << 33 | fpi << 32 | word)
        outputs.append(output_line(sto, fpo))
    if model.schedule_errors:
        raise SystemExit(f'model schedule errors: {model.schedule_errors[:4]}')
    return inputs, outputs, commands


def main():
    parser = argparse.ArgumentParser(description='Write the crosscheck vectors from the reference model.')
    parser.add_argument('--seed', type=int, help='20, or 11 with --cancel')
    parser.add_argument('--out', type=pathlib.Path, default=ROOT / 'tests' / 'cases')
    parser.add_argument('--model-dir', type=pathlib.Path, default=ROOT / 'model',
                        help='folder of brookite_model.py')
    parser.add_argument('--cancel', action='store_true',
                        help='swap cancel vectors, written as crosscheck_cancel_*.hex')
    options = parser.parse_args()
    if options.seed is None:
        options.seed = 11 if options.cancel else 20

    if options.cancel:
        inputs, outputs, commands = build_cancel(options.seed)
        name = 'crosscheck_cancel'
        header = f'// Generated by tests/make_crosscheck.py --cancel --seed {options.seed} from the reference model\n'
    else:
        inputs, outputs, commands = build(options.seed)
        name = 'crosscheck'
        header = f'// Generated by tests/make_crosscheck.py --seed {options.seed} from the reference model\n'
    options.out.mkdir(parents=True, exist_ok=True)
    (options.out / f'{name}_inputs.hex').write_text(header + ''.join(f'{line:09x}\n' for line in inputs))
    (options.out / f'{name}_outputs.hex').write_text(header + ''.join(f'{line:025x}\n' for line in outputs))
    (options.out / f'{name}_commands.hex').write_text(
        header + ''.join(f'{edge:06x}{1 << 31 | address << 24 | value:08x}\n' for edge, address, value in commands))
    driven = sum(bin(~(line >> 32) & ~(line >> 64) & 0xFFFFFFFF).count('1') for line in outputs)
    print(f'{len(inputs)} edges, {len(commands)} commands, {driven} driven output bits')


if __name__ == '__main__':
    main()
