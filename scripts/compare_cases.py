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

# EXTENDED CASES
# A case listed here has new slots after those of the release, and says why. Its beats, burst records
# and estimates at the release must come first in the new files. So must its samples and its events
# (without the end and the reads at the end), which shows that the appended part left the stream and
# the settings before it alone.
EXTENDED = {
    "windows": "the full-load lead test is appended, because the bench has no room for a run of its own",
}
PREFIX_FILES = ("samples.hex", "events.hex")
EVENT_KIND_SHIFT = 72
EVENT_LIST_END = 0
EVENT_END = 4
EVENT_EXPECT = 5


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


def case_events(lines):
    # The end of a case, the reads at its end and the closing word follow the schedule or the length
    return [line for line in lines
            if int(line, 16) >> EVENT_KIND_SHIFT not in (EVENT_LIST_END, EVENT_END, EVENT_EXPECT)]


def records(lines):
    # Records of a file closed by an all-ones word, or None when that word is missing
    if not lines or int(lines[-1], 16) != (1 << (4 * len(lines[-1]))) - 1:
        return None
    return lines[:-1]


def prefix_fault(old, new, commit, mask=0):
    if len(new) < len(old):
        return "is cut short (%d lines here, %d at %s)" % (len(new), len(old), commit)
    line = first_difference(old, new[:len(old)], mask)
    if line is not None:
        return "differs from line %d (%d lines at %s, %d here)" % (line + 1, len(old), commit, len(new))
    return None


def compare_case(folder, commit, case):
    faults = []
    notes = []
    extended = case in EXTENDED
    appended = {}
    for name in EXACT_FILES + (BURST_FILE,) + (PREFIX_FILES if extended else ()):
        old = read_at(commit, case, name)
        new = read_here(folder, case, name)
        if old is None or new is None:
            faults.append("%s missing %s" % (name, "at " + commit if old is None else "here"))
            continue
        mask = HANDOFF_FIELD if name == BURST_FILE else 0
        try:
            if name == "events.hex":
                fault = prefix_fault(case_events(old), case_events(new), commit)
            elif name in PREFIX_FILES:
                fault = prefix_fault(old, new, commit)
            elif extended:
                old, new = records(old), records(new)
                if old is None or new is None:
                    fault = "is not closed by an all-ones word %s" % ("at " + commit if old is None else "here")
                else:
                    fault = prefix_fault(old, new, commit, mask)
                    appended[name] = (len(old), len(new) - len(old))
            else:
                line = first_difference(old, new, mask)
                fault = None if line is None else "differs from line %d (%d lines at %s, %d here)" \
                    % (line + 1, len(old), commit, len(new))
        except ValueError as error:
            fault = "unreadable (%s)" % error
        if fault is not None:
            faults.append("%s %s" % (name, fault))
        elif name == BURST_FILE and handoff_changes(old, new):
            count = len(old) if extended else len(old) - 1
            notes.append("handoff_cycles changed in %d of %d bursts" % (handoff_changes(old, new), count))
    if extended and not faults:
        beats, bursts = appended["expect.hex"], appended[BURST_FILE]
        notes.insert(0, "extended: the %d beats and %d bursts at %s come first, %d beats and %d bursts appended"
                     % (beats[0], bursts[0], commit, beats[1], bursts[1]))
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
