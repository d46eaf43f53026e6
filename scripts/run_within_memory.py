#!/usr/bin/env python3
"""Run make targets side by side as far as the machine's memory allows.

Each run is NAME:PEAK_GB:AFTER:TARGET, where PEAK_GB is the run's peak memory
as last recorded, AFTER a comma-separated list of runs that must have passed
first (or -), and TARGET the make target. A run starts once the runs it
waits for have passed and the peaks of the runs under way, with its own,
stay within the budget (a share of MemTotal); a run that is alone always
starts. Runs named together in an --exclusive group never run at the same
time, whatever the memory. Each run's output goes to LOGS/NAME.log and its measured peak memory,
wall time and exit status to LOGS/NAME.memory. A failed run stops the runs
that wait for it, which are reported as not run, and the others go on; the
exit status is 1 if any run failed or was not run.
"""
import argparse
import os
import subprocess
import sys
import time


def total_memory_gb():
    with open('/proc/meminfo') as handle:
        for line in handle:
            if line.startswith('MemTotal:'):
                return int(line.split()[1]) / 1024 / 1024
    sys.exit('run_within_memory: no MemTotal in /proc/meminfo')


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('--logs', required=True)
    parser.add_argument('--share', type=float, default=0.85, help='share of MemTotal that runs may take')
    parser.add_argument('--make', default='make')
    parser.add_argument('--exclusive', action='append', default=[],
                        help='comma-separated runs of which at most one runs at a time')
    parser.add_argument('runs', nargs='+')
    args = parser.parse_args()

    runs = {}
    order = []
    for text in args.runs:
        fields = text.split(':')
        if len(fields) != 4:
            sys.exit(f'run_within_memory: cannot read run {text!r}')
        name, peak, after, target = fields
        if name in runs:
            sys.exit(f'run_within_memory: run {name} is given twice')
        runs[name] = {'peak': float(peak), 'after': [] if after == '-' else after.split(','), 'target': target}
        order.append(name)
    for name, run in runs.items():
        for other in run['after']:
            if other not in runs:
                sys.exit(f'run_within_memory: run {name} waits for {other}, which is not given')

    groups = [group.split(',') for group in args.exclusive]
    for group in groups:
        for name in group:
            if name not in runs:
                sys.exit(f'run_within_memory: exclusive run {name} is not given')

    budget = total_memory_gb() * args.share
    os.makedirs(args.logs, exist_ok=True)
    recorder = os.path.join(os.path.dirname(os.path.abspath(__file__)), 'peak_memory.py')
    state = {name: 'waiting' for name in order}
    active = {}
    print(f'runs: {len(order)}, memory budget {budget:.1f} GB')
    while True:
        for name, process in list(active.items()):
            if process.poll() is not None:
                state[name] = 'passed' if process.returncode == 0 else 'failed'
                del active[name]
                print(f'{time.strftime("%H:%M:%S")} {name} {state[name]}', flush=True)
        # runs behind a failure will not run
        changed = True
        while changed:
            changed = False
            for name in order:
                if state[name] == 'waiting' and any(state[o] in ('failed', 'not run') for o in runs[name]['after']):
                    state[name] = 'not run'
                    changed = True
                    print(f'{time.strftime("%H:%M:%S")} {name} not run', flush=True)
        in_use = sum(runs[name]['peak'] for name in active)
        for name in order:
            run = runs[name]
            if state[name] != 'waiting' or any(state[o] != 'passed' for o in run['after']):
                continue
            if active and in_use + run['peak'] > budget:
                continue
            if any(name in group and any(other in active for other in group) for group in groups):
                continue
            log = open(os.path.join(args.logs, f'{name}.log'), 'w')
            command = [sys.executable, recorder, os.path.join(args.logs, f'{name}.memory'), '--',
                       args.make, '--no-print-directory', run['target']]
            active[name] = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT)
            state[name] = 'running'
            in_use += run['peak']
            print(f'{time.strftime("%H:%M:%S")} {name} started ({run["target"]}, {run["peak"]:g} GB, '
                  f'{in_use:g} GB in use)', flush=True)
        if not active and all(s != 'waiting' for s in state.values()):
            break
        time.sleep(5)
    for name in order:
        print(f'{name:24} {state[name]}')
    sys.exit(0 if all(s == 'passed' for s in state.values()) else 1)


if __name__ == '__main__':
    main()
