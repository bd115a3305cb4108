#!/bin/sh
# prove.sh HARNESS [RTL_FOLDER [RELEASE_FOLDER]]: proves the harness tests/gating/HARNESS.sby, which
# holds a module with clock gates against release 2.0's module without them (tests/gating/release_2_0,
# or RELEASE_FOLDER). The gated module comes from rtl/, or from RTL_FOLDER. Exit 0 when proved, 1
# when the proof finds a difference, 2 for anything else (build error, time-out, undecided).
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
harness=$1
rtl=${2:-$root/rtl}
release=${3:-$root/tests/gating/release_2_0}
folder=${BUILD_DIR:-$root/build/gating_proofs}/$harness
limit=${PROOF_SECONDS:-3600}

rm -rf "$folder"
mkdir -p "$folder/release"
# Release 2.0's modules take the suffix _release, so that both designs stand in one proof.
for file in "$release"/*.v; do
    sed -E -e 's/^module ([a-z_0-9]+)/module \1_release/' \
        -e 's/^( +)register_file u_register_file/\1register_file_release u_register_file/' \
        "$file" > "$folder/release/$(basename "$file")"
done
grep -q '^module register_port_release' "$folder/release/register_port.v" \
    && grep -q 'register_file_release u_register_file' "$folder/release/register_port.v" \
    || { echo "$harness: release 2.0's modules were not renamed" >&2; exit 2; }
start=$(date +%s)
(cd "$folder" && PROOF_ROOT=$root PROOF_RTL=$rtl PROOF_RELEASE=$folder/release \
    timeout "$limit" sby -f -d job "$root/tests/gating/$harness.sby") > "$folder/sby.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

if [ $status -eq 0 ] && grep -q "DONE (PASS, rc=0)" "$folder/sby.log"; then
    echo "$harness: the gated module equals release 2.0's at every output ($seconds s)"
    exit 0
fi
if [ $status -eq 2 ] && grep -q "DONE (FAIL, rc=2)" "$folder/sby.log"; then
    echo "$harness: the gated module differs from release 2.0's ($seconds s), trace in $folder/job/engine_0"
    exit 1
fi
tail -n 5 "$folder/sby.log" >&2
echo "$harness: no answer (exit $status after $seconds s), see $folder/sby.log" >&2
exit 2
