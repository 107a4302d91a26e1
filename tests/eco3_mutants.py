#!/usr/bin/env python3
import argparse
import concurrent.futures
import pathlib
import shlex
import shutil
import subprocess
import sys

BENCH_RUNS = ['resets', 'enables', 'fpi_enable_pair', 'fpi_enables', 'reset_writes']
RUN_SECONDS = 900


class SiteMissing(Exception):
    pass


# MUTANTS

# Each fault is one edit of a line that appears exactly once in one RTL file of the revision.
# armed <= pending is left out: a new change cannot be pending within a slot of the apply, so it
# behaves as the design does.
MUTANTS = {
    'request_reset_never': ('registers.sv', 'rst_n_request_q <= rst_n;', "rst_n_request_q <= 1'b1;"),
    'fill_on_domain_reset': ('registers.sv',
                             'always_ff @(posedge file_clk or negedge rst_n_request) begin\n'
                             '    if (!rst_n_request) begin\n      fill_busy',
                             'always_ff @(posedge file_clk or negedge rst_n) begin\n'
                             '    if (!rst_n) begin\n      fill_busy'),
    'bridge_write_on_domain_reset': ('spi_bridge.sv', 'negedge rst_n_request) begin\n    if (!rst_n_request)\n',
                                     'negedge rst_n) begin\n    if (!rst_n)\n'),
    'file_clock_ignores_reset': ('registers.sv', ' | seen_changing | reset_changing),', ' | seen_changing),'),
    'file_clock_ignores_copy': ('registers.sv', ' | seen_changing | reset_changing),', ' | reset_changing),'),
    'no_hold_of_next_change': ('registers.sv', ' & (enable_toggle == enable_seen_sync);', ';'),
    'armed_always': ('frame_timer.sv', 'armed <= pending & !armed;', "armed <= 1'b1;"),
    'gate_shut_in_reset': ('sram_sp_1024x64.sv', '(men | men_q | read_q | bist_any | !rst_n)',
                           '(men | men_q | read_q | bist_any)'),
    'release_id': ('registers.sv', "CHIP_ID = 16'h7513", "CHIP_ID = 16'h7512"),
}


def prepare(options, name, mutant):
    rtl_dir = options.work / name / 'rtl'
    if rtl_dir.exists():
        shutil.rmtree(rtl_dir)
    shutil.copytree(options.sources / 'rtl', rtl_dir)
    if mutant is not None:
        file_name, old, new = mutant
        path = rtl_dir / file_name
        text = path.read_text()
        if text.count(old) != 1:
            raise SiteMissing(f'{file_name} holds "{old}" {text.count(old)} times')
        path.write_text(text.replace(old, new))
    return rtl_dir


# RUNS

def run(command, timeout):
    try:
        return subprocess.run(command, capture_output=True, text=True, timeout=timeout).returncode == 0
    except subprocess.TimeoutExpired:
        return False


def check(options, name, rtl_dir):
    """Runs the bench entries, the SRAM control pin bench and the four-state reset run on one RTL copy
    until one fails. Returns the failing runs."""
    work = options.work / name
    sources = sorted(str(path) for path in rtl_dir.glob('*.sv'))
    make = shlex.split(options.make)
    common = [f'BENCH_RTL={" ".join(sources)}', f'BENCH_SOURCES={options.sources / "tb" / "brookite_tb.sv"}',
              f'BENCH_DIR={work}', f'BENCH_THREADS={options.threads}']
    if not run(make + ['bench-build'] + common, RUN_SECONDS):
        return ['build']
    failed = []
    # The write request's reset is checked on the synthesized netlist first, since a flop put back on
    # the asynchronous reset behaves alike in a simulation without skew.
    synthesis = work / 'synth'
    steps = [('request_reset', ['bash', '-c', f'{shlex.join(make)} eco-synthesize SYNTH_DIR={synthesis} '
                                             f'ECO_SOURCES={work} > {work}/synth.log 2>&1 && python3 '
                                             f'scripts/measure/request_reset.py --netlist {synthesis}/brookite.v '
                                             f'> {work}/request_reset.log 2>&1'])]
    steps += [(entry, make + ['mutant-bench', f'TEST={entry}'] + common) for entry in BENCH_RUNS]
    steps.append(('sram_pins', make + ['sram-pins-check', f'SRAM_PINS_RTL={" ".join(sources)}', f'CHECKS_DIR={work}',
                                      f'SRAM_PINS_DEFINES={options.sram_pins_defines}',
                                      f'SIMULATOR_THREADS={options.threads}']))
    steps.append(('reset_sim', make + ['reset-sim-rtl', f'RESET_RTL={" ".join(sources)}', f'CHECKS_DIR={work}',
                                      'RESET_CASES=running', f'SIMULATOR_THREADS={options.threads}']))
    for entry, command in steps:
        if not run(command, RUN_SECONDS):
            failed.append(entry)
            if name != 'unmutated':
                break
    return failed


def main():
    parser = argparse.ArgumentParser(description='Mutation check of the release 1.5 logic in the patched RTL.')
    parser.add_argument('--sources', type=pathlib.Path, required=True, help='patched copies (rtl, tb)')
    parser.add_argument('--work', type=pathlib.Path, required=True)
    parser.add_argument('--make', default='make --no-print-directory')
    parser.add_argument('--jobs', type=int, default=2)
    parser.add_argument('--threads', type=int, default=2, help='threads of each job')
    parser.add_argument('--only', nargs='*', default=None, help='mutant names')
    parser.add_argument('--sram-pins-defines', default='', help='defines of the SRAM control pin bench')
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
        results = {name: pool.submit(check, options, name, rtl_dir) for name, rtl_dir in jobs.items()}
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
    print(f'eco3 mutants: {killed} of {len(names)} killed' + (f', survivors {", ".join(survivors)}' if survivors else ''))
    if missing or failed['unmutated'] or survivors:
        sys.exit(1)


if __name__ == '__main__':
    main()
