#!/bin/sh
# prove_through_gating.sh PATCH HARNESS: applies tests/mutants/PATCH.patch both to a copy of rtl/
# and to a copy of release 2.0's modules (tests/gating/release_2_0), and proves the two mutated
# modules equal at every output in the gating harness tests/gating/HARNESS.sby. With the harness's
# own proof of the unmutated modules and the mutant's proof on release 2.0's RTL, this carries that
# proof over to the gated RTL. Exit codes as tests/gating/prove.sh.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
name=$1
harness=$2
folder=${BUILD_DIR:-$root/build/mutant_proofs}/${name}_through_gating

rm -rf "$folder"
mkdir -p "$folder"
cp -r "$root/rtl" "$folder/rtl"
cp -r "$root/tests/gating/release_2_0" "$folder/release"
patch -p1 -s -d "$folder" < "$root/tests/mutants/$name.patch" || { echo "$name: patch failed on rtl/" >&2; exit 2; }
patch -p2 -s -d "$folder/release" < "$root/tests/mutants/$name.patch" || { echo "$name: patch failed on release 2.0's modules" >&2; exit 2; }
BUILD_DIR=$folder sh "$root/tests/gating/prove.sh" "$harness" "$folder/rtl" "$folder/release"
