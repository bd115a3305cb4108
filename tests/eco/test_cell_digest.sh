#!/usr/bin/env bash
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
digest_script="$root/scripts/cell_digest.py"

if [ $# -ne 1 ] || [ ! -r "$1" ]; then
    echo "usage: BUILD_DIR=folder $0 final.def" >&2
    exit 2
fi
source_def=$1
work=${BUILD_DIR:-$root/build}/eco/test_cell_digest
rm -rf "$work"
mkdir -p "$work" || exit 2
digest="$work/digest.txt"
copy="$work/changed.def"
passed=0
failed=0

# DEF EDITS
# Each edit writes a copy of the DEF with one change to the first component that fits, and prints
# the y of the row it touched ("none" when it touched no row).
edit() {
    local kind=$1
    python3 - "$kind" "$source_def" "$copy" <<'PY'
import re
import sys

kind, source, target = sys.argv[1:4]
placed = re.compile(r"^(\s*- (\S+) (\S+) .*\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;)$")
with open(source, encoding="utf-8", errors="surrogateescape") as stream:
    lines = stream.read().split("\n")
start = next(i for i, line in enumerate(lines) if line.startswith("COMPONENTS "))
end = next(i for i in range(start, len(lines)) if lines[i].startswith("END COMPONENTS"))
count = int(lines[start].split()[1])


def first(condition):
    for i in range(start + 1, end):
        match = placed.match(lines[i])
        if match and condition(match):
            return i, match
    sys.exit("no component fits the edit %s" % kind)


row = "none"
if kind == "move":
    i, match = first(lambda m: m.group(4) == "PLACED" and not m.group(2).startswith("FILLER"))
    x = int(match.group(5))
    lines[i] = lines[i].replace("( %d %s )" % (x, match.group(6)), "( %d %s )" % (x + 480, match.group(6)))
    row = match.group(6)
elif kind == "master":
    i, match = first(lambda m: m.group(3) == "sg13g2_nand2_1")
    lines[i] = lines[i].replace(" sg13g2_nand2_1 ", " sg13g2_nor2_1 ", 1)
    row = match.group(6)
elif kind == "orientation":
    i, match = first(lambda m: m.group(7) == "N" and m.group(4) == "PLACED")
    lines[i] = lines[i][:-len("N ;")] + "FN ;"
    row = match.group(6)
elif kind == "status":
    i, match = first(lambda m: m.group(4) == "PLACED")
    lines[i] = lines[i].replace("+ PLACED (", "+ FIXED (")
    row = match.group(6)
elif kind in ("remove", "remove_keep_count"):
    i, match = first(lambda m: True)
    del lines[i]
    if kind == "remove":
        lines[start] = "COMPONENTS %d ;" % (count - 1)
    row = match.group(6)
elif kind == "add":
    i, match = first(lambda m: m.group(4) == "PLACED")
    lines.insert(i + 1, lines[i].replace(match.group(2), match.group(2) + "_added", 1))
    lines[start] = "COMPONENTS %d ;" % (count + 1)
    row = match.group(6)
elif kind == "garbled":
    i, match = first(lambda m: True)
    lines[i] = lines[i].replace("( %s %s )" % (match.group(5), match.group(6)), "( %s )" % match.group(5))
elif kind == "no_components":
    del lines[start:end + 1]
elif kind == "split_lines":
    i, match = first(lambda m: "\\" in m.group(2))
    name_end = lines[i].index(match.group(3)) + len(match.group(3))
    head, tail = lines[i][:name_end], lines[i][name_end:].strip()
    lines[i] = head + "\n      + WEIGHT 1\n      " + tail.replace(" ;", "\n      ;")
else:
    sys.exit("unknown edit %s" % kind)

with open(target, "w", encoding="utf-8", errors="surrogateescape") as stream:
    stream.write("\n".join(lines))
print(row)
PY
}

# EXPECTED OUTCOMES
# expect NAME STATUS PATTERN: the check of the copy must exit with STATUS and print PATTERN.
expect() {
    local name=$1 status=$2 pattern=$3 def=${4:-$copy}
    python3 "$digest_script" check --def "$def" --digest "$digest" > "$work/$name.log" 2>&1
    local actual=$?
    if [ "$actual" -ne "$status" ]; then
        echo "FAIL $name: exit $actual, expected $status"
        tail -5 "$work/$name.log"
        failed=$((failed + 1))
    elif ! grep -q -- "$pattern" "$work/$name.log"; then
        echo "FAIL $name: exit $actual but no '$pattern' in the output"
        tail -5 "$work/$name.log"
        failed=$((failed + 1))
    else
        echo "ok   $name: $(grep -- "$pattern" "$work/$name.log" | head -1)"
        passed=$((passed + 1))
    fi
}

changed() {
    local name=$1
    local row
    row=$(edit "$name") || { echo "FAIL $name: cannot make the copy"; failed=$((failed + 1)); return; }
    if cmp -s "$source_def" "$copy"; then
        echo "FAIL $name: the copy equals the DEF"
        failed=$((failed + 1))
        return
    fi
    expect "$name" 1 "^row $row: "
    grep -q "cell digest: DIFFERENT" "$work/$name.log" \
        || { echo "FAIL $name: no DIFFERENT verdict"; failed=$((failed + 1)); }
}

broken() {
    local name=$1
    edit "$name" > /dev/null || { echo "FAIL $name: cannot make the copy"; failed=$((failed + 1)); return; }
    expect "$name" 2 "cell digest: ERROR"
}

# DIGEST OF THE DEF
start=$(date +%s)
if ! python3 "$digest_script" write --def "$source_def" --out "$digest" --source "$source_def"; then
    echo "FAIL write: no digest"
    exit 1
fi
echo "write took $(( $(date +%s) - start )) s, $(wc -l < "$digest") lines"
expect same 0 "cell digest: SAME" "$source_def"

# CHANGES TO CATCH
for name in move master orientation status remove add; do
    changed "$name"
done

# INPUTS THAT ARE ERRORS
broken remove_keep_count
broken garbled
broken no_components
expect missing_def 2 "cell digest: ERROR" "$work/none.def"
mv "$digest" "$work/digest_kept.txt"
expect missing_digest 2 "cell digest: ERROR" "$source_def"
cp "$work/digest_kept.txt" "$digest"
sed -i '0,/^row /s/^row \([0-9]*\) \([0-9]*\) /row \1 1\2 /' "$digest"
expect edited_digest 2 "does not match its rows" "$source_def"
cp "$work/digest_kept.txt" "$digest"

# LAYOUT OF THE TEXT ONLY
if row=$(edit split_lines); then
    expect split_lines 0 "cell digest: SAME"
else
    echo "FAIL split_lines: cannot make the copy"
    failed=$((failed + 1))
fi

rm -f "$copy"
echo "cell digest test: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
