#!/usr/bin/env python3
"""Scan chain table for the netlist testbenches"""

import argparse
import re
import sys

CHAINS = 32
TREES = ("u_occ_agent", "u_occ_link", "u_cfg_clock_switch")


def fail(message):
    print(f"chain_table: {message}", file=sys.stderr)
    sys.exit(1)


def read_chains(path):
    chains = {}
    with open(path) as source:
        header = source.readline().rstrip("\n").split("\t")
        if header != ["chain", "tree", "position", "instance", "inversions"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(source, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                fail(f"{path}:{number}: {len(fields)} fields, not 5")
            try:
                chain, position, inversions = int(fields[0]), int(fields[2]), int(fields[4])
            except ValueError:
                fail(f"{path}:{number}: unparsed line {line.strip()!r}")
            tree, instance = fields[1], fields[3]
            if not 0 <= chain < CHAINS:
                fail(f"{path}:{number}: chain {chain} out of range")
            if tree not in TREES:
                fail(f"{path}:{number}: unknown tree {tree}")
            rows = chains.setdefault(chain, [])
            if position != len(rows):
                fail(f"{path}:{number}: chain {chain} position {position}, expected {len(rows)}")
            if rows and rows[0][0] != tree:
                fail(f"{path}:{number}: chain {chain} leaves its tree {rows[0][0]}")
            rows.append((tree, instance, inversions))
    missing = [chain for chain in range(CHAINS) if chain not in chains]
    if missing:
        fail(f"{path}: no rows for chains {missing}")
    return chains


def read_scan_flops(path):
    pattern = re.compile(r"^\s*(SDFH\w+)\s+\\?(\S+)\s*\(")
    flops = {}
    with open(path) as source:
        for line in source:
            match = pattern.match(line)
            if match:
                flops[match.group(2)] = match.group(1)
    if not flops:
        fail(f"{path}: no scan flops found")
    return flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains", help="chain list of the scan stitching")
    parser.add_argument("netlist", help="netlist that the chains belong to")
    parser.add_argument("table", help="table to write: chain, length, inverted")
    parser.add_argument("--probes", help="SystemVerilog include with one leaf clock pin per tree")
    arguments = parser.parse_args()

    # Read and check the chain list against the netlist
    chains = read_chains(arguments.chains)
    flops = read_scan_flops(arguments.netlist)
    listed = set()
    for chain, rows in chains.items():
        for tree, instance, _ in rows:
            if instance not in flops:
                fail(f"chain {chain}: {instance} is no scan flop of {arguments.netlist}")
            if instance in listed:
                fail(f"chain {chain}: {instance} listed twice")
            listed.add(instance)
    unlisted = len(flops) - len(listed)
    if unlisted:
        fail(f"{unlisted} scan flops of the netlist are on no chain")
    print(f"chain_table: {len(chains)} chains, {len(listed)} scan flops, all in the netlist")

    # Each flop inverts, so scan_out has passed one inversion per flop
    with open(arguments.table, "w") as table:
        for chain in range(CHAINS):
            rows = chains[chain]
            inverted = (rows[-1][2] + 1) % 2
            table.write(f"{chain} {len(rows)} {inverted}\n")

    # Name one leaf flop of each tree, from its first chain
    if arguments.probes:
        with open(arguments.probes, "w") as probes:
            for tree in TREES:
                chain = min(c for c in chains if chains[c][0][0] == tree)
                instance = chains[chain][0][1]
                probes.write(f"assign leaf_clk[{TREES.index(tree)}] = dut.\\{instance} .CLK;\n")


if __name__ == "__main__":
    main()
