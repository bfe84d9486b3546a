#!/usr/bin/env bash
# Four-state reset check
set -uo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
rtl="${1:-$root/rtl}"
work="${2:-$root/build/xcheck/main}"

# Exit 1 when the check fails and 2 when the bench cannot be built or run
fail_check() {
    echo "xcheck: FAIL, $1"
    exit 1
}

fail_run() {
    echo "xcheck: FAIL, $1"
    exit 2
}

command -v iverilog >/dev/null 2>&1 || fail_run "iverilog is not installed"
[ -f "$rtl/tsu.sv" ] || fail_run "no tsu.sv in $rtl"
mkdir -p "$work" || fail_run "cannot create $work"

# Collect the sources, testbench first and packages ahead of their users
sources=("$root/tests/xcheck/tsu_xcheck_tb.sv")
sources+=("$rtl"/*_pkg.sv)
for file in "$rtl"/*.sv; do
    case "$file" in
        *_pkg.sv) ;;
        *) sources+=("$file") ;;
    esac
done
sources+=("$rtl"/models/*.sv "$root/tb/cells/asap7_cells.v")

# Build with Icarus
echo "xcheck: compiling ${#sources[@]} files from $rtl"
if ! iverilog -g2012 -o "$work/xcheck.vvp" -s tsu_xcheck_tb "${sources[@]}" > "$work/compile.log" 2>&1; then
    grep -v -e 'sorry: constant selects' -e 'cannot be synthesized' "$work/compile.log" | head -n 40
    fail_run "the testbench does not build (log in $work/compile.log)"
fi
echo "xcheck: built, log in $work/compile.log"

# Run the phases
# Assertion messages of the RTL go to the log and are judged below.
echo "xcheck: simulating"
timeout 60 vvp -n "$work/xcheck.vvp" > "$work/sim.log" 2>&1 &
simulator=$!
tail -n +1 --pid="$simulator" -f "$work/sim.log" | grep --line-buffered -v -e '^ERROR' -e '^ *Time:' -e '\$finish called'
wait "$simulator"
status=$?
if [ "$status" -eq 124 ]; then
    fail_run "the simulation did not finish within 60 s"
fi
if [ "$status" -ne 0 ]; then
    fail_run "vvp exited with status $status (log in $work/sim.log)"
fi

# Judge the result
verdict="$(grep -E '^XCHECK (PASS|FAIL)' "$work/sim.log" | tail -n 1)"
if [ -z "$verdict" ]; then
    fail_run "the simulation ended without a verdict (log in $work/sim.log)"
fi
if [ "$verdict" != "XCHECK PASS" ]; then
    fail_check "${verdict#XCHECK FAIL: }"
fi

# Count RTL assertions after the reset release
# Assertions that fire while the first reset is still spreading see X inputs
# and are only counted, so a failure is one after the release.
early="$(sed -n '/^reset: released/q;p' "$work/sim.log" | grep -c '^ERROR')"
late="$(sed -n '/^reset: released/,$p' "$work/sim.log" | grep -c '^ERROR')"
echo "xcheck: $early RTL assertion messages before the reset release, $late after it"
if [ "$late" -ne 0 ]; then
    sed -n '/^reset: released/,$p' "$work/sim.log" | grep -A 1 '^ERROR' | head -n 20
    fail_check "RTL assertions fired after the reset release"
fi

echo "xcheck: PASS"
