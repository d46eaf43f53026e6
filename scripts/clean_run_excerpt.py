#!/usr/bin/env python3
"""Write the report excerpt of a whole make signoff run.

Reads the runner's log (make signoff's output) and the run logs in the
runner's log folder, and writes: a header with the commit, start, end and
exit status; the runner's log from its first 'runs:' line to the end (its
command line left out); the last SIGNOFF line of each sign-off, release and
MBIST run's log; and the PASS and FAIL lines of the build, check, rebuilt
and arc comparison runs, with the result lines of the reset and descriptor
read benches (each seed's counts and exit). A missing log, or a sign-off run's log without a
SIGNOFF line, fails. The runs default to those of release 1.6;
--signoff-runs and --check-runs name others, as comma-separated lists.
"""
import argparse
import os
import re
import sys

SIGNOFF_RUNS = ['antenna-1-5-signoff', 'antenna-1-5-release', 'antenna-1-5-mbist',
                'top-1-6-signoff', 'top-1-6-release', 'top-1-6-mbist',
                'antenna-1100-signoff', 'antenna-1100-release', 'antenna-1100-mbist',
                'top-1100-signoff', 'top-1100-release', 'top-1100-mbist']
CHECK_RUNS = ['top-1-5', 'top-1-6', 'top-1-6-checks', 'top-1100-checks', 'rebuilt', 'arcs-1-5']
VERDICT = re.compile(r'\b(PASS|FAIL)\b')
# lines that make echoes for a recipe, rather than a result
RECIPE = re.compile(r'^\s*(for |if |else |echo |python3 |cmp |status=|\|\||\$|\()|; then|; do |\\$')
# result lines of the reset and descriptor read benches, which carry no PASS or FAIL word
BENCH = re.compile(r'^(mbist reset: |descriptor reads: |all accesses: |seed \d+ exited )')


def read(path):
    if not os.path.isfile(path):
        sys.exit(f'clean_run_excerpt: {path} is missing')
    return open(path, errors='replace').read().splitlines()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--runner-log', required=True, help="make signoff's output")
    parser.add_argument('--logs', required=True, help="the runner's log folder")
    parser.add_argument('--commit', required=True)
    parser.add_argument('--start', required=True)
    parser.add_argument('--end', required=True)
    parser.add_argument('--exit', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--signoff-runs', help='sign-off, release and MBIST runs, comma-separated')
    parser.add_argument('--check-runs', help='build, check, rebuilt and comparison runs, comma-separated')
    args = parser.parse_args()

    runner = read(args.runner_log)
    first = next((i for i, line in enumerate(runner) if line.startswith('runs: ')), None)
    if first is None:
        sys.exit(f"clean_run_excerpt: {args.runner_log} has no 'runs:' line")
    lines = [f'# make signoff, whole, from a fresh clone of commit {args.commit} with an empty build folder',
             f'# started {args.start}, ended {args.end}, exit status {args.exit}',
             "# the runner's log (its command line left out), then the last line of each sign-off run's log",
             '# written by scripts/clean_run_excerpt.py',
             '#']
    lines += runner[first:]
    lines.append('#')
    signoff_runs = args.signoff_runs.split(',') if args.signoff_runs else SIGNOFF_RUNS
    check_runs = args.check_runs.split(',') if args.check_runs else CHECK_RUNS
    for run in signoff_runs:
        verdicts = [line for line in read(os.path.join(args.logs, f'{run}.log')) if line.startswith('SIGNOFF ')]
        if not verdicts:
            sys.exit(f'clean_run_excerpt: {run}.log has no SIGNOFF line')
        lines.append(f'{run}: {verdicts[-1]}')
    if args.check_runs:
        lines += ['#', '# the verdict lines of the runs ' + ', '.join(check_runs)]
    else:
        lines += ['#', "# the verdict lines of the 1.5 top's build, the project checks, the rebuilt check and the arc"
                  ' comparison']
    for run in check_runs:
        for line in read(os.path.join(args.logs, f'{run}.log')):
            if (VERDICT.search(line) or BENCH.search(line)) and not RECIPE.search(line):
                lines.append(f'{run}: {line.strip()}')
    with open(args.out, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    return 0


if __name__ == '__main__':
    sys.exit(main())
