#!/usr/bin/env python3
# Scan description

import argparse
import importlib.util
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))


def say(text):
    print(f"handoff_scan: {text}", flush=True)


def fail(text):
    print(f"handoff_scan: FAIL, {text}", flush=True)
    sys.exit(1)


def load_tracer():
    """The chain tracer of the scan shift simulation, so both read a chain alike."""
    spec = importlib.util.spec_from_file_location("scan_shift", os.path.join(HERE, "scan_shift.py"))
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def read_protocol(path):
    """Shift clock and control values as the shift constraints set them."""
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"(?m)^\s*#.*$", "", text)
    clock = re.search(r"create_clock\s+-name\s+scan_clk\s+-period\s+([0-9.]+)\s+\[get_ports\s+\{?([^\]}]*)\}?\]", text)
    if not clock:
        fail(f"{path} defines no scan_clk with a period")
    controls = {}
    for value, ports in re.findall(r"set_case_analysis\s+([01])\s+\[get_ports\s+\{?([^\]}]*)\}?\]", text):
        for port in ports.split():
            controls[port] = value
    for port in ("test_mode", "scan_en"):
        if controls.get(port) != "1":
            fail(f"{path} does not hold {port} at 1")
    period_ps = float(clock.group(1))
    return {
        "period_ps": period_ps,
        "frequency_mhz": 1e6 / period_ps,
        "clock_ports": clock.group(2).split(),
        "held": {port: value for port, value in controls.items() if port not in ("test_mode", "scan_en")},
    }


