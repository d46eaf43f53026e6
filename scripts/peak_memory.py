#!/usr/bin/env python3
"""Run a command and record the peak memory of its whole process tree.

The command runs in a session of its own. Every two seconds the resident
set sizes of all processes of that session are summed from /proc; the
largest sum, the wall time and the exit status are written to the record
file as three lines ``peak_rss_mb``, ``wall_s`` and ``exit``. The exit
status of the command is passed on, and a sampling error fails the run
rather than recording a low peak.

usage: peak_memory.py RECORD -- command [args...]
"""
import os
import subprocess
import sys
import time


def session_rss_kb(sid):
    total = 0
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
            with open(f'/proc/{entry}/status') as f:
                for line in f:
                    if line.startswith('VmRSS:'):
                        total += int(line.split()[1])
                        break
        except (FileNotFoundError, ProcessLookupError):
            continue  # the process ended between listing and reading
    return total


def main():
    if len(sys.argv) < 4 or sys.argv[2] != '--':
        sys.exit(__doc__)
    record, command = sys.argv[1], sys.argv[3:]
    start = time.time()
    child = subprocess.Popen(command, start_new_session=True)
    peak = 0
    while child.poll() is None:
        peak = max(peak, session_rss_kb(child.pid))
        time.sleep(2)
    wall = time.time() - start
    os.makedirs(os.path.dirname(os.path.abspath(record)), exist_ok=True)
    with open(record, 'w') as f:
        f.write(f'peak_rss_mb {peak / 1024:.0f}\nwall_s {wall:.0f}\nexit {child.returncode}\n')
    if peak == 0:
        sys.exit(f'peak_memory: no memory was sampled for {command[0]}')
    sys.exit(child.returncode)


if __name__ == '__main__':
    main()
