#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
CASES = "tests/cases"
RELEASE = "d10c3cd"

# FILES AND FIELDS
# The LLR beats and the estimates are function and must match line for line. In a burst record
# {last_sample[23:0], bin[7:0], candidate[7:0], handoff_cycles[7:0], beats[7:0]} only handoff_cycles
# follows the schedule. The other case files are left out because the case end, and with it the
# sample count, the end event and its expected LAST_HANDOFF, moves with the schedule bounds.
EXACT_FILES = ("expect.hex", "estimates.hex")
BURST_FILE = "bursts.hex"
HANDOFF_FIELD = 0xFF << 8


def git(*arguments):
    return subprocess.run(["git", "-C", ROOT] + list(arguments), check=True, capture_output=True,
                          text=True).stdout


def cases_at(commit):
    listing = git("ls-tree", "-d", "--name-only", "%s:%s" % (commit, CASES))
    return sorted(name for name in listing.split() if name)


def read_at(commit, case, name):
    try:
        return git("show", "%s:%s/%s/%s" % (commit, CASES, case, name)).splitlines()
    except subprocess.CalledProcessError:
        return None


def read_here(folder, case, name):
    path = os.path.join(folder, case, name)
    if not os.path.isfile(path):
        return None
    with open(path) as stream:
        return stream.read().splitlines()


def first_difference(old, new, mask=0):
    # Line index of the first difference, with the masked bits ignored, or None
    for index, (old_line, new_line) in enumerate(zip(old, new)):
        if (int(old_line, 16) & ~mask) != (int(new_line, 16) & ~mask):
            return index
    if len(old) != len(new):
        return min(len(old), len(new))
    return None


def handoff_changes(old, new):
    return sum(1 for old_line, new_line in zip(old, new)
               if (int(old_line, 16) ^ int(new_line, 16)) & HANDOFF_FIELD)


def compare_case(folder, commit, case):
    faults = []
    notes = []
    for name in EXACT_FILES + (BURST_FILE,):
        old = read_at(commit, case, name)
        new = read_here(folder, case, name)
        if old is None or new is None:
            faults.append("%s missing %s" % (name, "at " + commit if old is None else "here"))
            continue
        mask = HANDOFF_FIELD if name == BURST_FILE else 0
        try:
            line = first_difference(old, new, mask)
        except ValueError as error:
            faults.append("%s unreadable (%s)" % (name, error))
            continue
        if line is not None:
            faults.append("%s differs from line %d (%d lines at %s, %d here)"
                          % (name, line + 1, len(old), commit, len(new)))
        elif name == BURST_FILE and handoff_changes(old, new):
            notes.append("handoff_cycles changed in %d of %d bursts" % (handoff_changes(old, new), len(old) - 1))
    return faults, notes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--commit", default=RELEASE)
    parser.add_argument("--cases", default=os.path.join(ROOT, CASES))
    args = parser.parse_args()

    old_cases = cases_at(args.commit)
    new_cases = sorted(name for name in os.listdir(args.cases) if os.path.isdir(os.path.join(args.cases, name)))
    failed = 0

    for case in old_cases:
        if case not in new_cases:
            print("FAIL %-13s missing here" % case)
            failed += 1
            continue
        faults, notes = compare_case(args.cases, args.commit, case)
        if faults:
            failed += 1
            for fault in faults:
                print("FAIL %-13s %s" % (case, fault))
        else:
            print("same %-13s %s" % (case, "; ".join(notes) or "identical"))

    for case in new_cases:
        if case not in old_cases:
            print("new  %-13s not at %s, not compared" % (case, args.commit))

    print("%d of %d cases at %s differ or are missing" % (failed, len(old_cases), args.commit))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
