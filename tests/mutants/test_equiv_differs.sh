#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

# The proof job must tell a mutant apart that back-to-back samples reveal at the unit's outputs.
if make -f tools/mutant_equiv.mk mutant-differs > /dev/null 2>&1; then
    echo "the equivalence job told the Farrow hold-bit mutant from the original"
else
    echo "the equivalence job did not find the Farrow hold-bit mutant different" >&2
    exit 1
fi
