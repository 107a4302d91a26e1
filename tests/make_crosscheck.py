#!/usr/bin/env python3
import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model.brookite_model import (  # noqa: E402
    BIT_DELAY_0, CONN_ADDR, CONN_DATA, CONTROL, CONTROL_FILL_START, CONTROL_SWAP, ENTRY_CONSTANT, ENTRY_OE,
    FILL_DATA, FILL_EDGES, FILL_MODE, FRAME_EDGES, OUTPUT_EDGE, RX_ENABLE_H, RX_ENABLE_L, SLOTS, STREAMS,
    TX_ENABLE_H, TX_ENABLE_L, BrookiteModel, make_entry, sti_word)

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
        value = unknown = floating = 0
        for stream, bit in enumerate(sto):
            if bit == '1':
                value |= 1 << stream
            elif bit == 'z':
                floating |= 1 << stream
            elif bit == 'x':
                unknown |= 1 << stream
        fpo_code = {'0': 0, '1': 1, 'z': 2, 'x': 3}[fpo]
        outputs.append(fpo_code << 96 | unknown << 64 | floating << 32 | value)
    if model.schedule_errors:
        raise SystemExit(f'model schedule errors: {model.schedule_errors[:4]}')
    return inputs, outputs, schedule.commands


def main():
    parser = argparse.ArgumentParser(description='Write the crosscheck vectors from the reference model.')
    parser.add_argument('--seed', type=int, default=20)
    parser.add_argument('--out', type=pathlib.Path, default=ROOT / 'tests' / 'cases')
    options = parser.parse_args()

    inputs, outputs, commands = build(options.seed)
    options.out.mkdir(parents=True, exist_ok=True)
    header = f'// Generated by tests/make_crosscheck.py --seed {options.seed} from the reference model\n'
    (options.out / 'crosscheck_inputs.hex').write_text(header + ''.join(f'{line:09x}\n' for line in inputs))
    (options.out / 'crosscheck_outputs.hex').write_text(header + ''.join(f'{line:025x}\n' for line in outputs))
    (options.out / 'crosscheck_commands.hex').write_text(
        header + ''.join(f'{edge:06x}{1 << 31 | address << 24 | value:08x}\n' for edge, address, value in commands))
    driven = sum(bin(~(line >> 32) & ~(line >> 64) & 0xFFFFFFFF).count('1') for line in outputs)
    print(f'{len(inputs)} edges, {len(commands)} commands, {driven} driven output bits')


if __name__ == '__main__':
    main()
