#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
RUN = os.path.join(ROOT, "tests", "saturation", "run.sh")
FILE = "register_file.v"

# MUTANTS
# Each mutant is a list of (text, replacement) pairs on the lines that the saturation patch adds or
# changes, and every text must occur exactly once in the patched register_file.v.
MUTANTS = [
    ("drop_full_or", "drop_full from & to |",
     [("wire drop_full = &drop_count;", "wire drop_full = |drop_count;")]),
    ("miss_full_or", "miss_full from & to |",
     [("wire miss_full = &miss_count;", "wire miss_full = |miss_count;")]),
    ("reject_full_or", "reject_full from & to |",
     [("wire reject_full = &reject_count;", "wire reject_full = |reject_count;")]),
    ("miss_full_low_bits", "miss_full from the low 15 bits (full at 0x7FFF)",
     [("wire miss_full = &miss_count;", "wire miss_full = &miss_count[14:0];")]),
    ("reject_full_high_bits", "reject_full from bits 15:1 (full at 0xFFFE)",
     [("wire reject_full = &reject_count;", "wire reject_full = &reject_count[15:1];")]),
    ("drop_full_constant", "drop_full compares with 0xFFFE",
     [("wire drop_full = &drop_count;", "wire drop_full = (drop_count == 16'hFFFE);")]),
    ("drop_step_not_dropped", "~ dropped in drop_step",
     [("wire drop_step = drop_event & ~drop_full;", "wire drop_step = drop_event & drop_full;")]),
    ("miss_step_not_dropped", "~ dropped in miss_step",
     [("wire miss_step = miss_event & ~miss_full;", "wire miss_step = miss_event & miss_full;")]),
    ("reject_step_not_dropped", "~ dropped in reject_step",
     [("wire reject_step = reject_event & ~reject_full;", "wire reject_step = reject_event & reject_full;")]),
    ("drop_step_or", "drop_step from & to |",
     [("wire drop_step = drop_event & ~drop_full;", "wire drop_step = drop_event | ~drop_full;")]),
    ("miss_step_or", "miss_step from & to |",
     [("wire miss_step = miss_event & ~miss_full;", "wire miss_step = miss_event | ~miss_full;")]),
    ("saturation_without_drop", "drop term lost from saturation_event",
     [("wire saturation_event = (drop_event & drop_full) | (miss_event & miss_full)",
       "wire saturation_event = (miss_event & miss_full)")]),
    ("saturation_without_miss", "miss term lost from saturation_event",
     [("wire saturation_event = (drop_event & drop_full) | (miss_event & miss_full)",
       "wire saturation_event = (drop_event & drop_full)")]),
    ("saturation_without_reject", "reject term lost from saturation_event",
     [("| (reject_event & reject_full);", ";")]),
    ("saturation_drop_or", "drop term of saturation_event from & to |",
     [("(drop_event & drop_full) | (miss_event", "(drop_event | drop_full) | (miss_event")]),
    ("saturation_drop_from_miss_full", "drop term of saturation_event takes miss_full",
     [("(drop_event & drop_full) | (miss_event", "(drop_event & miss_full) | (miss_event")]),
    ("saturation_and", "| between the drop and miss terms to &",
     [("(drop_event & drop_full) | (miss_event", "(drop_event & drop_full) & (miss_event")]),
    ("drop_gate_takes_miss", "drop clock gate enabled by miss_step",
     [(".enable      (drop_step | reset_on),", ".enable      (miss_step | reset_on),")]),
    ("miss_reject_gates_swapped", "miss and reject clock gate enables swapped",
     [(".enable      (miss_step | reset_on),", ".enable      (reject_step | reset_on),"),
      (".enable      (reject_step | reset_on),", ".enable      (miss_step | reset_on),")]),
    ("miss_gate_takes_drop", "miss clock gate enabled by drop_step",
     [(".enable      (miss_step | reset_on),", ".enable      (drop_step | reset_on),")]),
    ("drop_wraps", "drop clock gate back to drop_event",
     [(".enable      (drop_step | reset_on),", ".enable      (drop_event | reset_on),")]),
    ("miss_wraps", "miss clock gate back to miss_event",
     [(".enable      (miss_step | reset_on),", ".enable      (miss_event | reset_on),")]),
    ("reject_wraps", "reject clock gate back to reject_event",
     [(".enable      (reject_step | reset_on),", ".enable      (reject_event | reset_on),")]),
    ("flag_reset_one", "flag reset value 1",
     [("count_saturated <= 1'b0;", "count_saturated <= 1'b1;")]),
    ("flag_set_zero", "flag set value 0",
     [("count_saturated <= 1'b1;", "count_saturated <= 1'b0;")]),
    ("flag_condition_zero", "flag condition stuck at 0",
     [("end else if (saturation_event) begin", "end else if (1'b0) begin")]),
    ("flag_condition_one", "flag condition stuck at 1",
     [("end else if (saturation_event) begin", "end else if (1'b1) begin")]),
    ("flag_on_burst_clock", "flag clocked by the burst clock gate",
     [("    always @(posedge clk or negedge rst_n) begin\n        if (!rst_n) begin\n            count_saturated",
       "    always @(posedge burst_clk or negedge rst_n) begin\n        if (!rst_n) begin\n            count_saturated")]),
    ("status_bit_moved", "flag read at STATUS[6]",
     [("{26'd0, count_saturated, searching,", "{25'd0, count_saturated, 1'b0, searching,")]),
    ("status_bits_swapped", "STATUS[5] and STATUS[4] swapped",
     [("{26'd0, count_saturated, searching,", "{26'd0, searching, count_saturated,")]),
    ("status_flag_inverted", "STATUS[5] inverted",
     [("{26'd0, count_saturated, searching,", "{26'd0, ~count_saturated, searching,")]),
    ("status_flag_combinational", "STATUS[5] also reads saturation_event of the same cycle",
     [("{26'd0, count_saturated, searching,", "{26'd0, count_saturated | saturation_event, searching,")]),
]

