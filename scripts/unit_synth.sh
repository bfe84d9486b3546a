#!/usr/bin/env bash
# Unit area table of the top
set -uo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
build="${UNIT_BUILD:-$root/build/unit_table}"
flow_home="${FLOW_HOME:-/opt/orfs/flow}"
top_work="${UNIT_TOP_WORK:-$root/build/flow}"
work="$build/flow"
jobs=4

fail() {
    echo "unit_synth: FAIL, $1"
    exit 1
}

# Units as name, module, parameters and clock ports
# tsu_egress is synthesized once per column, because its PORT differs.
unit_table=(
    "tsu_clocks tsu_clocks - core_clk,scan_clk"
    "tsu_tod tsu_tod - clk"
    "tsu_cfg tsu_cfg - clk"
    "tsu_correct tsu_correct - clk"
    "tsu_egress_p0 tsu_egress PORT=0 clk_free,clk_port,clk_input"
    "tsu_egress_p1 tsu_egress PORT=1 clk_free,clk_port,clk_input"
    "tsu_egress_p2 tsu_egress PORT=2 clk_free,clk_port,clk_input"
    "tsu_egress_p3 tsu_egress PORT=3 clk_free,clk_port,clk_input"
    "tsu_extract tsu_extract - clk"
    "tsu_fcs tsu_fcs - clk"
    "tsu_delay_ram tsu_delay_ram - clk"
    "tsu_glue tsu - core_clk"
)
blackboxes="tsu_clocks tsu_tod tsu_cfg tsu_correct tsu_egress"
partition="$top_work/results/asap7/tsu_tsu_port/base/tsu_port"

# Pick the units named on the command line
# A name that is not in the table is synthesized as a module of that name
# clocked by clk, so that a wrong name fails in synthesis and not before it.
selected=()
if [ "$#" -eq 0 ]; then
    selected=("${unit_table[@]}")
else
    for name in "$@"; do
        entry=""
        for row in "${unit_table[@]}"; do
            if [ "${row%% *}" = "$name" ]; then
                entry="$row"
            fi
        done
        selected+=("${entry:-$name $name - clk}")
    done
fi

# Check the tools and the top's own synthesis
for tool in make yosys openroad python3; do
    command -v "$tool" >/dev/null 2>&1 || fail "missing tool $tool"
done
[ -f "$flow_home/Makefile" ] || fail "no ORFS Makefile in $flow_home"
[ -f "$top_work/reports/asap7/tsu/base/synth_stat.txt" ] || fail "no synth_stat.txt of the top under $top_work"
[ -f "$top_work/results/asap7/tsu/base/1_2_yosys.v" ] || fail "no synthesized netlist of the top under $top_work"
[ -f "$partition.lef" ] && [ -f "${partition}_typ.lib" ] || fail "no views of the partition at $partition"
mkdir -p "$build/config" "$build/status" "$build/logs" || fail "cannot create $build"

# Take the dont-use list from the build's own synth target
dont_use="$(make -s --no-print-directory -C "$root" --eval='unit-dont-use: ; @echo $(SYNTH_DONT_USE)' unit-dont-use)"
[ -n "$dont_use" ] || fail "the Makefile gives no SYNTH_DONT_USE"
echo "unit_synth: build folder $build, top synthesis from $top_work"
echo "unit_synth: dont-use list $dont_use"
echo "$dont_use" > "$build/config/dont_use.txt"

