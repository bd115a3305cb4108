#!/usr/bin/env bash
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
compare_script="$root/scripts/gds_layers.py"
python=${PYTHON_EXE:-python3}
layer_file=${LAYER_FILE:-${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp}

if [ $# -ne 2 ] || [ ! -r "$1" ]; then
    echo "usage: BUILD_DIR=folder $0 layout.gds top_cell" >&2
    exit 2
fi
source_gds=$1
top=$2
work=${BUILD_DIR:-$root/build}/eco/test_gds_layers
rm -rf "$work"
mkdir -p "$work" || exit 2
passed=0
failed=0

pass() {
    echo "ok   $1"
    passed=$((passed + 1))
}

fail() {
    echo "FAIL $1"
    failed=$((failed + 1))
}

compare() {
    local name=$1 new=$2
    shift 2
    local start
    start=$(date +%s)
    "$python" "$compare_script" --old "$source_gds" --new "$new" --top "$top" --layers "$layer_file" \
        --report "$work/$name.report" "$@" > "$work/$name.log" 2>&1
    local status=$?
    echo "     $name: exit $status after $(( $(date +%s) - start )) s; $(grep -E '^(layers different|gds layers|time):' "$work/$name.log" | tr '\n' ' ')"
    return $status
}

# Prints the layer/datatype of every row of a report whose verdict is VERDICT, comma-separated.
rows() {
    awk -v verdict="$2" '$1 ~ /^[0-9]+\/[0-9]+$/ && $7 == verdict { print $1 }' "$1" | sort | paste -sd, -
}

# LAYOUT EDITS
# Each edit writes a copy of the layout with one change and prints the layers the change must
# show on and, on a second line, the layers it was made on. The layers are found by a flat XOR
# clipped to windows around the change, apart from the script under test.
edit() {
    local kind=$1 target=$2
    "$python" - "$kind" "$source_gds" "$top" "$target" <<'PY'
import sys

import klayout.db as db

kind, source, top_name, target = sys.argv[1:5]
old = db.Layout()
old.read(source)
layout = db.Layout()
layout.read(source)
top = layout.cell(top_name)
micron = int(round(1 / layout.dbu))
step = max(1, int(round(0.005 / layout.dbu)))


def via_instances():
    for instance in top.each_inst():
        if "via" in instance.cell.name.lower() and not instance.is_regular_array():
            yield instance


if kind == "metal2":
    metal2 = layout.layer(10, 0)
    die = top.bbox()
    size = 3 * micron // 10
    box = None
    for i in range(1, 400):
        corner = db.Point(die.left + die.width() * (i % 20) // 20 + 7 * i,
                          die.bottom + die.height() * (i // 20) // 20 + 3 * i)
        candidate = db.Box(corner, corner + db.Vector(size, size))
        covered = db.Region(top.begin_shapes_rec_overlapping(metal2, candidate))
        if not (db.Region(candidate) - covered).is_empty():
            box = candidate
            break
    if box is None:
        sys.exit("no place without Metal2 found")
    top.shapes(metal2).insert(box)
    windows = [box.enlarged(micron, micron)]
    made_on = [(10, 0)]
elif kind == "via_moved":
    instance = next(via_instances(), None)
    if instance is None:
        sys.exit("no via instance in the top cell")
    before = instance.bbox()
    cell = instance.cell
    top.transform(instance, db.Trans(db.Vector(step, 0)))
    windows = [before.enlarged(micron, micron)]
    made_on = [(layout.get_info(index).layer, layout.get_info(index).datatype)
               for index in layout.layer_indexes() if not cell.shapes(index).is_empty()]
elif kind in ("via_added", "via_new_cell"):
    instance = next(via_instances(), None)
    if instance is None:
        sys.exit("no via instance in the top cell")
    cell = instance.cell
    if kind == "via_new_cell":
        copied = layout.create_cell(cell.name + "_eco")
        copied.copy_shapes(cell)
        cell = copied
    placement = db.Trans(db.Vector(step, 0)) * instance.trans
    added = top.insert(db.CellInstArray(cell.cell_index(), placement))
    windows = [added.bbox().enlarged(micron, micron)]
    made_on = [(layout.get_info(index).layer, layout.get_info(index).datatype)
               for index in layout.layer_indexes() if not cell.shapes(index).is_empty()]
elif kind == "subcell":
    counts = {}
    for instance in via_instances():
        cell = instance.cell
        if list(cell.each_parent_cell()) == [top.cell_index()] and cell.child_cells() == 0:
            counts[cell.cell_index()] = counts.get(cell.cell_index(), 0) + 1
    if not counts:
        sys.exit("no via cell used only by the top cell")
    cell = layout.cell(min(counts, key=lambda index: (counts[index], index)))
    shapes = [(shape.bbox().area(), index, shape) for index in layout.layer_indexes()
              for shape in cell.shapes(index).each()]
    area, index, shape = min(shapes, key=lambda entry: entry[:2])
    shape.transform(db.Trans(db.Vector(step, 0)))
    windows = [instance.bbox().enlarged(micron, micron) for instance in top.each_inst()
               if instance.cell_index == cell.cell_index()]
    made_on = [(layout.get_info(index).layer, layout.get_info(index).datatype)]
else:
    sys.exit("unknown edit %s" % kind)

layout.write(target)
new = db.Layout()
new.read(target)

expected = set()
keys = {(info.layer, info.datatype) for side in (old, new) for info in side.layer_infos()}
for key in sorted(keys):
    for window in windows:
        clip = db.Region(window)
        regions = []
        for side in (old, new):
            index = side.find_layer(*key)
            if index is None:
                regions.append(db.Region())
            else:
                flat = db.Region(side.cell(top_name).begin_shapes_rec_overlapping(index, window))
                regions.append(flat & clip)
        if not (regions[0] ^ regions[1]).is_empty():
            expected.add(key)
print(",".join("%d/%d" % key for key in sorted(expected)))
print(",".join("%d/%d" % key for key in made_on))
PY
}

# SAME LAYOUT
if compare self "$source_gds"; then
    status=0
else
    status=$?
fi
all_layers=$(rows "$work/self.report" SAME)
different=$(rows "$work/self.report" DIFFERENT)
if [ "$status" -ne 0 ] || [ -z "$all_layers" ] || [ -n "$different" ]; then
    fail "self: exit $status, different layers '$different'"
else
    pass "self: every layer SAME ($(echo "$all_layers" | tr ',' '\n' | wc -l) layers)"
fi
if compare self_same "$source_gds" --same "$all_layers" && grep -q "gds layers: PASS" "$work/self_same.log"; then
    pass "self_same: exit 0 with --same on every layer"
else
    fail "self_same: no pass with --same on every layer"
    tail -3 "$work/self_same.log"
fi

# CHANGES TO CATCH
# The layout must differ on exactly the layers the windowed XOR found, among them a layer the
# change was made on, and fail with those layers in --same. A via moved or added 5 nm beside
# another may keep its metal inside the wires, so only its cut is sure to show.
for kind in metal2 via_moved via_added via_new_cell subcell; do
    copy="$work/$kind.gds"
    if ! answer=$(edit "$kind" "$copy") || [ -z "$(echo "$answer" | sed -n 1p)" ]; then
        fail "$kind: cannot make a visible change"
        continue
    fi
    expected=$(echo "$answer" | sed -n 1p)
    made_on=$(echo "$answer" | sed -n 2p)
    same_list=$expected
    [ "$kind" = metal2 ] && same_list=Metal2.drawing
    compare "$kind" "$copy" --same "$same_list"
    status=$?
    reported=$(rows "$work/$kind.report" DIFFERENT)
    hit=$(echo "$made_on" | tr ',' '\n' | grep -xF -f <(echo "$reported" | tr ',' '\n') | head -1)
    if [ -z "$hit" ]; then
        fail "$kind: no layer the change was made on ($made_on) is DIFFERENT"
    elif [ "$status" -ne 1 ]; then
        fail "$kind: exit $status with --same $same_list, expected 1"
    elif [ "$reported" != "$expected" ]; then
        fail "$kind: DIFFERENT on '$reported', the windowed XOR finds '$expected'"
    else
        pass "$kind: DIFFERENT on $reported, exit 1 with --same $same_list"
    fi
    rm -f "$copy"
done

# INPUTS THAT ARE ERRORS
expect_error() {
    local name=$1
    shift
    "$python" "$compare_script" "$@" > "$work/$name.log" 2>&1
    local status=$?
    if [ "$status" -eq 2 ] && grep -q "gds layers: ERROR" "$work/$name.log"; then
        pass "$name: $(grep "gds layers: ERROR" "$work/$name.log")"
    else
        fail "$name: exit $status, expected 2"
    fi
}
expect_error missing_file --old "$source_gds" --new "$work/none.gds" --top "$top" --layers "$layer_file"
expect_error missing_top --old "$source_gds" --new "$source_gds" --top "${top}_none" --layers "$layer_file"
expect_error unknown_layer --old "$source_gds" --new "$source_gds" --top "$top" --layers "$layer_file" \
    --same Metal2.drawin

echo "gds layers test: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
