#!/bin/sh
# prove.sh [HARNESS...]: proves each harness of tests/equivalence_3_0 (all of them when none is
# named) and checks karnali_bdm's wiring. Release 3.0's modules come from rtl/, or from PROOF_RTL.
# Exit 0 when every step is proved, 1 when a proof finds a difference, 2 for anything else
# (build error, time-out, undecided).
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
rtl=${PROOF_RTL:-$root/rtl}
build=${BUILD_DIR:-$root/build/equivalence_3_0}
limit=${PROOF_SECONDS:-900}
release_commit=93c01f0
all="memory_bist_idle register_start register_port slot_control llr_output sram_512x32 sram_64x64
burst_buffer trellis_detector wiring"
harnesses=${*:-$all}

# RELEASE 2.3 RTL
# Its modules take the suffix _release, so that both designs stand in one proof. Only module
# names are renamed; the SRAM macros and the gate cell keep theirs.
release=$build/release_2_3
rm -rf "$release"
mkdir -p "$release"
files=$(git -C "$root" ls-tree --name-only "$release_commit" rtl/) || exit 2
for file in $files; do
    git -C "$root" show "$release_commit:$file" > "$release/$(basename "$file")" || exit 2
done
names=$(sed -n -E 's/^module ([a-z_0-9]+).*/\1/p' "$release"/*.v | paste -sd'|')
sed -i -E "s/\\b($names)\\b/\\1_release/g" "$release"/*.v
grep -q '^module register_file_release' "$release/register_file.v" \
    && grep -q 'sram_512x32_release u_bb0' "$release/burst_buffer.v" \
    && grep -q 'RM_IHPSG13_1P_512x32_c2_bm_bist u_macro' "$release/sram_512x32.v" \
    || { echo "release 2.3's modules were not renamed" >&2; exit 2; }

# WIRING
# karnali_bdm may only add connections: each line that release 2.3 had and release 3.0 lacks must
# come back with a comma after it, as the last connection of a port list that grew.
check_wiring() {
    git -C "$root" show "$release_commit:rtl/karnali_bdm.v" > "$build/karnali_bdm_2_3.v" || return 2
    python3 - "$build/karnali_bdm_2_3.v" "$rtl/karnali_bdm.v" <<'PY'
import difflib, sys
old = open(sys.argv[1]).read().splitlines()
new = open(sys.argv[2]).read().splitlines()
removed, added = [], []
for line in difflib.unified_diff(old, new, lineterm='', n=0):
    if line.startswith('-') and not line.startswith('---'):
        removed.append(line[1:])
    elif line.startswith('+') and not line.startswith('+++'):
        added.append(line[1:])
changed = [line for line in removed if line.rstrip() + ',' not in [a.rstrip() for a in added]]
for line in changed:
    print('changed or removed:', line.strip())
print(f'{len(removed)} lines extended, {len(added) - len(removed)} lines added')
sys.exit(1 if changed else 0)
PY
}

# ONE HARNESS
# sby sets up the sources as the .sby file names them; yosys runs its script and model.ys, and
# ABC's dprove (register correspondence, then induction) decides the model. sby's pdr had not
# finished slot_control after two minutes, where dprove takes seconds; the .sby files still run
# with sby alone, for a counterexample trace.
prove_harness() {
    harness=$1
    folder=$2
    (cd "$folder" && PROOF_ROOT=$root PROOF_HERE=$here PROOF_RTL=$rtl PROOF_RELEASE=$release \
        sby --setup -f -d job "$here/$harness.sby") > "$folder/setup.log" 2>&1 \
        || { echo "sby could not set up the sources, see $folder/setup.log"; return 2; }
    sed -n '/^\[script\]/,/^\[/p' "$here/$harness.sby" | sed '1d;/^\[/d' > "$folder/job/src/harness.ys"
    (cd "$folder/job/src" && TMPDIR=/tmp timeout "$limit" yosys -q -l ../../yosys.log \
        -p "script harness.ys; script $here/model.ys") > /dev/null 2>&1 \
        || { echo "the model was not built, see $folder/yosys.log"; return 2; }
    TMPDIR=/tmp timeout "$limit" yosys-abc -c "read_aiger $folder/job/src/model.aig; fold; strash; orpos; dprove -v" \
        > "$folder/abc.log" 2>&1
    status=$?
    if grep -q "^Networks are equivalent" "$folder/abc.log"; then
        return 0
    fi
    if grep -qi "^Networks are not equivalent" "$folder/abc.log"; then
        grep -m 1 "Output .* was asserted\|NOT EQUIVALENT" "$folder/abc.log"
        return 1
    fi
    echo "exit $status, see $folder/abc.log"
    return 2
}

# PROOFS
proved=0
failed=0
undecided=0
for harness in $harnesses; do
    if [ "$harness" = wiring ]; then
        if check_wiring > "$build/wiring.log" 2>&1; then
            echo "wiring: checked, karnali_bdm keeps every connection of release 2.3 ($(tail -n 1 "$build/wiring.log"))"
            proved=$((proved + 1))
        else
            cat "$build/wiring.log" >&2
            echo "wiring: karnali_bdm changes a connection of release 2.3" >&2
            failed=$((failed + 1))
        fi
        continue
    fi
    folder=$build/$harness
    rm -rf "$folder"
    mkdir -p "$folder"
    start=$(date +%s)
    result=$(prove_harness "$harness" "$folder")
    status=$?
    seconds=$(( $(date +%s) - start ))
    case $status in
        0)  echo "$harness: proved ($seconds s)"
            proved=$((proved + 1)) ;;
        1)  echo "$harness: FAILED, a difference was found ($seconds s): $result" >&2
            failed=$((failed + 1)) ;;
        *)  echo "$harness: NOT PROVED, no answer after $seconds s: $result" >&2
            undecided=$((undecided + 1)) ;;
    esac
done

echo "proved $proved, failed $failed, not decided $undecided"
[ $failed -eq 0 ] || exit 1
[ $undecided -eq 0 ] || exit 2
exit 0