# Write a unit's ORFS configuration
# The top's synthesis settings are included as they stand. Only the design,
# its files and its clocks change: tsu.sv is left out of a unit's files
# because it instantiates the partition. The glue run synthesizes the top
# with every unit as a black box and the partition as the Liberty cell that
# the top's synthesis read.
write_config() {
    local name="$1" module="$2" parameters="$3" clocks="$4"
    local config="$build/config/$name.mk"
    local sdc="$build/config/$name.sdc"

    {
        echo "# $name, written by scripts/unit_synth.sh"
        echo "TSU_ROOT := $root"
        echo "include \$(TSU_ROOT)/flow/rtl.mk"
        if [ "$module" != "tsu" ]; then
            echo "export VERILOG_FILES := \$(addprefix \$(TSU_ROOT)/rtl/,\$(sort \$(filter-out tsu.sv,\$(TSU_TOP_RTL))))"
        fi
        echo "include \$(TSU_ROOT)/flow/tsu/synth.mk"
        echo "export DESIGN_NAME = $module"
        echo "export DESIGN_NICKNAME = $name"
        echo "export PLATFORM = asap7"
        echo "export ADDITIONAL_LEFS = \$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef"
        echo "export ADDITIONAL_LIBS = \$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
        echo "export SDC_FILE = $sdc"
        if [ "$parameters" != "-" ]; then
            echo "export VERILOG_TOP_PARAMS = ${parameters/=/ }"
        fi
        if [ "$module" = "tsu" ]; then
            echo "export ADDITIONAL_LEFS += $partition.lef"
            echo "export ADDITIONAL_LIBS += ${partition}_typ.lib"
            echo "export SYNTH_BLACKBOXES = $blackboxes"
        fi
    } > "$config"

    {
        echo "# $name clocks, written by scripts/unit_synth.sh"
        for clock in ${clocks//,/ }; do
            echo "create_clock -name $clock -period 1000 [get_ports $clock]"
        done
    } > "$sdc"
}

# Synthesize one unit through the ORFS Makefile
run_unit() {
    local name="$1" module="$2" parameters="$3" clocks="$4"
    local log="$build/logs/$name.log"
    local start=$SECONDS
    local status=0

    # Stop the glue run at its netlist, because the Verilog reader of OpenROAD
    # refuses the parameters of the black-box instances (STA-0171)
    local goal=synth
    if [ "$module" = "tsu" ]; then
        goal="$work/results/asap7/$name/base/1_2_yosys.v"
    fi

    write_config "$name" "$module" "$parameters" "$clocks"
    echo "unit_synth: $name ($module, $parameters) started"
    make -j 1 --no-print-directory -C "$flow_home" WORK_HOME="$work" NUM_CORES=1 \
        DESIGN_CONFIG="$build/config/$name.mk" DONT_USE_CELLS="$dont_use" \
        clean_synth "$goal" > "$log" 2>&1 || status=$?
    echo "$status" > "$build/status/$name"
    if [ "$status" -eq 0 ]; then
        echo "unit_synth: $name done in $((SECONDS - start)) s"
    else
        echo "unit_synth: $name FAILED with status $status after $((SECONDS - start)) s (log in $log)"
        tail -n 5 "$log" | sed 's/^/    /'
    fi
}

# Run at most four syntheses at once
# UNIT_REUSE=1 reads the results of an earlier run instead.
names=()
for row in "${selected[@]}"; do
    read -r name module parameters clocks <<< "$row"
    names+=("$name")
    if [ "${UNIT_REUSE:-0}" = "1" ]; then
        continue
    fi
    rm -f "$build/status/$name"
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n
    done
    run_unit "$name" "$module" "$parameters" "$clocks" &
done
wait

# Stop on any failed synthesis
failed=0
for name in "${names[@]}"; do
    status="$(cat "$build/status/$name" 2>/dev/null || echo missing)"
    if [ "$status" != "0" ]; then
        echo "unit_synth: $name synthesis status $status"
        failed=1
    fi
done
[ "$failed" -eq 0 ] || fail "synthesis failed for at least one unit"

# Read the reports and write the tables
echo "unit_synth: reading the reports of ${#names[@]} units"
python3 - "$build" "$work" "$top_work" "$dont_use" "$blackboxes" "${names[@]}" <<'PYTHON' || fail "the reports could not be read"
import gzip
import re
import sys
from collections import defaultdict

build, work, top_work, dont_use, blackboxes = sys.argv[1:6]
names = sys.argv[6:]
BLACKBOXES = set(blackboxes.split())

MACRO = "fakeregfile_128x64"
PARTITION = "tsu_port"


class ReportError(Exception):
    pass


# Read cell areas and pin directions from the Liberty files
def read_liberty(paths):
    areas = {}
    outputs = defaultdict(set)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    pin = None
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(2)
                    continue
                match = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
                if match and cell and pin is None:
                    areas[cell] = float(match.group(1))
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if match and cell and pin and match.group(1) == "output":
                    outputs[cell].add(pin)
    return areas, outputs


# Sort a cell type into its class
def cell_class(cell):
    if cell == MACRO:
        return "macro"
    if cell == PARTITION:
        return "partition"
    if cell in BLACKBOXES:
        return "unit"
    base = re.sub(r"_ASAP7_75t_\w+$", "", cell)
    for prefix, name in (("DFF", "flop"), ("DHL", "flop"), ("DLL", "flop"), ("SDF", "flop"),
                         ("ICG", "clock_gate"), ("XOR", "xor_xnor"), ("XNOR", "xor_xnor"),
                         ("BUF", "buffer"), ("HB", "buffer"), ("INV", "inverter"),
                         ("CKINV", "inverter"), ("TIE", "tie"), ("AO", "ao_oa"), ("OA", "ao_oa"),
                         ("A2O", "ao_oa"), ("O2A", "ao_oa"), ("AND", "and_or"), ("OR", "and_or"),
                         ("NAND", "and_or"), ("NOR", "and_or")):
        if base.startswith(prefix):
            return name
    return "other_logic"


CLASSES = ["flop", "xor_xnor", "ao_oa", "and_or", "other_logic", "buffer", "inverter", "tie", "clock_gate"]


# Read a yosys stat report
def read_stat(path, areas):
    with open(path) as handle:
        text = handle.read()
    modules = re.findall(r"^=== (\S+) ===$", text, re.M)
    if len(modules) != 1:
        raise ReportError(f"{path}: {len(modules)} modules in the report, expected one flat module")
    total = re.search(r"^\s+(\d+)\s+\S+\s+cells$", text, re.M)
    chip = re.search(r"^\s+Chip area for module '\\?(\S+)': ([0-9.]+)$", text, re.M)
    if not total or not chip:
        raise ReportError(f"{path}: no cells line or no chip area line")
    counts = {}
    for line in text[total.end():].splitlines()[1:]:
        match = re.match(r"^\s+(\d+)\s+[0-9.eE+-]+\s+([A-Za-z]\w+)$", line)
        if not match:
            break
        counts[match.group(2)] = int(match.group(1))
    if sum(counts.values()) != int(total.group(1)):
        raise ReportError(f"{path}: cell types add up to {sum(counts.values())}, the report says {total.group(1)}")
    unknown = [cell for cell in counts if cell not in areas and cell not in BLACKBOXES]
    if unknown:
        raise ReportError(f"{path}: cell types without a Liberty area: {unknown}")
    area = sum(areas.get(cell, 0.0) * count for cell, count in counts.items())
    if abs(area - float(chip.group(2))) > 0.01:
        raise ReportError(f"{path}: Liberty areas give {area:.3f} um2, the report {chip.group(2)} um2")
    return counts, float(chip.group(2)), chip.group(0).strip()


# Check that the synthesis ran with the top's settings
def read_log(path):
    with open(path) as handle:
        text = handle.read()
    abc = re.search(r"^abc -script (\S+) (.*)$", text, re.M)
    if not abc:
        raise ReportError(f"{path}: no abc command")
    arguments = abc.group(2)
    for cell in dont_use.split():
        if f"-dont_use {cell}" not in arguments:
            raise ReportError(f"{path}: abc ran without -dont_use {cell}")
    if not arguments.endswith("-D 1000"):
        raise ReportError(f"{path}: abc ran without -D 1000")
    if not abc.group(1).endswith("abc_speed.script"):
        raise ReportError(f"{path}: abc ran with {abc.group(1)}")
    with open(path.replace("1_2_yosys.log", "1_1_yosys_canonicalize.log")) as handle:
        text += handle.read()
    for needed in ("Executing SLANG frontend", "flow/tsu/canonicalize.tcl", "_SS_nldm_"):
        if needed not in text:
            raise ReportError(f"{path}: no '{needed}' in the synthesis logs")
    if "Executing ABC9" in text or "extract_fa" in text:
        raise ReportError(f"{path}: the log shows a mapping step that the top does not run")
    return re.findall(r"-liberty (\S+)", arguments)


# Summarize cell counts by class
def summarize(counts, areas):
    row = {key: 0 for key in CLASSES}
    row.update({"cells": 0, "macros": 0, "partitions": 0, "units": 0, "area": 0.0, "flop_area": 0.0})
    class_area = defaultdict(float)
    for cell, count in counts.items():
        kind = cell_class(cell)
        if kind == "macro":
            row["macros"] += count
            continue
        if kind == "partition":
            row["partitions"] += count
            continue
        if kind == "unit":
            row["units"] += count
            continue
        row[kind] += count
        row["cells"] += count
        row["area"] += areas[cell] * count
        class_area[kind] += areas[cell] * count
    row["flop_area"] = class_area["flop"]
    row["class_area"] = class_area
    return row


def combine(left, right, sign):
    result = {}
    for key, value in left.items():
        if key == "class_area":
            result[key] = defaultdict(float, {kind: value[kind] + sign * right[key][kind] for kind in CLASSES})
        else:
            result[key] = value + sign * right[key]
    return result


# Parse a flat mapped netlist into cells and nets
def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    widths = {}
    ports = {"input": [], "output": []}
    for kind, msb, lsb, name in re.findall(r"^\s*(input|output|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", text, re.M):
        name = name.lstrip("\\")
        widths[name] = (int(msb), int(lsb)) if msb else None
        if kind in ports:
            ports[kind].append(name)

    def bits(expression):
        expression = expression.strip()
        if expression.startswith("{"):
            result = []
            for part in split_concat(expression[1:-1]):
                result.extend(bits(part))
            return result
        if re.match(r"^\d+'[bhd]", expression):
            return []
        expression = expression.lstrip("\\").replace(" ", "")
        match = re.match(r"^(.*)\[(\d+):(\d+)\]$", expression)
        if match:
            high, low = int(match.group(2)), int(match.group(3))
            step = -1 if high >= low else 1
            return [f"{match.group(1)}[{index}]" for index in range(high, low + step, step)]
        if expression in widths and widths[expression]:
            high, low = widths[expression]
            step = -1 if high >= low else 1
            return [f"{expression}[{index}]" for index in range(high, low + step, step)]
        return [expression]

    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        cell_type, instance, body = match.groups()
        if cell_type in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\(((?:[^()]|\([^()]*\))*)\)", body):
            pins[pin] = bits(expression)
        cells[instance.lstrip("\\")] = (cell_type, pins)
    aliases = []
    for left, right in re.findall(r"^\s*assign\s+(.*?)\s*=\s*(.*?)\s*;", text, re.M):
        left_bits, right_bits = bits(left), bits(right)
        if right_bits and len(left_bits) == len(right_bits):
            aliases.extend(zip(left_bits, right_bits))
    output_bits = set()
    for name in ports["output"]:
        output_bits.update(bits(name))
    return cells, aliases, output_bits


def split_concat(body):
    parts, depth, current = [], 0, ""
    for char in body:
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
            continue
        depth += char == "{"
        depth -= char == "}"
        current += char
    if current.strip():
        parts.append(current)
    return parts


# Attribute every logic cell to the register groups and outputs that it feeds
# A cell is walked back from each endpoint (flop data and reset pins, macro
# inputs, module outputs) through logic, up to flops, macros and inputs.
def attribute(cells, aliases, output_bits, outputs_of, group_of):
    driver = {}
    sequential = set()
    for instance, (cell_type, pins) in cells.items():
        kind = cell_class(cell_type)
        if kind in ("flop", "macro", "clock_gate", "partition"):
            sequential.add(instance)
        for pin, nets in pins.items():
            if pin in outputs_of[cell_type]:
                for net in nets:
                    driver[net] = instance
    alias_source = dict(aliases)

    endpoints = defaultdict(list)
    for instance, (cell_type, pins) in cells.items():
        if instance not in sequential:
            continue
        group = group_of(instance)
        for pin, nets in pins.items():
            if pin not in outputs_of[cell_type] and pin not in ("CLK", "rclk", "wclk"):
                endpoints[group].extend(nets)
    for net in output_bits:
        endpoints["module outputs"].append(net)

    groups_of = defaultdict(set)
    for group, nets in endpoints.items():
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            while net in alias_source and net not in driver:
                net = alias_source[net]
            instance = driver.get(net)
            if instance is None or instance in sequential or instance in seen:
                continue
            seen.add(instance)
            groups_of[instance].add(group)
            cell_type, pins = cells[instance]
            for pin, pin_nets in pins.items():
                if pin not in outputs_of[cell_type]:
                    stack.extend(pin_nets)
    return groups_of, sequential


# Strip a flop's instance name to its register
def register_name(instance):
    return re.sub(r"\$.*$", "", instance)


EGRESS_GROUPS = [
    ("ready, pacer and frame tracking", r"^(fill_high|fill_low|transmit_up|pacer_phase|pacer_holdoff|eg_ready|frame_open|run|discard|count_drop)\b"),
    ("input register", r"^input_"),
    ("side line (18 stages)", r"^side_line\b"),
    ("slot line and buffer addresses", r"^(slot_line|write_address|read_address)\b"),
    ("residence pipeline", r"^(latency_lane[08]|stamp_\w+|sum_\w+|diff_\w+|residence_\w+)\b"),
    ("header hold and residence queue", r"^(held_\w+|queued_\w+|queue_\w+)\b"),
    ("record output", r"^(rec_\w+|join_slot|count_range)\b"),
    ("descriptors and verdict match", r"^(desc_\w+|alloc_slot|verdict_slot|entered\w*)\b"),
    ("patch input register", r"^patch_held\w*\b"),
    ("patch store (4 entries)", r"^(store_data|store_count)\b"),
    ("merge selection", r"^(merge_(open|slot|beat|lane8|decided|apply)|count_late)\b"),
    ("merge register", r"^merge_(write|data|ctrl|diff)\b"),
    ("FCS beat tracking", r"^fcs_line\b"),
    ("u_extract", r"^u_extract\."),
    ("u_fcs", r"^u_fcs\."),
    ("u_ram", r"^u_ram\."),
]


# Flops that take the name of the output or wire that they drive
EGRESS_ALIASES = {"in_data": "input_data", "in_ctrl": "input_ctrl", "in_valid": "input_taken",
                  "frame_here": "merge_open"}


def egress_group(instance):
    name = register_name(instance)
    if re.match(r"^_\d+_$", name):
        return "unnamed"
    base = re.match(r"^([\w.]+)", name).group(1)
    if base in EGRESS_ALIASES:
        name = EGRESS_ALIASES[base] + name[len(base):]
    for group, pattern in EGRESS_GROUPS:
        if re.search(pattern, name):
            return group
    return "unmatched: " + name


def cfg_group(instance):
    name = register_name(instance)
    if re.match(r"^_\d+_$", name):
        return "unnamed"
    base = re.match(r"^(\w+)", name).group(1)
    # Shadow registers of 16 bits take the name of the read map
    return "shadow" if base == "readable" else base


areas_all = {}
outputs_all = defaultdict(set)
rows = {}
netlists = {}
for name in names:
    stat = f"{work}/reports/asap7/{name}/base/synth_stat.txt"
    log = f"{work}/logs/asap7/{name}/base/1_2_yosys.log"
    netlist = f"{work}/results/asap7/{name}/base/1_2_yosys.v"
    try:
        libraries = read_log(log)
        areas, outputs = read_liberty(libraries)
        areas_all.update(areas)
        for cell, pins in outputs.items():
            outputs_all[cell] |= pins
        counts, chip, chip_line = read_stat(stat, areas)
    except (OSError, ReportError) as error:
        print(f"unit_synth: {name}: {error}")
        sys.exit(1)
    rows[name] = summarize(counts, areas)
    netlists[name] = netlist
    print(f"unit_synth: {name}: {rows[name]['cells']} cells, {rows[name]['flop']} flops, "
          f"{rows[name]['macros']} macros, {rows[name]['area']:.2f} um2 ({chip_line})")

# Read the top's own synthesis
top_stat = f"{top_work}/reports/asap7/tsu/base/synth_stat.txt"
top_netlist = f"{top_work}/results/asap7/tsu/base/1_2_yosys.v"
top_log = f"{top_work}/logs/asap7/tsu/base/1_2_yosys.log"
try:
    top_libraries = read_log(top_log)
    top_areas, _ = read_liberty(top_libraries)
    top_counts, top_chip, top_line = read_stat(top_stat, top_areas)
except (OSError, ReportError) as error:
    print(f"unit_synth: tsu: {error}")
    sys.exit(1)
top = summarize(top_counts, top_areas)
print(f"unit_synth: tsu: {sum(top_counts.values())} cells with {top['partitions']} partitions and "
      f"{top['macros']} macros, {top['cells']} of its own, {top['area']:.2f} um2 of its own ({top_line})")

# Count the top netlist's flops by instance path
context = defaultdict(int)
with open(top_netlist) as handle:
    for match in re.finditer(r"^\s*(DFF\w+)\s+(\\\S+|\w+)\s*\(", handle.read(), re.M):
        path = match.group(2).lstrip("\\")
        column = re.match(r"^g_column\[(\d)\]\.u_egress\.(u_\w+\.)?", path)
        unit = re.match(r"^(u_clocks|u_tod|u_cfg|u_correct)\.", path)
        if column:
            context[f"tsu_egress_p{column.group(1)}"] += 1
            if column.group(2):
                context[f"{column.group(2)[:-1]}_p{column.group(1)}"] += 1
        elif unit:
            context[unit.group(1)] += 1
        elif re.match(r"^_\d+_$", path):
            context["unnamed"] += 1
        else:
            context["glue"] += 1
context_of = {"tsu_clocks": context["u_clocks"], "tsu_tod": context["u_tod"], "tsu_cfg": context["u_cfg"],
              "tsu_correct": context["u_correct"], "tsu_extract": context["u_extract_p0"],
              "tsu_fcs": context["u_fcs_p0"], "tsu_delay_ram": context["u_ram_p0"]}
for port in range(4):
    context_of[f"tsu_egress_p{port}"] = context[f"tsu_egress_p{port}"]
    context_of[f"tsu_egress_own_p{port}"] = (context[f"tsu_egress_p{port}"] - context[f"u_extract_p{port}"]
                                             - context[f"u_fcs_p{port}"] - context[f"u_ram_p{port}"])

# Derive the egress units' own logic, the units' sum and the top's glue
# The glue is given twice: as the top's total less the units' sum, and
# as measured by the glue run. Their difference is what the flat synthesis
# of the top saves across unit boundaries.
order = list(names)
parts = ("tsu_extract", "tsu_fcs", "tsu_delay_ram")
for port in range(4):
    whole = f"tsu_egress_p{port}"
    if whole in rows and all(part in rows for part in parts):
        own = rows[whole]
        for part in parts:
            own = combine(own, rows[part], -1)
        rows[f"tsu_egress_own_p{port}"] = own
        order.append(f"tsu_egress_own_p{port}")
members = ["tsu_clocks", "tsu_tod", "tsu_cfg", "tsu_correct"] + [f"tsu_egress_p{port}" for port in range(4)]
unit_sum = None
if all(member in rows for member in members):
    unit_sum = rows[members[0]]
    for member in members[1:]:
        unit_sum = combine(unit_sum, rows[member], 1)
    rows["units_sum"] = unit_sum
    rows["top_own"] = top
    rows["top_less_units"] = combine(top, unit_sum, -1)
    order += ["units_sum", "top_own", "top_less_units"]
    context_of["units_sum"] = sum(context_of[member] for member in members)
    context_of["top_own"] = top["flop"]
    context_of["top_less_units"] = context["glue"] + context["unnamed"]
    if "tsu_glue" in rows:
        rows["flat_saving"] = combine(combine(unit_sum, rows["tsu_glue"], 1), top, -1)
        order.append("flat_saving")
else:
    print("unit_synth: not every unit was run, so the sum and the glue are not derived")
context_of["tsu_glue"] = context["glue"]
print(f"unit_synth: flops of the top netlist without a path in their name: {context['unnamed']}")

# Write the unit table
columns = ["cells", "flop", "buffer", "inverter", "xor_xnor", "ao_oa", "and_or", "other_logic", "tie",
           "clock_gate", "macros"]
with open(f"{build}/units.tsv", "w") as out:
    out.write("# written by scripts/unit_synth.sh\n")
    out.write("unit\t" + "\t".join(columns) + "\tarea_um2\tflop_area_um2\tshare_of_units_sum_pct\tflops_in_top_netlist\n")
    for name in order:
        row = rows[name]
        share = 100.0 * row["area"] / unit_sum["area"] if unit_sum else float("nan")
        flops_context = context_of.get(name, "")
        out.write(name + "\t" + "\t".join(str(row[key]) for key in columns)
                  + f"\t{row['area']:.2f}\t{row['flop_area']:.2f}\t{share:.1f}\t{flops_context}\n")
with open(f"{build}/classes.tsv", "w") as out:
    out.write("# written by scripts/unit_synth.sh\n")
    out.write("unit\tclass\tcells\tarea_um2\n")
    for name in order:
        for kind in CLASSES:
            out.write(f"{name}\t{kind}\t{rows[name][kind]}\t{rows[name]['class_area'][kind]:.2f}\n")
print(f"unit_synth: wrote {build}/units.tsv and classes.tsv")
for name in order:
    row = rows[name]
    print(f"  {name:<18} {row['cells']:>7} cells {row['flop']:>6} flops "
          f"{row['buffer'] + row['inverter']:>6} buf/inv {row['area']:>10.2f} um2")


# Break down a netlist by register group
# Each logic cell goes to the one group whose flops it feeds within the
# cycle. A cell that feeds several groups is counted as shared, once in
# total and once under every group that it feeds.
def breakdown(name, group_of, file_name):
    cells, aliases, output_bits = read_netlist(netlists[name])
    groups_of, sequential = attribute(cells, aliases, output_bits, outputs_all, group_of)
    flops = defaultdict(int)
    flop_area = defaultdict(float)
    for instance in sequential:
        cell_type = cells[instance][0]
        if cell_class(cell_type) == "flop":
            group = group_of(instance)
            flops[group] += 1
            flop_area[group] += areas_all[cell_type]
    own = defaultdict(lambda: defaultdict(int))
    own_area = defaultdict(float)
    partly = defaultdict(int)
    shared = 0
    shared_area = 0.0
    unreached = 0
    for instance, (cell_type, pins) in cells.items():
        if instance in sequential:
            continue
        targets = groups_of.get(instance, set())
        if len(targets) == 1:
            group = next(iter(targets))
            own[group]["all"] += 1
            own[group][cell_class(cell_type)] += 1
            own_area[group] += areas_all[cell_type]
        elif targets:
            shared += 1
            shared_area += areas_all[cell_type]
            for group in targets:
                partly[group] += 1
        else:
            unreached += 1
    unmatched = [group for group in flops if group.startswith("unmatched")]
    if unmatched:
        raise ReportError(f"{name}: flops of no register group: {unmatched[:10]}")
    logic_total = sum(1 for instance in cells if instance not in sequential)
    with open(f"{build}/{file_name}", "w") as out:
        out.write("# written by scripts/unit_synth.sh; logic per group is an estimate, see the run record\n")
        out.write("group\tflops\tflop_area_um2\tlogic_cells_feeding_only_this_group\tof_which_buffers\t"
                  "of_which_inverters\tof_which_xor_xnor\tlogic_area_um2\tshared_logic_cells_also_feeding_it\n")
        for group in sorted(set(flops) | set(own), key=lambda key: -(flop_area[key] + own_area[key])):
            cell_counts = own[group]
            out.write(f"{group}\t{flops[group]}\t{flop_area[group]:.2f}\t{cell_counts['all']}\t"
                      f"{cell_counts['buffer']}\t{cell_counts['inverter']}\t{cell_counts['xor_xnor']}\t"
                      f"{own_area[group]:.2f}\t{partly[group]}\n")
        out.write(f"logic feeding two or more groups\t0\t0.00\t{shared}\t\t\t\t{shared_area:.2f}\t\n")
        out.write(f"logic feeding no endpoint\t0\t0.00\t{unreached}\t\t\t\t0.00\t\n")
    print(f"unit_synth: {name}: {sum(flops.values())} flops in {len(flops)} groups, {logic_total} logic cells, "
          f"{shared} of them ({shared_area:.2f} um2) feeding two or more groups, {unreached} feeding none "
          f"({build}/{file_name})")
    return own, partly, flops


try:
    for port in (0, 1):
        if f"tsu_egress_p{port}" in rows:
            breakdown(f"tsu_egress_p{port}", egress_group, f"egress_p{port}_groups.tsv")
    if "tsu_cfg" in rows:
        own, partly, flops = breakdown("tsu_cfg", cfg_group, "cfg_groups.tsv")
        read_cells = own["reply_data"]["all"] + own["queue_code"]["all"]
        read_flops = flops["reply_data"] + flops["queue_code"]
        print(f"unit_synth: tsu_cfg read path: {read_flops} flops (reply_data, queue_code) and {read_cells} logic "
              f"cells feeding only them, {partly['reply_data']} shared cells also feeding reply_data")
except (OSError, ReportError) as error:
    print(f"unit_synth: {error}")
    sys.exit(1)
PYTHON

echo "unit_synth: PASS, table in $build/units.tsv"
