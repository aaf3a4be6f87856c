#!/usr/bin/env python3
# ==============================================================================
# sram_enables.py : SRAM accesses of patched against released RTL
# ==============================================================================

import argparse
import concurrent.futures
import json
import os
import re
import shlex
import subprocess
import sys
import tomllib

SRAM_LINE  = re.compile(r'^SRAM (\S+) +enabled +(\d+) reads +(\d+) writes +(\d+)$')
TOTAL_LINE = re.compile(r'^SRAM (\d+) enabled cycles in all')
COUNTS     = ('enabled', 'reads', 'writes')


def fail(text):
    print(f'sram_enables: FAIL: {text}')


def bench_entry(config, top, cases_copy):
    with open(config, 'rb') as handle:
        entries = tomllib.load(handle).get('extra_bench', [])

    # The monitored top holds the locked bench's cases and its own. Runs of
    # a bench on a patched copy name cases that only the copy holds, so they
    # are taken only when the monitored top's cases come from a folder whose
    # locked cases are the patched copy's.
    runs = []
    for entry in entries:
        copies = [name for name in entry.get('files', []) if not name.startswith('tb/')]
        if copies and not cases_copy:
            print(f'sram_enables: left out, cases of a patched bench copy ({copies[0]}): '
                  + ', '.join(entry.get('plusargs', [])))
            continue
        runs += entry.get('plusargs', [])
    chosen = [entry for entry in entries if entry.get('top') == top]
    if len(chosen) != 1:
        sys.exit(f'sram_enables: FAIL: {config} has {len(chosen)} extra benches with top {top}')
    return chosen[0], runs


