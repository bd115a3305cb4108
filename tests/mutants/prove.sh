#!/bin/sh
# prove.sh PATCH HARNESS: proves the harness tests/mutants/proofs/HARNESS.sby on a copy of rtl/
# with tests/mutants/PATCH.patch applied. Exit 0 when proved, 1 when the proof finds a difference,
# 2 for anything else (build error, time-out, undecided).
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
name=$1
harness=$2
folder=${BUILD_DIR:-$root/build/mutant_proofs}/$name
limit=${PROOF_SECONDS:-3600}

rm -rf "$folder"
mkdir -p "$folder"
cp -r "$root/rtl" "$folder/rtl"
patch -p1 -s -d "$folder" < "$root/tests/mutants/$name.patch" || { echo "$name: patch failed" >&2; exit 2; }

start=$(date +%s)
(cd "$folder" && PROOF_ROOT=$root PROOF_MUTANT=$folder/rtl \
    timeout "$limit" sby -f -d job "$root/tests/mutants/proofs/$harness.sby") > "$folder/sby.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

if [ $status -eq 0 ] && grep -q "DONE (PASS, rc=0)" "$folder/sby.log"; then
    echo "$name: proved equal to the original in $harness ($seconds s)"
    exit 0
fi
if [ $status -eq 2 ] && grep -q "DONE (FAIL, rc=2)" "$folder/sby.log"; then
    echo "$name: differs from the original in $harness ($seconds s), trace in $folder/job/engine_0"
    exit 1
fi
tail -n 5 "$folder/sby.log" >&2
echo "$name: no answer from $harness (exit $status after $seconds s), see $folder/sby.log" >&2
exit 2
