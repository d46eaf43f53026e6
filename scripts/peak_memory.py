#!/usr/bin/env python3
"""Run a command and record the peak memory of its whole process tree.

The command runs in a session of its own. Every two seconds the memory of all
processes of that session is summed from /proc, both as resident set size
(RSS), which counts a page shared by several processes once for each, and as
proportional set size (PSS), which splits a shared page among them and so
adds up to what the session takes from the machine. The largest sums, the
wall time and the exit status are written to the record file as the lines
``peak_rss_mb``, ``peak_pss_mb``, ``wall_s`` and ``exit``. The exit status of
the command is passed on, and a sampling error fails the run rather than
recording a low peak.

usage: peak_memory.py RECORD -- command [args...]
"""
import os
import subprocess
import sys
import time


def session_memory_kb(sid):
    rss = pss = 0
    for entry in os.listdir('/proc'):
        if not entry.isdigit():
            continue
        try:
            with open(f'/proc/{entry}/stat') as f:
                stat = f.read()
            # the command name may hold spaces: split after its closing bracket
            fields = stat[stat.rindex(')') + 2:].split()
            if int(fields[3]) != sid:
                continue
            with open(f'/proc/{entry}/smaps_rollup') as f:
                for line in f:
                    if line.startswith('Rss:'):
                        rss += int(line.split()[1])
                    elif line.startswith('Pss:'):
                        pss += int(line.split()[1])
        except (FileNotFoundError, ProcessLookupError):
            continue  # the process ended between listing and reading
    return rss, pss


def main():
    if len(sys.argv) < 4 or sys.argv[2] != '--':
        sys.exit(__doc__)
    record, command = sys.argv[1], sys.argv[3:]
    start = time.time()
    child = subprocess.Popen(command, start_new_session=True)
    peak = peak_pss = 0
    while child.poll() is None:
        rss, pss = session_memory_kb(child.pid)
        peak = max(peak, rss)
        peak_pss = max(peak_pss, pss)
        time.sleep(2)
    wall = time.time() - start
    os.makedirs(os.path.dirname(os.path.abspath(record)), exist_ok=True)
    with open(record, 'w') as f:
        f.write(f'peak_rss_mb {peak / 1024:.0f}\npeak_pss_mb {peak_pss / 1024:.0f}\nwall_s {wall:.0f}\n'
                f'exit {child.returncode}\n')
    if peak == 0 or peak_pss == 0:
        sys.exit(f'peak_memory: no memory was sampled for {command[0]}')
    sys.exit(child.returncode)


if __name__ == '__main__':
    main()
