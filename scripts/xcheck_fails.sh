#!/usr/bin/env bash
# Four-state reset check on a deliberate bug
set -uo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
work="$root/build/xcheck/unreset"
bug="$root/tests/xcheck/unreset_control.patch"
expected="eg0_ready"

# Copy the RTL and apply the bug
rm -rf "$work"
mkdir -p "$work" || exit 1
cp -r "$root/rtl" "$work/rtl" || exit 1
echo "xcheck_fails: applying $(basename "$bug") to a copy of rtl/ in $work"
if ! patch -p1 -d "$work" --no-backup-if-mismatch < "$bug"; then
    echo "xcheck_fails: FAIL, the patch does not apply to the current RTL"
    exit 1
fi

# Run the check on the copy
"$root/scripts/xcheck.sh" "$work/rtl" "$work/sim"
status=$?

# Pass only on a check failure at the unreset register
# Status 2 means the bench did not build or run, which proves nothing.
if [ "$status" -ne 1 ]; then
    echo "xcheck_fails: FAIL, the check returned status $status instead of failing on the bug"
    exit 1
fi
if ! grep -q "^XCHECK FAIL: $expected at" "$work/sim/sim.log"; then
    echo "xcheck_fails: FAIL, the check failed but not on $expected"
    exit 1
fi
echo "xcheck_fails: PASS, the check failed on $expected as it should"