def main():
    parser = argparse.ArgumentParser(description="Describe every scan chain of a hand-off netlist.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="the level's chain list (3_scan_chains.txt)")
    parser.add_argument("--partition", nargs=2, metavar=("NETLIST", "CHAINS"))
    parser.add_argument("--shift-sdc", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    inputs = [arguments.netlist, arguments.chains, arguments.shift_sdc] + (arguments.partition or [])
    for path in inputs:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    tracer = load_tracer()
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)

    # Read the shift protocol
    protocol = read_protocol(arguments.shift_sdc)
    say(f"scan_clk at {protocol['frequency_mhz']:.1f} MHz on {', '.join(protocol['clock_ports'])} from {arguments.shift_sdc}")

    # Read the pin directions of every cell
    try:
        say("building cell models from the ASAP7 Liberty")
        cells = tracer.build_cells(work, 1800)
        models = [cells, os.path.join(tracer.BENCH, "asap7_icg.v"), os.path.join(tracer.BENCH, "asap7_physical.v"),
                  tracer.MEMORY_MODEL]
        expanded = os.path.join(work, "models.v")
        tracer.run(["iverilog", "-g2012", "-E", "-o", expanded] + models, expanded + ".log", 1800, "iverilog -E")
        directions = tracer.read_directions([expanded])

        # Read the netlists
        say(f"reading {arguments.netlist}")
        modules = tracer.parse_netlist(arguments.netlist)
        if arguments.level not in modules:
            fail(f"{arguments.netlist} holds no module {arguments.level}")
        module = modules[arguments.level]
        inner_chains = None
        expected_index = None
        rows = tracer.read_chain_list(arguments.chains)
        partition_rows = {}
        if arguments.partition:
            say(f"reading {arguments.partition[0]}")
            partition = tracer.parse_netlist(arguments.partition[0])
            if tracer.PARTITION not in partition:
                fail(f"{arguments.partition[0]} holds no module {tracer.PARTITION}")
            modules[tracer.PARTITION] = partition[tracer.PARTITION]
            directions[tracer.PARTITION] = dict(modules[tracer.PARTITION].ports)
            partition_rows = tracer.read_chain_list(arguments.partition[1])
        for each in modules.values():
            tracer.connect(each, directions)

        # Trace the partition's chains first
        failures = []
        instances = sorted(instance for master, instance, _ in module.instances if master == tracer.PARTITION)
        if instances:
            if not arguments.partition:
                fail(f"{arguments.level} holds {tracer.PARTITION}, give its netlist with --partition")
            partition_chains, orphans = tracer.trace_module(modules[tracer.PARTITION], directions)
            for chain in partition_chains:
                if chain.index not in partition_rows:
                    chain.errors.append("is not in the partition's chain list")
                else:
                    tracer.compare_with_list(chain, partition_rows[chain.index])
                failures += [f"{tracer.PARTITION} chain {chain.index} {error}" for error in chain.errors]
            if orphans:
                failures.append(f"{tracer.PARTITION}: {len(orphans)} scan flops on no chain, {orphans[0]} first")
            inner_chains = {instance: partition_chains for instance in instances}
            own = len(rows)
            width = len(partition_chains)

            def expected_index(instance, bit):
                return own + width * int(re.search(r"\[(\d+)\]", instance).group(1)) + bit

            # A chain that passes top flops ahead of the partition keeps the level's row
            for instance in instances:
                for chain in partition_chains:
                    index = expected_index(instance, chain.index)
                    if chain.index in partition_rows and index not in rows:
                        domain, length, first, last = partition_rows[chain.index]
                        rows[index] = (domain, length, (instance,) + first, (instance,) + last)

        # Trace the level's chains and hold them to the list
        say(f"tracing the chains of {arguments.level}")
        chains, orphans = tracer.trace_module(module, directions, inner_chains, expected_index)
    except tracer.RunFailed as error:
        fail(str(error))
    for chain in chains:
        row = rows.get(chain.index)
        if row is None:
            chain.errors.append("is not in the chain list")
        else:
            tracer.compare_with_list(chain, row)
        failures += [f"chain {chain.index} {error}" for error in chain.errors]
    if len(rows) != len(chains):
        failures.append(f"the chain list has {len(rows)} chains, the netlist {len(chains)}")
    if orphans:
        failures.append(f"{len(orphans)} scan flops on no chain, {orphans[0]} first")
    if failures:
        for failure in failures:
            say(f"FAIL, {failure}")
        fail(f"{len(failures)} problems in the chains of {arguments.netlist}")
    flops = sum(len(chain.flops) for chain in chains)
    longest = max(len(chain.flops) for chain in chains)
    say(f"{len(chains)} chains, {flops} flops, the longest {longest}")

    # Write the chain summary and protocol
    level = arguments.level
    summary = os.path.join(arguments.output, f"{level}_scan.txt")
    with open(summary, "w") as out:
        out.write(f"# {level} scan chains, written by scripts/handoff_scan.py from {arguments.netlist},\n")
        out.write(f"# {arguments.chains} and {arguments.shift_sdc}\n\n")
        out.write("Shift protocol\n")
        out.write(f"  test_mode        1 (held through the whole test)\n")
        out.write(f"  scan_en          1 while shifting\n")
        out.write(f"  shift clock      scan_clk at {protocol['frequency_mhz']:.1f} MHz (period {protocol['period_ps'] / 1000:g} ns)"
                  f" on {', '.join(protocol['clock_ports'])}\n")
        for port, value in sorted(protocol["held"].items()):
            out.write(f"  {port:<16} {value} (held)\n")
        out.write("  resets           held inactive (1), as in the scan shift simulation\n")
        out.write(f"  chains           {len(chains)}, {flops} flops, the longest {longest}, so a load takes "
                  f"{longest} shift cycles ({longest * protocol['period_ps'] / 1e6:.2f} us)\n")
        out.write("  polarity         every flop is an SDFH, whose QN drives the next scan input, so the data\n")
        out.write("                   is inverted once per flop (see the inverted columns)\n\n")
        out.write("\t".join(["chain", "domain", "length", "scan_in", "scan_out", "scan_out_inverted", "first_flop",
                             "last_flop"]) + "\n")
        for chain in chains:
            out.write("\t".join([str(chain.index), rows[chain.index][0], str(len(chain.flops)), f"scan_in[{chain.index}]",
                                 f"scan_out[{chain.index}]", str(chain.out_parity), "/".join(chain.flops[0]),
                                 "/".join(chain.flops[-1])]) + "\n")
    say(f"wrote {summary}")

    # Write every flop in shift order
    order = os.path.join(arguments.output, f"{level}_scan_order.tsv")
    with open(order, "w") as out:
        out.write(f"# {level} scan flops in shift order from scan_in, written by scripts/handoff_scan.py from {arguments.netlist}\n")
        out.write("# q_inverted is 1 where the flop holds the complement of the bit that entered at scan_in\n")
        out.write("chain\tposition\tflop\tq_inverted\n")
        for chain in chains:
            for position, (flop, parity) in enumerate(zip(chain.flops, chain.parities)):
                out.write(f"{chain.index}\t{position}\t{'/'.join(flop)}\t{parity ^ 1}\n")
    say(f"wrote {order}")


if __name__ == "__main__":
    main()