def build(command, top, entry, cells, rtl, folder):
    os.makedirs(folder, exist_ok=True)
    program = os.path.join(folder, 'sim')
    if os.path.exists(program):
        os.remove(program)
    line = shlex.split(command) + ['--top-module', top, '--Mdir', folder, '-o', 'sim']
    line += [f'-I{path}' for path in entry.get('inc', [])]
    line += cells + rtl + entry['files']
    with open(os.path.join(folder, 'build.log'), 'w') as log:
        log.write(shlex.join(line) + '\n')
        log.flush()
        status = subprocess.run(line, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.access(program, os.X_OK):
        return f'build in {folder} failed, see build.log'
    return None


def run(program, args, log_path, seconds):
    line = [program] + args
    try:
        with open(log_path, 'w') as log:
            status = subprocess.run(line, stdout=log, stderr=subprocess.STDOUT, timeout=seconds).returncode
    except subprocess.TimeoutExpired:
        return None, f'timed out after {seconds} s'
    with open(log_path) as log:
        lines = log.read().splitlines()

    # Counts are compared even when the run failed, if they are complete
    counts = {}
    total = None
    for text in lines:
        match = SRAM_LINE.match(text)
        if match:
            counts[match.group(1)] = tuple(int(value) for value in match.group(2, 3, 4))
        match = TOTAL_LINE.match(text)
        if match:
            total = int(match.group(1))
    if not counts or total is None or total != sum(value[0] for value in counts.values()):
        counts = None

    verdicts = [text for text in lines if text in ('BENCH PASS', 'BENCH FAIL')]
    error = None
    if status != 0 or verdicts != ['BENCH PASS']:
        first = next((text.strip() for text in lines if 'MISMATCH' in text or '%Error' in text), '')
        error = f'{verdicts[-1] if verdicts else "no verdict"}, exit {status} {first}'.strip()
    elif counts is None:
        error = 'no complete SRAM counts in the log'
    return counts, error


def main():
    parser = argparse.ArgumentParser(description='SRAM enables, reads and writes of the patched RTL, run by run, '
                                                 'against the released RTL on the same extra bench')
    parser.add_argument('--config', required=True, help='sign-off configuration holding the extra bench')
    parser.add_argument('--design', required=True, help='design description with the bench runs')
    parser.add_argument('--top', default='btr_lp_extra_tb')
    parser.add_argument('--build', required=True, help='simulator build command, without top, folder and files')
    parser.add_argument('--cells', nargs='+', required=True, help='SRAM and cell models')
    parser.add_argument('--released', nargs='+', required=True)
    parser.add_argument('--patched', nargs='+', required=True)
    parser.add_argument('--period', default='8.70')
    parser.add_argument('--only', nargs='*', default=[], help='runs by test name, all when none is given')
    parser.add_argument('--jobs', type=int, default=4)
    parser.add_argument('--seconds', type=int, default=600)
    parser.add_argument('--work', required=True)
    parser.add_argument('--cases-copy', default='',
                        help='include folder that takes the place of the monitored top\'s, holding its cases '
                             'with the patched bench copy\'s locked cases; the copy\'s runs are then taken too')
    options = parser.parse_args()

    for path in [options.config, options.design] + options.cells + options.released + options.patched:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            sys.exit(f'sram_enables: FAIL: {path} is missing')

    entry, extra_runs = bench_entry(options.config, options.top, options.cases_copy)
    if options.cases_copy:
        if not os.path.isfile(os.path.join(options.cases_copy, 'btr_cases.svh')):
            sys.exit(f'sram_enables: FAIL: {options.cases_copy} holds no btr_cases.svh')
        entry = dict(entry, inc=[options.cases_copy])
    with open(options.design) as handle:
        runs = json.load(handle)['bench']['plusargs'] + extra_runs
    if options.only:
        runs = [args for args in runs if args.split()[0].removeprefix('+test=') in options.only]
        missing = set(options.only) - {args.split()[0].removeprefix('+test=') for args in runs}
        if missing:
            sys.exit(f'sram_enables: FAIL: no run named {", ".join(sorted(missing))}')
    for path in entry['files']:
        if not os.path.isfile(path):
            sys.exit(f'sram_enables: FAIL: {path} is missing')

    # Builds
    copies = {'released': options.released, 'patched': options.patched}
    print(f'sram_enables: building {options.top} on the released and patched RTL in {options.work}')
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        errors = pool.map(lambda name: build(options.build, options.top, entry, options.cells, copies[name],
                                             os.path.join(options.work, name)), copies)
        errors = [error for error in errors if error]
    for error in errors:
        fail(error)
    if errors:
        return 1

    # Runs
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        for args in runs:
            name = ','.join(args.split()).replace('+', '')
            for copy in copies:
                log_path = os.path.join(options.work, copy, name + '.log')
                plusargs = args.split() + [f'+period_ns={options.period}']
                jobs[(name, copy)] = pool.submit(run, os.path.join(options.work, copy, 'sim'), plusargs, log_path,
                                                 options.seconds)
    names = list(dict.fromkeys(name for name, _ in jobs))

    # Comparison
    status = 0
    totals = {copy: {} for copy in copies}
    for name in names:
        counts = {}
        for copy in copies:
            counts[copy], error = jobs[(name, copy)].result()
            if error:
                fail(f'{copy} {name}: {error}')
                status = 1
        if None in counts.values():
            continue
        if set(counts['released']) != set(counts['patched']):
            fail(f'{name}: the SRAMs differ, {sorted(counts["released"])} against {sorted(counts["patched"])}')
            status = 1
            continue
        for sram, patched in sorted(counts['patched'].items()):
            released = counts['released'][sram]
            for index, kind in enumerate(COUNTS):
                if patched[index] > released[index]:
                    fail(f'{name}: {sram} {kind} {patched[index]} cycles against {released[index]} released')
                    status = 1
            for copy in copies:
                before = totals[copy].get(sram, (0, 0, 0))
                totals[copy][sram] = tuple(a + b for a, b in zip(before, counts[copy][sram]))

    # Report over every run
    print(f'sram_enables: {len(names)} runs, counts in cycles over all of them')
    print(f'{"SRAM":<28}' + ''.join(f'{kind + " rel":>12}{kind + " lp":>12}' for kind in COUNTS))
    for sram in sorted(totals['patched']):
        print(f'{sram:<28}' + ''.join(f'{totals["released"][sram][i]:>12}{totals["patched"][sram][i]:>12}'
                                      for i in range(len(COUNTS))))
    if status == 0:
        print(f'sram_enables: PASS: every run passed on both, and no SRAM of the patched RTL is enabled, '
              f'read or written in more cycles than the released one')
    return status


if __name__ == '__main__':
    sys.exit(main())
