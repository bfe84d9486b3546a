#!/usr/bin/env bash
# Scan shift check on a cut chain
set -uo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
results="$root/build/flow/results/asap7/tsu_port/base"
design="${1:-$results/3_place.odb}"
chains="${2:-$results/3_scan_chains.txt}"
chain="${3:-3}"
work="$root/build/scanshift/cut"

rm -rf "$work"
mkdir -p "$work" || exit 1
for file in "$design" "$chains"; do
    if [ ! -f "$file" ]; then
        echo "scan_shift_fails: FAIL, $file is missing"
        exit 1
    fi
done

# Write the netlist when given a database
netlist="$design"
if [ "${design##*.}" = odb ]; then
    netlist="$work/tsu_port.v"
    printf 'read_db {%s}\nwrite_verilog {%s}\n' "$design" "$netlist" > "$work/write_netlist.tcl"
    if ! openroad -no_init -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1; then
        echo "scan_shift_fails: FAIL, openroad could not write the netlist (log in $work/write_netlist.log)"
        exit 1
    fi
fi

# Cut the chain in a copy
if ! python3 "$root/tests/scan/cut_chain.py" "$netlist" "$chains" "$chain" "$work/cut.v"; then
    echo "scan_shift_fails: FAIL, the cut could not be made"
    exit 1
fi

# Run the check on the copy
python3 "$root/scripts/scan_shift.py" "$work/cut.v" "$chains" --work "$work/run" | tee "$work/scan_shift.log"
status=${PIPESTATUS[0]}

# Pass only on a check failure that names the cut chain, both in the trace and in the shift
# Status 2 means a tool or a file failed, which proves nothing.
if [ "$status" -ne 1 ]; then
    echo "scan_shift_fails: FAIL, the check returned status $status instead of failing on the cut"
    exit 1
fi
if ! grep -q "^scan_shift: FAIL, chain $chain " "$work/scan_shift.log"; then
    echo "scan_shift_fails: FAIL, the trace did not report chain $chain"
    exit 1
fi
if ! grep -q "^    chain $chain (.*): FAIL" "$work/scan_shift.log"; then
    echo "scan_shift_fails: FAIL, the shift did not fail on chain $chain"
    exit 1
fi
echo "scan_shift_fails: PASS, the check failed on the cut chain $chain as it should"
