#!/usr/bin/env bash
# TX FIFO depth check
set -uo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
rtl="${1:-$root/rtl}"
work="${2:-$root/build/tx_fifo/main}"
bench="${3:-$root/tests/tx_fifo/tx_fifo_tb.sv}"
depths="${TX_FIFO_DEPTHS:-6 8 12}"
seeds="${TX_FIFO_SEEDS:-1 2 3 4}"

# Exit 1 when the check fails and 2 when the bench cannot be built or run
fail_run() {
    echo "tx_fifo_depth: FAIL, $1"
    exit 2
}

command -v verilator >/dev/null 2>&1 || fail_run "verilator is not installed"
[ -f "$rtl/tsu_port.sv" ] || fail_run "no tsu_port.sv in $rtl"
[ -f "$bench" ] || fail_run "no testbench at $bench"
mkdir -p "$work" || fail_run "cannot create $work"

# Partition sources, as its design file lists them
sources=("$root/tb/cells/asap7_cells.v")
for name in tsu_sync tsu_reset_sync tsu_clock_mux tsu_restart tsu_rx_tap tsu_sof tsu_lanes tsu_event_fifo \
    tsu_stamp tsu_its_queue tsu_tx_fifo tsu_port; do
    [ -f "$rtl/$name.sv" ] || fail_run "no $name.sv in $rtl"
    sources+=("$rtl/$name.sv")
done

failed=0
for depth in $depths; do
    # Build the partition at this depth
    echo "tx_fifo_depth: building depth $depth"
    obj="$work/depth$depth"
    rm -rf "$obj"
    if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
        --timescale 1ns/1ps -GDEPTH="$depth" --top-module tx_fifo_tb --Mdir "$obj" -o sim -j 3 \
        "$bench" "${sources[@]}" > "$work/build_depth$depth.log" 2>&1; then
        tail -n 20 "$work/build_depth$depth.log"
        fail_run "depth $depth does not build (log in $work/build_depth$depth.log)"
    fi

    # Run starts and restarts at several seeds, then tx_clk fast and slow
    runs=()
    for seed in $seeds; do
        runs+=("A $seed")
    done
    runs+=("fast 1" "slow 1")
    for run in "${runs[@]}"; do
        read -r input seed <<< "$run"
        log="$work/depth${depth}_${input}_seed$seed.log"
        timeout 120 "$obj/sim" +input="$input" +seed="$seed" > "$log" 2>&1
        status=$?
        [ "$status" -eq 124 ] && fail_run "depth $depth, input $input, seed $seed did not finish within 120 s"
        verdict="$(grep -E '^TXFIFO (PASS|FAIL) depth' "$log" | tail -n 1)"
        [ -n "$verdict" ] || fail_run "depth $depth, input $input, seed $seed ended without a verdict (status $status, log in $log)"
        grep -E '^txfifo: depth [0-9]+, input [a-zA-Z]+:' "$log"
        if [ "${verdict#TXFIFO PASS}" = "$verdict" ]; then
            grep -E '^TXFIFO FAIL \[' "$log" | head -n 3
            echo "tx_fifo_depth: depth $depth, input $input, seed $seed FAILED (log in $log)"
            failed=1
        else
            echo "tx_fifo_depth: depth $depth, input $input, seed $seed passed"
        fi
    done
done

if [ "$failed" -ne 0 ]; then
    echo "tx_fifo_depth: FAIL"
    exit 1
fi
echo "tx_fifo_depth: PASS"
