#!/usr/bin/env python3
"""Write the manifest of the hand-off views: the commit, the runs behind them, each file's sha256, and the extraction
of each SPEF file against sign-off's."""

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


def same_extraction(first, second):
    """Whether two SPEF files are equal but for their *DATE lines."""
    with open(first) as one, open(second) as other:
        return [line for line in one if not line.startswith("*DATE")] == \
            [line for line in other if not line.startswith("*DATE")]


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
    parser.add_argument("--extraction", nargs=3, action="append", default=[], metavar=("FOLDER", "STEP", "RULES"),
                        help="the flow step and rules file that the SPEF files of a folder come from")
    parser.add_argument("--spef-signoff", nargs=2, action="append", default=[], metavar=("PATH", "SIGNOFF"),
                        help="sign-off's extraction of the same layout, which the SPEF file is compared with")
    parser.add_argument("--merged", nargs=3, action="append", default=[], metavar=("PATH", "GDS", "REPORT"),
                        help="a partition's GDS merged into the listed GDS file, and the merge check's report")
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
    digests = {}
    for path, target, source in arguments.file:
        full = os.path.join(arguments.base, path)
        if not os.path.isfile(full) or os.path.getsize(full) == 0:
            print("manifest: %s is missing or empty" % full)
            return 1
        if target not in runs and target != "handoff":
            print("manifest: %s names the unknown run %s" % (path, target))
            return 1
        digests[path] = sha256(full)
        lines.append("%s  %d  %s  %s  %s" % (digests[path], os.path.getsize(full), path, target, source))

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

    # Each merged GDS names the partition GDS in it, with that file's digest,
    # and the report of the check that compared the two.
    if arguments.merged:
        lines += ["#", "# merged GDS"]
    for path, gds, report in arguments.merged:
        if path not in digests:
            print("manifest: merged GDS %s is not a listed file" % path)
            return 1
        for needed in (gds, report):
            if not os.path.isfile(needed) or os.path.getsize(needed) == 0:
                print("manifest: %s, merged into %s, is missing or empty" % (needed, path))
                return 1
        lines.append("# %s: holds the partition GDS %s (sha256 %s, %d bytes, written %s); merge check %s" % (
            path, gds, sha256(gds), os.path.getsize(gds), modified(gds), report))

    # Each SPEF file names its extraction and is compared with sign-off's
    # extraction of the same layout, where a sign-off run is in the build.
    extraction = {folder: (step, rules) for folder, step, rules in arguments.extraction}
    signoff = dict(arguments.spef_signoff)
    spefs = [path for path in digests if path.endswith(".spef")]
    if spefs:
        lines += ["#", "# parasitics"]
    for path in spefs:
        folder = os.path.dirname(path)
        if folder not in extraction or path not in signoff:
            print("manifest: %s needs --extraction for %s and --spef-signoff" % (path, folder))
            return 1
        step, rules = extraction[folder]
        shared = {digests[other] for other in spefs if os.path.dirname(other) == folder}
        if len(shared) == 1:
            corners = "one extraction for every corner (the SPEF files of %s are identical)" % folder
        else:
            corners = "an extraction for each corner"
        lines.append("# %s: %s, rules %s, %s" % (path, step, rules, corners))
        reference = signoff[path]
        if not os.path.isfile(reference):
            lines.append("# %s: not compared, no sign-off extraction %s in this build" % (path, reference))
        elif same_extraction(os.path.join(arguments.base, path), reference):
            lines.append("# %s: equal to sign-off's extraction %s but for its date" % (path, reference))
        else:
            print("manifest: %s differs from sign-off's extraction %s" % (path, reference))
            return 1

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("manifest: %d files, %d of them from other rules, commit %s%s" % (len(arguments.file) + others, others,
                                                                          commit[:12], ", tree dirty" if changes else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
