#!/usr/bin/env python3
# Scan chain cut

import re
import sys


def reference(name):
    """Verilog spelling of an instance name from the chain list."""
    name = re.sub(r"\\(.)", r"\1", name)
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def main():
    if len(sys.argv) != 5:
        print("usage: cut_chain.py NETLIST CHAINS CHAIN OUT")
        return 2
    netlist, chains, chain, copy = sys.argv[1:]

    # Find the chain's first and last flop
    with open(chains) as stream:
        rows = [line.rstrip("\n").split("\t") for line in stream if line.strip()]
    row = next((row for row in rows if row[0] == chain), None)
    if row is None:
        print(f"cut_chain: chain {chain} is not in {chains}")
        return 2
    first, last = reference(row[3]), reference(row[4])
    with open(netlist) as stream:
        text = stream.read()

    # Read the first flop's output net
    block = re.search(r"\s" + re.escape(first) + r"\s*\((.*?)\);", text, re.S)
    if block is None:
        print(f"cut_chain: no instance {first.strip()} in {netlist}")
        return 2
    output = re.search(r"\.QN\(([^()]*)\)", block.group(1)).group(1)

    # Feed the last flop from the first, which leaves every flop between them off the chain
    block = re.search(r"\s" + re.escape(last) + r"\s*\((.*?)\);", text, re.S)
    if block is None:
        print(f"cut_chain: no instance {last.strip()} in {netlist}")
        return 2
    original = re.search(r"\.SI\(([^()]*)\)", block.group(1))
    start = block.start(1) + original.start(1)
    end = block.start(1) + original.end(1)
    with open(copy, "w") as stream:
        stream.write(text[:start] + output + text[end:])
    print(f"cut_chain: chain {chain}, SI of {last.strip()} moved from {original.group(1).strip()} "
          f"to {output.strip()}, the output of {first.strip()}, skipping {int(row[2]) - 2} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
