#!/bin/sh
# prove.sh MUTANT HARNESS: proves that the mutant of tests/mbist/mutants.py named MUTANT equals the
# RTL (rtl/, or PROOF_RTL) at every output of the module that the harness HARNESS.sby compares.
# Exit 0 when proved, 1 when the proof finds a difference, 2 for anything else (build error,
# time-out, undecided).
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
name=$1
harness=$2
rtl=${PROOF_RTL:-$root/rtl}
folder=${BUILD_DIR:-$root/build/mbist_proofs}/$name
limit=${PROOF_SECONDS:-600}

rm -rf "$folder"
mkdir -p "$folder/mutant"

# MUTATED MODULE
# The changed file alone, with its module renamed, so that both designs stand in one proof.
python3 - "$root/tests/mbist" "$rtl" "$folder/mutant" "$name" <<'PY' || exit 2
import os, re, sys
sys.path.insert(0, sys.argv[1])
import mutants
rtl, target, name = sys.argv[2:5]
found = [m for m in mutants.MUTANTS + [mutants.CONTROL] if m[0] == name]
if not found:
    sys.exit("no mutant named %s" % name)
_, _, path, changes = found[0]
with open(os.path.join(rtl, path)) as stream:
    text = mutants.apply(stream.read(), changes)
text, count = re.subn(r"^module (\w+)", r"module \1_mutant", text, count=1, flags=re.M)
if count != 1:
    sys.exit("no module in %s" % path)
with open(os.path.join(target, path), "w") as stream:
    stream.write(text)
PY

# MODEL AND PROOF
# The model is built as for the release 3.0 equivalence proofs, and ABC's dprove decides it.
start=$(date +%s)
(cd "$folder" && PROOF_ROOT=$root PROOF_HERE=$here PROOF_RTL=$rtl PROOF_MUTANT=$folder/mutant \
    sby --setup -f -d job "$here/$harness.sby") > "$folder/setup.log" 2>&1 \
    || { echo "$name: sby could not set up the sources, see $folder/setup.log" >&2; exit 2; }
sed -n '/^\[script\]/,/^\[/p' "$here/$harness.sby" | sed '1d;/^\[/d' > "$folder/job/src/harness.ys"
(cd "$folder/job/src" && TMPDIR=/tmp timeout "$limit" yosys -q -l ../../yosys.log \
    -p "script harness.ys; script $root/tests/equivalence_3_0/model.ys") > /dev/null 2>&1 \
    || { echo "$name: the model was not built, see $folder/yosys.log" >&2; exit 2; }
TMPDIR=/tmp timeout "$limit" yosys-abc -c "read_aiger $folder/job/src/model.aig; fold; strash; orpos; dprove -v" \
    > "$folder/abc.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

if grep -q "^Networks are equivalent" "$folder/abc.log"; then
    echo "$name: proved equal to the RTL in $harness ($seconds s)"
    exit 0
fi
if grep -qi "^Networks are not equivalent" "$folder/abc.log"; then
    echo "$name: differs from the RTL in $harness ($seconds s), see $folder/abc.log"
    exit 1
fi
echo "$name: no answer from $harness (exit $status after $seconds s), see $folder/abc.log" >&2
exit 2
