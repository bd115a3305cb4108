#!/bin/sh
# scripts/clock_power.py on a small made-up layout: a clock port, a root buffer, a clock gate and
# three flops (one on the free clock, two behind the gate), with power reports of one load. The
# script must book each part where it belongs, and must fail when a cell has no power row.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${BUILD_DIR:-$root/build/clock_power_test}
rm -rf "$work"
mkdir -p "$work"
failed=0

printf 'port\tclk_core\tINPUT\tclk_core\nport\tclk_cfg\tINPUT\tclk_cfg\n' > "$work/cells.tsv"
printf 'inst\troot\tsg13g2_buf_8\tCORE\t0\t0\t1\t1\tA:i:clk_core X:o:n_root\n' >> "$work/cells.tsv"
printf 'inst\tu_a.gate\tsg13g2_slgcp_1\tCORE\t0\t0\t1\t1\tCLK:i:n_root GATE:i:en SCE:i:se GCLK:o:n_gated\n' >> "$work/cells.tsv"
printf 'inst\tu_a.free\tsg13g2_sdfrbpq_1\tCORE\t0\t0\t1\t1\tCLK:i:n_root D:i:d0 Q:o:q0\n' >> "$work/cells.tsv"
printf 'inst\tu_a.one\tsg13g2_sdfrbpq_1\tCORE\t0\t0\t1\t1\tCLK:i:n_gated D:i:d1 Q:o:q1\n' >> "$work/cells.tsv"
printf 'inst\tu_a.two\tsg13g2_sdfrbpq_1\tCORE\t0\t0\t1\t1\tCLK:i:n_gated D:i:d2 Q:o:q2\n' >> "$work/cells.tsv"

header='   Internal  Switching    Leakage      Total
      Power      Power      Power      Power (Watts)
--------------------------------------------'
{
    echo "$header"
    echo " 1.0000e-04 1.0000e-04 0.0000e+00 2.0000e-04 root"
    echo " 3.0000e-05 0.0000e+00 0.0000e+00 3.0000e-05 u_a.gate"
    echo " 4.0000e-06 0.0000e+00 0.0000e+00 4.0000e-06 u_a.free"
    echo " 5.0000e-06 0.0000e+00 0.0000e+00 5.0000e-06 u_a.one"
    echo " 5.0000e-06 0.0000e+00 0.0000e+00 5.0000e-06 u_a.two"
} > "$work/load.rpt.instances"
{
    echo "$header"
    echo " 3.0000e-06 0.0000e+00 0.0000e+00 3.0000e-06 u_a.free"
    echo " 1.0000e-06 0.0000e+00 0.0000e+00 1.0000e-06 u_a.one"
    echo " 1.0000e-06 0.0000e+00 0.0000e+00 1.0000e-06 u_a.two"
} > "$work/load.rpt.flop_clock"
{
    echo "(clk_core (T0 50) (T1 50) (TX 0) (TC 20))"
    echo "(clk_cfg (T0 50) (T1 50) (TX 0) (TC 4))"
    echo "(n_root (T0 50) (T1 50) (TX 0) (TC 20))"
    echo "(n_gated (T0 90) (T1 10) (TX 0) (TC 5))"
} > "$work/load.saif"

# GOOD INPUT
if python3 "$root/scripts/clock_power.py" --cells "$work/cells.tsv" --load load="$work/load" > "$work/good.txt" 2>&1; then
    # The gate's domain: gate 0.030 + no tree cells + two flops' clock pins 0.002 = 0.032 mW, on 25%.
    grep -qE '^u_a.gate +u_a +2 +0 +0 +0\.032 +25\.0%' "$work/good.txt" || { echo "gate domain not booked as expected"; failed=1; }
    # The free clock: root 0.200 mW drives the gate and one flop, whose clock pin takes 0.003 mW.
    grep -q '^  tree cells *0\.200' "$work/good.txt" || { echo "main tree power not 0.200 mW"; failed=1; }
    grep -q '^  ungated flops. clock pins *0\.003' "$work/good.txt" || { echo "ungated flop power not 0.003 mW"; failed=1; }
else
    echo "clock_power.py failed on good input"; cat "$work/good.txt"; failed=1
fi

# BAD INPUT: a flop without its power row
grep -v ' u_a.two$' "$work/load.rpt.instances" > "$work/bad.rpt.instances"
cp "$work/load.rpt.flop_clock" "$work/bad.rpt.flop_clock"
cp "$work/load.saif" "$work/bad.saif"
if python3 "$root/scripts/clock_power.py" --cells "$work/cells.tsv" --load load="$work/bad" > "$work/bad.txt" 2>&1; then
    echo "clock_power.py passed a report with a missing cell"; failed=1
else
    grep -q 'have no power row' "$work/bad.txt" || { echo "clock_power.py failed without naming the missing row"; failed=1; }
fi

[ $failed -eq 0 ] && echo "clock power test passed"
exit $failed
