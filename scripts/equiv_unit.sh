#!/usr/bin/env bash
# Unit equivalence against a released RTL
set -uo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"

usage() {
    echo "usage: equiv_unit.sh UNIT [--ref COMMIT] [--mode comb|seq] [--files FILE...] [-P NAME=VALUE]..."
    echo "                      [--timeout SECONDS] [--reset PORT] [--reset-cycles N]"
    exit 2
}

# Read the arguments
unit=""
ref=64e9d84
mode=comb
limit=1800
reset_port=rst_n
reset_cycles=1
files=()
params=()
while [ $# -gt 0 ]; do
    case "$1" in
        --ref|--mode|--timeout|--reset|--reset-cycles|-P)
            [ $# -ge 2 ] || usage
            case "$1" in
                --ref) ref="$2" ;;
                --mode) mode="$2" ;;
                --timeout) limit="$2" ;;
                --reset) reset_port="$2" ;;
                --reset-cycles) reset_cycles="$2" ;;
                -P) params+=("$2") ;;
            esac
            shift 2
            ;;
        -P*)
            params+=("${1#-P}")
            shift
            ;;
        --files)
            shift
            while [ $# -gt 0 ] && [ "${1#-}" = "$1" ]; do
                files+=("$(realpath -m "$1")")
                shift
            done
            ;;
        -h|--help)
            usage
            ;;
        -*)
            echo "equiv: unknown option $1"
            usage
            ;;
        *)
            [ -z "$unit" ] || usage
            unit="$1"
            shift
            ;;
    esac
done
[ -n "$unit" ] || usage

# Exit 1 when the versions differ and 2 when the proof cannot run or is undecided
label="$unit ($mode, ref $ref${params[*]:+, ${params[*]}})"
started=$SECONDS
fail_check() {
    echo "EQUIV FAIL $label: $1"
    exit 1
}
fail_run() {
    echo "EQUIV FAIL $label: $1"
    exit 2
}

[[ "$unit" =~ ^[A-Za-z_][A-Za-z0-9_]*$ ]] || fail_run "$unit is not a module name"
case "$mode" in
    comb|seq) ;;
    *) fail_run "mode must be comb or seq, not $mode" ;;
esac
[[ "$limit" =~ ^[1-9][0-9]*$ ]] || fail_run "--timeout needs whole seconds"
[[ "$reset_cycles" =~ ^[1-9][0-9]?$ ]] || fail_run "--reset-cycles needs a number from 1 to 99"
for param in "${params[@]}"; do
    [[ "$param" =~ ^[A-Za-z_][A-Za-z0-9_]*=.+$ ]] || fail_run "-P needs NAME=VALUE, not $param"
done
for tool in yosys yosys-abc git; do
    command -v "$tool" >/dev/null 2>&1 || fail_run "$tool is not on PATH"
done

base="${TSU_EQUIV_DIR:-$root/build/equiv}"
work="$base/$unit.$mode"
log="$work/equiv.log"
rm -rf "$work"
mkdir -p "$work/ref" "$work/new/files" || fail_run "cannot create $work"
: > "$log"
echo "equiv: $label, work folder $work"

# Give each tool what is left of the time limit
run_tool() {
    local step="$1"
    shift
    local left=$((limit - (SECONDS - started)))
    [ "$left" -gt 0 ] || fail_run "time limit of $limit s reached before $step"
    echo "== $step: $*" >> "$log"
    timeout "$left" "$@" >> "$log" 2>&1
    local status=$?
    [ "$status" -ne 124 ] || fail_run "time limit of $limit s reached in $step (log $log)"
    return "$status"
}

# Extract the reference RTL
commit="$(git -C "$root" rev-parse --verify -q "$ref^{commit}")" || fail_run "no commit $ref in $root"
count=0
while IFS= read -r path; do
    mkdir -p "$work/ref/$(dirname "$path")"
    git -C "$root" show "$commit:$path" > "$work/ref/$path" || fail_run "git show $commit:$path failed"
    count=$((count + 1))
