#!/usr/bin/env bash
# Unit equivalence on a one-bit mutant
set -uo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
base="${TSU_EQUIV_DIR:-$root/build/equiv}/mutant"
copy="$base/rtl/tsu_fcs.sv"
original="in_data[8*lane +: 8] == 8'hFD"
mutant="in_data[8*lane +: 8] == 8'hFC"

rm -rf "$base"
mkdir -p "$base/rtl" || exit 1

# Copy tsu_fcs and clear bit 0 of the Terminate code
if [ "$(grep -cF "$original" "$root/rtl/tsu_fcs.sv")" -ne 1 ]; then
    echo "equiv_unit_fails: FAIL, the Terminate compare is not found once in rtl/tsu_fcs.sv"
    exit 1
fi
sed "s/8'hFD;/8'hFC;/" "$root/rtl/tsu_fcs.sv" > "$copy"
changed="$(diff "$root/rtl/tsu_fcs.sv" "$copy" | grep -c '^>')"
if [ "$changed" -ne 1 ] || ! grep -qF "$mutant" "$copy"; then
    echo "equiv_unit_fails: FAIL, the mutant changed $changed lines instead of one"
    exit 1
fi
echo "equiv_unit_fails: 8'hFD changed to 8'hFC in a copy of tsu_fcs.sv at $copy"

# Run the check on the copy
TSU_EQUIV_DIR="$base" "$root/scripts/equiv_unit.sh" tsu_fcs --mode comb --files "$copy" | tee "$base/equiv_unit.log"
status=${PIPESTATUS[0]}
verdict="$(tail -n 1 "$base/equiv_unit.log")"

# Pass only when the proof finds the difference
# Status 2 means the proof did not run or was undecided, which proves nothing.
if [ "$status" -ne 1 ]; then
    echo "equiv_unit_fails: FAIL, equiv_unit.sh returned status $status instead of failing on the mutant"
    exit 1
fi
if [[ "$verdict" != "EQUIV FAIL tsu_fcs "*"points unproven"* ]]; then
    echo "equiv_unit_fails: FAIL, equiv_unit.sh failed for another reason: $verdict"
    exit 1
fi
echo "equiv_unit_fails: PASS, the check failed on the mutant as it should"
