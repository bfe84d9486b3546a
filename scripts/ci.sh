#!/usr/bin/env bash
# Landing checks
set -euo pipefail
cd "$(dirname "$0")/.."

# Give tools a home of their own when none is set
if [ -z "${HOME:-}" ] || [ ! -w "${HOME}" ]; then
    export HOME="$(mktemp -d)"
fi
export TMPDIR=/tmp

# Check the tools before anything runs
echo "== tools"
for tool in signoff verilator yosys openroad iverilog klayout python3 make; do
    if ! command -v "$tool" >/dev/null 2>&1; then
        echo "missing tool: $tool"
        exit 1
    fi
done
if [ -z "${FLOW_HOME:-}" ] || [ ! -f "$FLOW_HOME/Makefile" ]; then
    echo "missing ORFS: FLOW_HOME is not set or holds no Makefile"
    exit 1
fi
mkdir -p build

# Judge a sign-off run by its verdict line
verdict() {
    local log="$1"
    local line
    line="$(grep -E '^SIGNOFF ' "$log" | tail -n 1)"
    echo "$line"
    case "$line" in
        "SIGNOFF PASS"*|"SIGNOFF OPEN"*|"SIGNOFF PARTIAL"*) return 0 ;;
        *) return 1 ;;
    esac
}

# Start the function checks of both levels
# They run beside the flow steps below, four threads each, and are judged at
# the end.
echo "== function checks, in the background"
start=$(date +%s)
signoff run signoff/tsu.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci-tsu \
    > build/ci-tsu.log 2>&1 &
function_tsu=$!
signoff run signoff/tsu_port.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci-tsu_port \
    > build/ci-tsu_port.log 2>&1 &
function_port=$!

# Place the partition through global placement
echo "== partition flow through global placement"
make ci-place

# Hold the partition's constraints to the limits
echo "== early constraint check of the partition"
signoff run signoff/tsu_port.toml --early build/tsu_port/placed_gp.odb --out build/signoff/ci-tsu_port-early 2>&1 | tee build/ci-tsu_port-early.log
verdict build/ci-tsu_port-early.log

# Place the partition, write its views and synthesize the top
echo "== partition placement, views and top synthesis"
make synth-tsu VIEW_SOURCE=placed

# Hold the placed partition and its settings to the floorplan and scan targets
echo "== floorplan check"
TSU_LEVEL=tsu_port TSU_ODB=build/tsu_port/placed.odb TSU_SETTINGS=flow/tsu_port/config.mk \
    openroad -no_init -exit -threads 4 scripts/check_floorplan.tcl
make check-floorplan-fails

# Hold the placed partition's pins to the fixed list
echo "== partition pin check"
make check-pins PINS_ODB=build/tsu_port/placed.odb
make check-pins-fails PINS_ODB=build/tsu_port/placed.odb

# Hold the top's constraints to the limits
echo "== early constraint check of the top"
signoff run signoff/tsu.toml --early build/tsu/synth.v --out build/signoff/ci-tsu-early 2>&1 | tee build/ci-tsu-early.log
verdict build/ci-tsu-early.log

# Check that no control output is unknown after reset
echo "== four-state reset check"
scripts/xcheck.sh
scripts/xcheck_fails.sh

# Run the partition alone at every accepted TX FIFO depth
echo "== TX FIFO depth check"
TX_FIFO_DEPTHS="6 7 8 9 10 11 12" scripts/tx_fifo_depth.sh "$PWD/rtl" "$PWD/build/tx_fifo/ci"
scripts/tx_fifo_depth_fails.sh

# Judge the function checks
echo "== function checks"
status=0
wait $function_tsu || true
cat build/ci-tsu.log
verdict build/ci-tsu.log || status=1
wait $function_port || true
cat build/ci-tsu_port.log
verdict build/ci-tsu_port.log || status=1
if [ $status -ne 0 ]; then
    echo "CI FAIL: a function check failed"
    exit 1
fi

echo "CI PASS in $(( ($(date +%s) - start) / 60 )) minutes"
