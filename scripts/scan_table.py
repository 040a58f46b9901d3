#!/usr/bin/env python3
"""Chain table of doc/scan.rst from a chain report of the flow (doc/scan_chains.txt).

Usage: scan_table.py CHAINS
Prints the reStructuredText list-table: ports, flops, hclk flops, lockup latches, first and last flop.
Fails on a line it cannot read, on a chain number outside 0 to 7, or on a missing chain.
"""
import sys


def unescape(name):
    return name.replace("\\", "")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: scan_table.py CHAINS")
    chains = {}
    with open(sys.argv[1]) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 5 or not fields[0].isdigit() or not fields[1].isdigit():
                sys.exit(f"scan_table: line {number} not understood: {line.rstrip()}")
            chain, position, instance, cell, clock = fields
            chains.setdefault(int(chain), []).append((int(position), unescape(instance), cell, clock))
    if sorted(chains) != list(range(8)):
        sys.exit(f"scan_table: chains {sorted(chains)} in {sys.argv[1]}, expected 0 to 7")
    print(".. list-table::\n   :header-rows: 1\n")
    print("   * - ports\n     - flops\n     - hclk flops\n     - lockup latches\n     - first flop\n     - last flop")
    for chain in range(8):
        cells = sorted(chains[chain])
        if [c[0] for c in cells] != list(range(len(cells))):
            sys.exit(f"scan_table: chain {chain} has gaps in its positions")
        flops = [c for c in cells if c[2].startswith("SDFH")]
        latches = [c for c in cells if c[2].startswith("DLL")]
        if len(flops) + len(latches) != len(cells):
            sys.exit(f"scan_table: chain {chain} holds a cell that is neither SDFH nor DLL")
        hclk = sum(1 for c in flops if c[3] == "hclk")
        print(f"   * - ``scan_in[{chain}]``, ``scan_out[{chain}]``")
        print(f"     - {len(flops):,}\n     - {hclk}\n     - {len(latches)}")
        print(f"     - ``{flops[0][1]}``\n     - ``{flops[-1][1]}``")


if __name__ == "__main__":
    main()
