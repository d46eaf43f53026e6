#!/usr/bin/env python3
"""Write the manifest of the hand-off views: the commit, the runs behind them, and each file's sha256."""

import argparse
import datetime
import hashlib
import os
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    return subprocess.run(["git", *arguments], check=True, capture_output=True, text=True).stdout


def modified(path):
    stamp = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    return stamp.strftime("%Y-%m-%d %H:%M:%S UTC")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--base", required=True, help="folder that the listed files are named from")
    parser.add_argument("--run", nargs=2, action="append", default=[], metavar=("TARGET", "DATABASE"))
    parser.add_argument("--file", nargs=3, action="append", default=[], metavar=("PATH", "TARGET", "FROM"))
    parser.add_argument("--folder", action="append", default=[], help="folder whose other files are listed too")
    arguments = parser.parse_args()

    commit = git("rev-parse", "HEAD").strip()
    changes = [line for line in git("status", "--porcelain").splitlines() if line.strip()]

    lines = ["# hand-off views of redm_antenna and redm_top", "# commit %s" % commit]
    if changes:
        lines.append("# working tree dirty: %d paths differ from the commit" % len(changes))
        lines += ["#   %s" % change for change in changes]
    else:
        lines.append("# working tree clean")

    runs = {}
    for target, database in arguments.run:
        if not os.path.isfile(database):
            print("manifest: database %s of %s is missing" % (database, target))
            return 1
        runs[target] = database
        lines.append("# run %s: %s, written %s, sha256 %s" % (target, database, modified(database), sha256(database)))

    lines += ["#", "# sha256  bytes  file  run  from"]
    for path, target, source in arguments.file:
        full = os.path.join(arguments.base, path)
        if not os.path.isfile(full) or os.path.getsize(full) == 0:
            print("manifest: %s is missing or empty" % full)
            return 1
        if target not in runs and target != "handoff":
            print("manifest: %s names the unknown run %s" % (path, target))
            return 1
        lines.append("%s  %d  %s  %s  %s" % (sha256(full), os.path.getsize(full), path, target, source))

    # Files that other rules put into the folders are listed with their
    # digest, so that the manifest covers everything that is handed off.
    listed = {path for path, target, source in arguments.file}
    others = 0
    for folder in arguments.folder:
        for name in sorted(os.listdir(os.path.join(arguments.base, folder))):
            path = os.path.join(folder, name)
            full = os.path.join(arguments.base, path)
            if path in listed or not os.path.isfile(full):
                continue
            lines.append("%s  %d  %s  -  not made by make handoff" % (sha256(full), os.path.getsize(full), path))
            print("manifest: %s is not made by make handoff, listed without its run" % path)
            others += 1

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("manifest: %d files, %d of them from other rules, commit %s%s" % (len(arguments.file) + others, others,
                                                                          commit[:12], ", tree dirty" if changes else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
