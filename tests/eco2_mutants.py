#!/usr/bin/env python3
import argparse
import concurrent.futures
import pathlib
import shlex
import shutil
import subprocess
import sys

RUNS = ['fpi_slot_edge', 'fpi_enables', 'fpi_enable_pair', 'fpi_quiet', 'mfi_free_run', 'reset_writes', 'swap_cancel',
        'delay_edges']
RUN_SECONDS = 600


class SiteMissing(Exception):
    pass


def added_lines(patch):
    return [line[1:] for line in patch.splitlines() if line.startswith('+') and not line.startswith('+++')]


# A site is a line that the RTL patch adds, found again in the patched file by its text
def patch_site(lines, added, fragment, name):
    wanted = [line for line in added if fragment in line]
    if len(wanted) != 1:
        raise SiteMissing(f'{len(wanted)} added lines of the RTL patch hold "{fragment}"')
    places = [number for number, line in enumerate(lines) if line == wanted[0]]
    if len(places) != 1:
        raise SiteMissing(f'the patched {name} holds "{wanted[0].strip()}" {len(places)} times')
    return places[0]


def replace(lines, number, old, new):
    if old not in lines[number]:
        raise SiteMissing(f'"{old}" is not in "{lines[number].strip()}"')
    lines[number] = lines[number].replace(old, new)


def edit(fragment, old, new):
    def mutate(files, added):
        for name, lines in files.items():
            try:
                number = patch_site(lines, added, fragment, name)
            except SiteMissing:
                continue
            replace(lines, number, old, new)
            return
        raise SiteMissing(f'no patched file holds the added line with "{fragment}"')
    return mutate


def drop_lines(first_fragment, count):
    def mutate(files, added):
        for name, lines in files.items():
            try:
                number = patch_site(lines, added, first_fragment, name)
            except SiteMissing:
                continue
            del lines[number:number + count]
            return
        raise SiteMissing(f'no patched file holds the added line with "{first_fragment}"')
    return mutate


def pin_reset(wrapper, block_start, register):
    """Puts one pin register of a wrapper back on the asynchronous reset."""
    def mutate(files, added):
        lines = files[wrapper]
        first = patch_site(lines, added, block_start, wrapper)
        last = next(number for number in range(first, len(lines)) if lines[number].strip() == 'end')
        loads = [number for number in range(first + 1, last) if lines[number].strip().startswith(f'{register} <=')]
        if len(loads) != 1:
            raise SiteMissing(f'{register} is not loaded once in the pin register block of {wrapper}')
        statement = lines[loads[0]].strip()
        clock = block_start.split('posedge ')[1].split(')')[0]
        indent = lines[first][:len(lines[first]) - len(lines[first].lstrip())]
        block = ['', f'{indent}always_ff @(posedge {clock} or negedge rst_n) begin', f'{indent}  if (!rst_n)',
                 f"{indent}    {register} <= 1'b0;", f'{indent}  else', f'{indent}    {statement}', f'{indent}end']
        lines[last + 1:last + 1] = block
        del lines[loads[0]]
    return mutate


# MUTANTS

MUTANTS = {
    'slot_edge_at_fpi': edit('assign slot_edge =', ' && !fpi', ''),
    'frame_start_at_fpi': edit('assign frame_start =', ' && !fpi', ''),
    'multiframe_kept': drop_lines('else if (slot_edge)', 2),
    'apply_at_frame_start': edit('assign apply =', 'pending & armed & slot_edge', 'pending & frame_start'),
    'apply_at_first_slot_edge': edit('assign apply =', 'pending & armed & slot_edge', 'pending & slot_edge'),
    'cut_on_every_fpi': edit('assign fpi_cut =', " && edge_count != 11'd0", ''),
    'blank_at_fpi_only': edit('assign tx_blank_now =', ' | (cut & !frame_start)', ''),
    'blank_through_edge_23': edit('assign tx_blank_now =', 'cut & !frame_start', 'cut'),
    'no_load_at_fpi': edit('assign tx_load_now =', ' | fpi_cut', ''),
    'blank_leaves_valid': edit('assign stream_valid =', ' & !tx_blank_now', ''),
    'single_port_men_reset': pin_reset('sram_sp_1024x64.sv', 'always_ff @(posedge macro_clk) begin', 'men_q'),
    'two_port_wen_reset': pin_reset('sram_dp_1024x32.sv', 'always_ff @(posedge a_clk) begin', 'a_wen_q'),
    'gate_shut_in_reset': edit('.enable      (men | men_q | read_q | bist_any | !rst_n),', ' | !rst_n', ''),
    'no_hold_of_next_change': edit('assign enables_apply =', ' & (enable_toggle == enable_seen_sync)', ''),
    'release_id': edit('CHIP_ID =', "16'h7512", "16'h7511"),
}


