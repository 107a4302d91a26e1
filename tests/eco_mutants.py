#!/usr/bin/env python3
import argparse
import concurrent.futures
import pathlib
import shlex
import shutil
import subprocess
import sys

RUNS = ['swap_cancel', 'crosscheck_cancel']
RUN_SECONDS = 600


class SiteMissing(Exception):
    pass


def added_lines(patch):
    return [line[1:] for line in patch.splitlines() if line.startswith('+') and not line.startswith('+++')]


# A site is a line that the RTL patch adds, found again in the patched file by its text
def patch_site(lines, added, fragment):
    wanted = [line for line in added if fragment in line]
    if len(wanted) != 1:
        raise SiteMissing(f'{len(wanted)} added lines of the RTL patch hold "{fragment}"')
    places = [number for number, line in enumerate(lines) if line == wanted[0]]
    if len(places) != 1:
        raise SiteMissing(f'the patched registers.sv holds "{wanted[0].strip()}" {len(places)} times')
    return places[0]


def text_site(lines, fragment):
    places = [number for number, line in enumerate(lines) if fragment in line]
    if len(places) != 1:
        raise SiteMissing(f'the patched registers.sv holds "{fragment}" {len(places)} times')
    return places[0]


def replace(lines, number, old, new):
    if old not in lines[number]:
        raise SiteMissing(f'"{old}" is not in "{lines[number].strip()}"')
    lines[number] = lines[number].replace(old, new)


def indent_of(line):
    return line[:len(line) - len(line.lstrip())]


# MUTANTS

def drop_cancel(lines, added):
    number = patch_site(lines, added, 'assign request_cancel')
    replace(lines, number, lines[number].split('=', 1)[1].strip(), "1'b0;")


def cancel_on_bit_4(lines, added):
    replace(lines, patch_site(lines, added, 'assign request_cancel'), '[3]', '[4]')


def cancel_wins_over_boundary(lines, added):
    branch = patch_site(lines, added, 'else if (request_cancel)')
    apply = max(number for number in range(branch) if 'else if (swap_apply)' in lines[number])
    replace(lines, apply, '(swap_apply)', '(swap_apply & ~request_cancel)')


def swap_wins_over_cancel(lines, added):
    replace(lines, patch_site(lines, added, 'else if (request_cancel)'), '(request_cancel)',
            '(request_cancel & ~swap_accept)')


def cancel_sets_page(value):
    def mutate(lines, added):
        branch = patch_site(lines, added, 'else if (request_cancel)')
        if 'swap_pending <=' not in lines[branch + 1]:
            raise SiteMissing('the cancel branch does not clear swap_pending on its first line')
        lines.insert(branch + 2, f'{indent_of(lines[branch + 1])}active_page <= {value};')
    return mutate


def cancel_sets_write_refused(lines, added):
    patch_site(lines, added, 'assign request_cancel')
    replace(lines, text_site(lines, 'assign write_refuse_now ='), '= (', '= request_cancel | (')


def release_id(lines, added):
    replace(lines, patch_site(lines, added, 'CHIP_ID ='), "16'h7511", "16'h7510")


MUTANTS = {
    'drop_cancel': drop_cancel,
    'cancel_on_bit_4': cancel_on_bit_4,
    'cancel_wins_over_boundary': cancel_wins_over_boundary,
    'swap_wins_over_cancel': swap_wins_over_cancel,
    'cancel_clears_page': cancel_sets_page("1'b0"),
    'cancel_toggles_page': cancel_sets_page('~active_page'),
    'cancel_sets_write_refused': cancel_sets_write_refused,
    'release_id': release_id,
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
        if failed:
            break
    return failed


def prepare(options, name, mutate, source):
    rtl_dir = options.work / name / 'rtl'
    if rtl_dir.exists():
        shutil.rmtree(rtl_dir)
    shutil.copytree(options.sources / 'rtl', rtl_dir)
    if mutate is not None:
        lines = source.splitlines()
        mutate(lines, added_lines(options.patch.read_text()))
        (rtl_dir / 'registers.sv').write_text('\n'.join(lines) + '\n')
    return rtl_dir


def main():
    parser = argparse.ArgumentParser(description='Mutation check of the swap cancel logic in the patched RTL.')
    parser.add_argument('--patch', type=pathlib.Path, required=True, help='the RTL patch')
    parser.add_argument('--sources', type=pathlib.Path, required=True, help='patched copies (rtl, tb)')
    parser.add_argument('--work', type=pathlib.Path, required=True)
    parser.add_argument('--make', default='make --no-print-directory')
    parser.add_argument('--jobs', type=int, default=2)
    parser.add_argument('--threads', type=int, default=2, help='build threads of each job')
    parser.add_argument('--only', nargs='*', default=None, help='mutant names')
    options = parser.parse_args()

    source = (options.sources / 'rtl' / 'registers.sv').read_text()
    names = options.only if options.only is not None else list(MUTANTS)
    jobs = {'unmutated': prepare(options, 'unmutated', None, source)}
    missing = []
    for name in names:
        try:
            jobs[name] = prepare(options, name, MUTANTS[name], source)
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