done < <(git -C "$root" ls-tree -r --name-only "$commit" -- rtl)
[ -f "$work/ref/rtl/$unit.sv" ] || fail_run "rtl/$unit.sv is not in $ref"
echo "equiv: $count reference files from $commit"

# Take the new RTL from the working tree
# Given files are read ahead of rtl/, so they replace the modules they define.
cp -r "$root/rtl" "$work/new/rtl" || fail_run "cannot copy $root/rtl"
for file in "${files[@]}"; do
    [ -f "$file" ] || fail_run "no file $file"
    cp "$file" "$work/new/files/" || fail_run "cannot copy $file"
done
if [ ${#files[@]} -eq 0 ]; then
    [ -f "$work/new/rtl/$unit.sv" ] || fail_run "no rtl/$unit.sv in the working tree"
    echo "equiv: new version from rtl/ of the working tree"
else
    echo "equiv: new version from rtl/ of the working tree with ${files[*]}"
fi

# List the sources of one side, packages first
# Submodules are found in the side's rtl folder by module name.
sources() {
    local side="$1"
    local list=()
    local file
    for file in "$work/$side/rtl"/*_pkg.sv; do
        if [ "$side" = ref ] || [ ! -f "$work/new/files/$(basename "$file")" ]; then
            list+=("$file")
        fi
    done
    if [ "$side" = new ] && [ ${#files[@]} -gt 0 ]; then
        list+=("$work"/new/files/*_pkg.sv)
        for file in "$work"/new/files/*; do
            case "$file" in
                *_pkg.sv) ;;
                *) list+=("$file") ;;
            esac
        done
    else
        list+=("$work/$side/rtl/$unit.sv")
    fi
    for file in "${list[@]}"; do
        [ -f "$file" ] && printf '%s ' "$file"
    done
}

overrides=""
for param in "${params[@]}"; do
    overrides+=" -G $param"
done

# Read standard cells and macros as black boxes
# Only the Liberty files of the threshold voltages that the RTL instantiates
# are read, because reading them all takes longer than most proofs.
liberty=""
for flavour in $(grep -rhoE '_ASAP7_75t_(SL|L|R)\b' "$work/ref/rtl" "$work/new" | sort -u); do
    case "$flavour" in
        *_SL) vt=SLVT ;;
        *_L) vt=LVT ;;
        *_R) vt=RVT ;;
    esac
    found=0
    for file in "${FLOW_HOME:-/nonexistent}"/platforms/asap7/lib/NLDM/asap7sc7p5t_*_${vt}_TT_nldm_2*.lib*; do
        if [ -f "$file" ]; then
            liberty+=" $file"
            found=1
        fi
    done
    [ "$found" -eq 1 ] || fail_run "no $vt Liberty files under \$FLOW_HOME/platforms/asap7/lib/NLDM"
done

stubs() {
    local side="$1"
    [ -z "$liberty" ] || echo "read_liberty -lib$liberty"
    if ls "$work/$side/rtl/models"/*.sv >/dev/null 2>&1; then
        echo "read_slang --threads 2 $work/$side/rtl/models/*.sv"
        echo "blackbox *"
    fi
}

# Elaborate and flatten both versions
# Assertions in the RTL are removed, since they are checked by the testbench and
# would otherwise be proved here under free inputs. Read ports of memories stay
# apart from their output registers, so that those registers keep their names.
script="$work/elaborate.ys"
{
    for pair in "ref gold" "new gate"; do
        read -r side name <<< "$pair"
        stubs "$side"
        echo "read_slang --threads 2$overrides $(sources "$side")-y $work/$side/rtl --libext .sv --top $unit"
        echo "hierarchy -check -top $unit"
        echo "proc"
        echo "flatten"
        echo "chformal -remove"
        echo "delete t:\$print"
        echo "memory -nomap -nordff"
        echo "memory_map"
        echo "opt_clean"
        echo "rename -top $name"
        echo "tee -q -o $work/registers_$name.txt select -list t:\$*ff* t:\$*latch* %u %x:+[Q] w:* %i"
        echo "select $name"
        echo "write_rtlil -selected $work/$name.il"
        echo "design -reset"
    done
} > "$script"
echo "equiv: elaborating both versions"
run_tool "yosys elaborate" yosys -q -l "$work/yosys_elaborate.log" "$script" \
    || fail_run "elaboration failed (log $log)"

# Compare the registers by name
for name in gold gate; do
    sed -n "s|^$name/||p" "$work/registers_$name.txt" | sort > "$work/registers_$name.list"
done
registers="$(wc -l < "$work/registers_gold.list")"
only_ref="$(comm -23 "$work/registers_gold.list" "$work/registers_gate.list" | tr '\n' ' ')"
only_new="$(comm -13 "$work/registers_gold.list" "$work/registers_gate.list" | tr '\n' ' ')"
echo "equiv: registers $registers in the reference, $(wc -l < "$work/registers_gate.list") in the new version"
[ -z "$only_ref" ] || echo "equiv: only in the reference: $only_ref"
[ -z "$only_new" ] || echo "equiv: only in the new version: $only_new"

if [ "$mode" = comb ]; then
    [ -z "$only_ref$only_new" ] || fail_check "the registers differ, which needs --mode seq"

    # Match registers by name and cut them
    # Naming each register cell after its output matches the cells as well,
    # which puts their clocks and resets under the proof.
    script="$work/comb.ys"
    {
        stubs new
        echo "read_rtlil $work/gold.il"
        echo "read_rtlil $work/gate.il"
        echo "rename -wire t:\$*ff* t:\$*latch* %u"
        echo "tee -q -o $work/register_cells.txt select -list gold/t:\$*ff* gold/t:\$*latch* %u"

        # Keep names on ports and register outputs only
        # A rewrite may then change its internal nets freely.
        echo "rename -hide w:* t:\$*ff* t:\$*latch* %u %x:+[Q] %d"

        # Make undefined values zero in the reference and free in the new version
        # The new version must then match whatever it makes of them.
        echo "setundef -zero gold"
        echo "setundef -anyseq gate"
        echo "equiv_make gold gate equiv"
        echo "hierarchy -top equiv"
        echo "async2sync"
        echo "tee -o $work/equiv_points.txt equiv_status"

        # Merge the cells that both versions share
        # SAT on the XOR trees of the CRC matrices is slow, and merging proves
        # unchanged logic at once. The equiv cells are kept out of the merge so
        # that every point stays counted.
        echo "setattr -set keep 1 t:\$equiv"
        echo "opt_merge"
        echo "opt_clean"

        # Prove the rest with SAT
        # No -undef and no -short: with -undef an input may be undefined, which
        # fails a plain rewrite of a multiplexer, and in Yosys 0.69 the two
        # together proved a register input that differs in a tsu_fcs mutant.
        echo "equiv_simple"
        echo "tee -o $work/equiv_status.txt equiv_status"
        echo "equiv_mark"
        echo "tee -q -o $work/unproven_registers.txt select -list t:\$equiv a:equiv_region=0 %d %co:+[Y] %co t:\$*ff* t:\$*latch* %u %i"
        echo "tee -q -o $work/unproven_outputs.txt select -list t:\$equiv a:equiv_region=0 %d %co:+[Y] o:* %i"
        echo "equiv_status -assert"
    } > "$script"
    echo "equiv: proving with equiv_make and equiv_simple, log in $log"
    run_tool "yosys equiv" yosys -q -l "$work/yosys_equiv.log" "$script"
    status=$?

    # Judge the proof
    [ -f "$work/equiv_status.txt" ] || fail_run "yosys ended with status $status before the proof (log $log)"
    sed -nE 's/^Presumably equivalent cells: .* -> (.*)$/\1/p' "$work/yosys_equiv.log" | sort > "$work/matched_cells.list"
    unmatched="$(sed 's|^gold/||' "$work/register_cells.txt" | sort | comm -23 - "$work/matched_cells.list" | sed 's/\$[^$]*$//' | tr '\n' ' ')"
    [ -z "$unmatched" ] || echo "equiv: registers matched by output only, so their clocks are not compared: $unmatched"
    grep -E 'Found [0-9]+ \$equiv cells|Of those cells' "$work/equiv_status.txt" | sed 's/^ */equiv: /'
    for kind in registers outputs; do
        names="$(sed -E 's|^[^/]*/||; s/\$[^$]*$//' "$work/unproven_$kind.txt" 2>/dev/null | sort -u | tr '\n' ' ')"
        [ -z "$names" ] || echo "equiv: unproven inputs of $kind: $names"
    done
    made="$(sed -nE 's/^Found ([0-9]+) \$equiv cells.*/\1/p' "$work/equiv_points.txt")"
    points="$(sed -nE 's/.*Of those cells ([0-9]+) are proven and ([0-9]+) are unproven.*/\1 \2/p' "$work/equiv_status.txt")"
    [[ "$points" =~ ^[0-9]+\ [0-9]+$ ]] || fail_run "no proof summary in $work/equiv_status.txt"
    proven="${points% *}"
    unproven="${points#* }"
    [ "$unproven" -eq 0 ] || fail_check "$unproven of $((proven + unproven)) points unproven ($((SECONDS - started)) s, log $log)"
    [ "$status" -eq 0 ] || fail_run "yosys ended with status $status (log $log)"
    grep -q 'Equivalence successfully proven' "$work/equiv_status.txt" || fail_run "yosys did not report the proof (log $log)"
    [ "$proven" = "$made" ] || fail_run "$made points were made but $proven were judged (log $log)"
    echo "EQUIV PASS $label: $proven equivalent points, $registers registers matched by name, $((SECONDS - started)) s"
    exit 0
fi

# Build the miter of the two versions
# Black-box instances become ports, so their inputs are compared and both
# versions read the same free outputs. Undefined values become zero in the
# reference and free inputs in the new version, so the new version must match
# whatever it makes of them.
script="$work/miter.ys"
{
    stubs new
    echo "read_rtlil $work/gold.il"
    echo "read_rtlil $work/gate.il"
    echo "expose -evert c:* t:\$* %d"
    echo "techmap"
    echo "setundef -zero gold"
    echo "setundef -anyseq gate"
    echo "miter -equiv -flatten -make_outputs -ignore_gold_x gold gate miter"
    echo "hierarchy -top miter"
    echo "setundef -zero -init"
    echo "write_rtlil $work/miter.il"
} > "$script"
echo "equiv: building the miter, log in $log"
run_tool "yosys miter" yosys -q -l "$work/yosys_miter.log" "$script" || fail_run "the miter could not be built (log $log)"

# Write the reset sequence around the miter
# Every register of both versions starts at zero, the reset is held low for the
# first cycles and is free afterwards like every other input, and the outputs
# are compared in every later cycle. Registers without a reset therefore power
# up equal, as zero, in both versions.
ports="$work/miter_inputs.txt"
awk '/^module .miter$/ {inside = 1} /^end$/ {inside = 0}
     inside && / input / {print substr($NF, 2), ($2 == "width") ? $3 : 1}' "$work/miter.il" > "$ports"
grep -qx "in_$reset_port 1" "$ports" || fail_run "no 1-bit input $reset_port to hold in reset (use --reset)"
wrapper="$work/equiv_seq.sv"
{
    echo "// Generated by scripts/equiv_unit.sh"
    echo
    echo "module equiv_seq ("
    awk '{ range = ($2 > 1) ? "[" $2 - 1 ":0] " : ""; line[NR] = "    input logic " range "\\" $1 " " }
         END { for (i = 1; i <= NR; i++) print line[i] (i < NR ? "," : "") }' "$ports"
    echo ");"
    echo
    echo "    logic [6:0] cycle = 7'd0;"
    echo "    logic checking;"
    echo "    logic trigger;"
    echo
    echo "    assign checking = cycle == 7'd$reset_cycles;"
    echo
    echo "    always @(\$global_clock) begin"
    echo "        if (!checking) begin"
    echo "            cycle <= cycle + 7'd1;"
    echo "        end"
    echo "    end"
    echo
    echo "    miter u_miter ("
    awk -v reset="in_$reset_port" '{ value = ($1 == reset) ? "checking ? \\" $1 " : 1'"'"'b0" : "\\" $1 " "
                                     print "        .\\" $1 " (" value ")," }' "$ports"
    echo "        .trigger(trigger)"
    echo "    );"
    echo
    echo "    always @* begin"
    echo "        if (checking) begin"
    echo "            assert (!trigger);"
    echo "        end"
    echo "    end"
    echo
    echo "endmodule"
} > "$wrapper"

# Map to an AIG with one global clock
# Every clock input is taken as one clock that runs in every cycle, so a
# stopped or gated clock is not modelled.
script="$work/aiger.ys"
cat > "$script" <<EOF
read_rtlil $work/miter.il
read_verilog -formal -sv $wrapper
prep -top equiv_seq
flatten
async2sync
chformal -assume -early
formalff -clk2ff -ff2anyinit
setundef -undriven -anyseq
opt -fast
techmap
opt -fast
formalff -clk2ff -ff2anyinit
simplemap
dffunmap
aigmap
opt_clean
tee -o $work/aiger_stat.txt stat
write_aiger -I -B -zinit -no-startoffset -map $work/equiv_seq.aim $work/equiv_seq.aig
EOF
echo "equiv: writing the AIG"
run_tool "yosys aiger" yosys -q -l "$work/yosys_aiger.log" "$script" || fail_run "the AIG could not be written (log $log)"
if grep -q 'anyinit' "$work/aiger_stat.txt"; then
    fail_run "registers without a zero initial value are left in the AIG (log $log)"
fi

# Prove with ABC
# dprove finds register correspondences by induction from the initial state,
# then tries interpolation and PDR on what is left.
left=$((limit - (SECONDS - started)))
echo "equiv: proving with ABC dprove, zero initial state, $reset_port low for $reset_cycles cycle(s), $left s left"
run_tool "abc dprove" yosys-abc -c "read_aiger $work/equiv_seq.aig; fold; strash; print_stats; dprove -v -T $left"
status=$?
result="$(sed -n '/^== abc dprove/,$p' "$log" | sed 's/\x1b\[[0-9;]*m//g')"
echo "$result" \
    | grep -E 'i/o =|Latch-corr|Networks are|Output .* was asserted|Property proved|UNDECIDED' \
    | sed 's/^ */equiv: /'
verdict="$(echo "$result" | grep -E 'Networks are|UNDECIDED' | tail -n 1)"
case "$verdict" in
    *"Networks are equivalent"*)
        [ "$status" -eq 0 ] || fail_run "ABC ended with status $status (log $log)"
        bits="$(echo "$result" | sed -nE 's/.*lat = *([0-9]+).*/\1/p' | head -n 1)"
        echo "EQUIV PASS $label: outputs equal in every cycle after $reset_cycles reset cycle(s) from a zero initial state, $bits register bits in the miter, $((SECONDS - started)) s"
        exit 0
        ;;
    *"not equivalent"*|*"NOT EQUIVALENT"*)
        fail_check "outputs differ ($((SECONDS - started)) s, log $log)"
        ;;
    *)
        fail_run "the proof is undecided ($((SECONDS - started)) s, log $log)"
        ;;
esac