# A comment changes nothing, so it must survive. --control adds it, and the run must then fail.
CONTROL = ("comment_only", "a comment after the flag's set line",
           [("count_saturated <= 1'b1;", "count_saturated <= 1'b1;  // sticky")])


# The pairs of one mutant apply together to the original text, so that two of them can swap texts.
def apply(text, changes):
    for index, (old, _) in enumerate(changes):
        count = text.count(old)
        if count != 1:
            raise ValueError("%r occurs %d times" % (old, count))
        text = text.replace(old, "\0%d\0" % index)
    for index, (_, new) in enumerate(changes):
        text = text.replace("\0%d\0" % index, new)
    return text


def run_bench(rtl, build, bench):
    environment = dict(os.environ, BUILD_DIR=build, SATURATION_BENCHES=bench)
    result = subprocess.run(["sh", RUN, "rtl", rtl], cwd=ROOT, env=environment, capture_output=True, text=True)
    lines = []
    for name in sorted(os.listdir(build)) if os.path.isdir(build) else []:
        if name.startswith("rtl.%s." % bench) and name.endswith(".log"):
            with open(os.path.join(build, name)) as stream:
                lines += stream.read().splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if result.returncode == 0:
        return "passed", ""
    if not verdicts:
        return "error", (result.stdout + result.stderr).strip().splitlines()[-1:]
    failures = [line for line in lines if line.startswith("BENCH FAIL ")]
    return "failed", failures[0] if failures else verdicts[-1]


def judge(source, work, mutant, benches):
    name, _, changes = mutant
    folder = os.path.join(work, name)
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(source, os.path.join(folder, "rtl"))
    path = os.path.join(folder, "rtl", FILE)
    with open(path) as stream:
        text = stream.read()
    with open(path, "w") as stream:
        stream.write(apply(text, changes))
    # The preload bench is quick and kills most mutants, so by default the bench through the ports
    # runs only for those that it leaves.
    for bench in benches:
        outcome, detail = run_bench(os.path.join(folder, "rtl"), os.path.join(folder, "run"), bench)
        if outcome == "error":
            return "error", bench, detail
        if outcome == "failed":
            return "killed", bench, detail
    return "survived", "", ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default=os.path.join(ROOT, "build", "release_2_3", "rtl"))
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "saturation_mutants"))
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--only", nargs="*")
    parser.add_argument("--control", action="store_true", help="add a mutant that changes nothing")
    parser.add_argument("--benches", nargs="+", choices=("preload", "ports"), default=["preload", "ports"],
                        help="benches to run on each mutant, in order")
    args = parser.parse_args()

    source = os.path.abspath(args.rtl)
    with open(os.path.join(source, FILE)) as stream:
        original = stream.read()
    mutants = [m for m in MUTANTS if not args.only or m[0] in args.only]
    if args.control:
        mutants.append(CONTROL)
    for name, _, changes in mutants:
        try:
            apply(original, changes)
        except ValueError as error:
            print("mutant %s does not apply: %s" % (name, error))
            return 2

    # The unchanged design must pass first.
    unchanged = ("unchanged", "", [])
    verdict, _, detail = judge(source, args.work, unchanged, args.benches)
    if verdict != "survived":
        print("the unchanged RTL does not pass: %s %s" % (verdict, detail))
        return 1

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda m: judge(source, args.work, m, args.benches), mutants))

    print("%-32s %-58s %-9s %-8s %s" % ("mutant", "change", "verdict", "bench", "first failure"))
    survivors = []
    for (name, change, _), (verdict, bench, detail) in zip(mutants, results):
        print("%-32s %-58s %-9s %-8s %s" % (name, change, verdict, bench, detail))
        if verdict != "killed":
            survivors.append(name)
    print("%d of %d mutants killed" % (len(mutants) - len(survivors), len(mutants)))
    if survivors:
        print("not killed: %s" % " ".join(survivors))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
