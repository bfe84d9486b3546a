#!/usr/bin/env bash
# TX FIFO depth check on a withheld beat
set -uo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
work="$root/build/tx_fifo/withheld"
bench="$work/tx_fifo_tb.sv"

# Copy the testbench so that it keeps beat 1000 from the partition while still expecting it, as a
# TX FIFO that drops a beat would
rm -rf "$work"
mkdir -p "$work" || exit 1
sed 's/^\( *\)eg_write = 1;$/\1eg_write = beats_written != 1000;/' "$root/tests/tx_fifo/tx_fifo_tb.sv" > "$bench" || exit 1
if cmp -s "$bench" "$root/tests/tx_fifo/tx_fifo_tb.sv"; then
    echo "tx_fifo_depth_fails: FAIL, the testbench no longer holds the write that the copy withholds"
    exit 1
fi
echo "tx_fifo_depth_fails: the copy in $work withholds beat 1000"

# Run the check at the top's depth, which passes on the unchanged testbench
TX_FIFO_DEPTHS=12 TX_FIFO_SEEDS=1 "$root/scripts/tx_fifo_depth.sh" "$root/rtl" "$work/sim" "$bench"
status=$?

# Pass only on a check failure at the withheld beat
# Status 2 means the bench did not build or run, which proves nothing.
if [ "$status" -ne 1 ]; then
    echo "tx_fifo_depth_fails: FAIL, the check returned status $status instead of failing on the withheld beat"
    exit 1
fi
if ! grep -q -E '^TXFIFO FAIL \[.*beat [0-9]+ of the frame never left' "$work"/sim/depth12_A_seed1.log; then
    echo "tx_fifo_depth_fails: FAIL, the check failed but not on a missing beat"
    exit 1
fi
echo "tx_fifo_depth_fails: PASS, the check failed on the withheld beat as it should"