# RUNS

def bench(options, name, rtl_dir):
    """Builds the patched bench on one RTL copy and runs it until a run fails. Returns the failing runs."""
    work = options.work / name
    sources = sorted(str(path) for path in rtl_dir.glob('*.sv'))
    common = [f'BENCH_RTL={" ".join(sources)}', f'BENCH_SOURCES={options.sources / "tb" / "brookite_tb.sv"}',
              f'BENCH_DIR={work}', f'BENCH_THREADS={options.threads}']
    make = shlex.split(options.make)
    build = subprocess.run(make + ['bench-build'] + common, capture_output=True, text=True)
    if build.returncode != 0:
        return ['build']
    failed = []
    for run in RUNS:
        try:
            result = subprocess.run(make + ['mutant-bench', f'TEST={run}'] + common, capture_output=True, text=True,
                                    timeout=RUN_SECONDS)
            if result.returncode != 0:
                failed.append(run)
        except subprocess.TimeoutExpired:
            failed.append(f'{run} (hang)')
        if failed and name != 'unmutated':
            break

    # The SRAM control pins are watched by the project's own bench, since the sign-off bench stays
    # at the chip's pins.
    if not failed or name == 'unmutated':
        try:
            result = subprocess.run(make + ['sram-pins-check', f'SRAM_PINS_RTL={" ".join(sources)}',
                                            f'CHECKS_DIR={work}', f'SIMULATOR_THREADS={options.threads}'],
                                    capture_output=True, text=True, timeout=RUN_SECONDS)
            if result.returncode != 0:
                failed.append('sram_pins')
        except subprocess.TimeoutExpired:
            failed.append('sram_pins (hang)')
    return failed


def prepare(options, name, mutate):
    rtl_dir = options.work / name / 'rtl'
    if rtl_dir.exists():
        shutil.rmtree(rtl_dir)
    shutil.copytree(options.sources / 'rtl', rtl_dir)
    if mutate is not None:
        files = {path.name: path.read_text().splitlines() for path in sorted(rtl_dir.glob('*.sv'))}
        before = {name: list(lines) for name, lines in files.items()}
        mutate(files, added_lines(options.patch.read_text()))
        changed = [file for file in files if files[file] != before[file]]
        if len(changed) != 1:
            raise SiteMissing(f'the mutant changed {len(changed)} files')
        (rtl_dir / changed[0]).write_text('\n'.join(files[changed[0]]) + '\n')
    return rtl_dir


def main():
    parser = argparse.ArgumentParser(description='Mutation check of the release 1.4 logic in the patched RTL.')
    parser.add_argument('--patch', type=pathlib.Path, required=True, help='the RTL patch of the revision')
    parser.add_argument('--sources', type=pathlib.Path, required=True, help='patched copies (rtl, tb)')
    parser.add_argument('--work', type=pathlib.Path, required=True)
    parser.add_argument('--make', default='make --no-print-directory')
    parser.add_argument('--jobs', type=int, default=2)
    parser.add_argument('--threads', type=int, default=2, help='build threads of each job')
    parser.add_argument('--only', nargs='*', default=None, help='mutant names')
    options = parser.parse_args()

    names = options.only if options.only is not None else list(MUTANTS)
    jobs = {'unmutated': prepare(options, 'unmutated', None)}
    missing = []
    for name in names:
        try:
            jobs[name] = prepare(options, name, MUTANTS[name])
        except SiteMissing as error:
            missing.append(name)
            print(f'{name}: site not found: {error}')

    if missing:
        sys.exit(1)

    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        results = {name: pool.submit(bench, options, name, rtl_dir) for name, rtl_dir in jobs.items()}
        failed = {name: result.result() for name, result in results.items()}

    survivors = []
    for name in jobs:
        if failed[name] == ['build']:
            missing.append(name)
            print(f'{name}: the bench did not build (see {options.work / name})')
        elif name == 'unmutated':
            print(f'unmutated: {"passed" if not failed[name] else "FAILED in " + ", ".join(failed[name])}')
        elif failed[name]:
            print(f'{name}: killed by {", ".join(failed[name])}')
        else:
            survivors.append(name)
            print(f'{name}: SURVIVED')
    killed = sum(1 for name in names if name in jobs and failed[name] and failed[name] != ['build'])
    print(f'{killed} of {len(names)} mutants killed')
    if failed['unmutated'] or survivors or missing:
        if survivors:
            print(f'survivors: {", ".join(survivors)}')
        sys.exit(1)


if __name__ == '__main__':
    main()
