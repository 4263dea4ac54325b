#!/usr/bin/env python3
"""Unknown bits of the OCC run's unload"""

import argparse
import re
import sys

CHAINS = 32


def fail(message):
    print(f"unload_unknowns: {message}", file=sys.stderr)
    sys.exit(1)


def read_unload(path):
    samples = []
    with open(path) as source:
        for number, line in enumerate(source, start=1):
            sample = line.strip().lower()
            if len(sample) != CHAINS or not set(sample) <= set("01xz"):
                fail(f"{path}:{number}: unparsed sample {line.strip()!r}")
            samples.append(sample)
    if not samples:
        fail(f"{path}: no samples")
    return samples


def read_chains(path):
    chains = {}
    with open(path) as source:
        header = source.readline().rstrip("\n").split("\t")
        if header[:4] != ["chain", "tree", "position", "instance"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(source, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                chain, position = int(fields[0]), int(fields[2])
                instance = fields[3]
            except (ValueError, IndexError):
                fail(f"{path}:{number}: unparsed line {line.strip()!r}")
            rows = chains.setdefault(chain, [])
            if position != len(rows):
                fail(f"{path}:{number}: chain {chain} position {position}, expected {len(rows)}")
            rows.append(instance)
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path}: chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    return chains


def source_of(chains, shifts, index, chain):
    """Capture, shift and the flop whose captured bit a sample shows"""
    capture, shift = divmod(index, shifts)
    rows = chains[chain]
    if shift >= len(rows):
        return capture, shift, None, f"scan_in[{chain}] of the unload"
    position = len(rows) - 1 - shift
    return capture, shift, position, rows[position]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("held", help="unload of the held run, SRAMs as the run left them")
    parser.add_argument("filled", help="unload of the held run with the SRAM words set before each capture")
    parser.add_argument("chains", help="chain list of the scan stitching")
    parser.add_argument("shifts", type=int, help="shifts in each unload")
    parser.add_argument("table", help="table to write: one row an unknown bit of the held run")
    arguments = parser.parse_args()

    held = read_unload(arguments.held)
    filled = read_unload(arguments.filled)
    chains = read_chains(arguments.chains)
    if len(held) != len(filled):
        fail(f"{len(held)} samples in {arguments.held}, {len(filled)} in {arguments.filled}")
    if len(held) % arguments.shifts:
        fail(f"{len(held)} samples are no whole number of {arguments.shifts}-shift unloads")

    # Walk every bit. scan_out[31] is the first character of a sample.
    unknown = []
    unexplained = []
    changed = []
    for index, (held_sample, filled_sample) in enumerate(zip(held, filled)):
        for chain in range(CHAINS):
            held_bit = held_sample[CHAINS - 1 - chain]
            filled_bit = filled_sample[CHAINS - 1 - chain]
            if filled_bit in "xz":
                unexplained.append((index, chain))
            elif held_bit in "xz":
                unknown.append((index, chain))
            elif held_bit != filled_bit:
                changed.append((index, chain))
    bits = len(held) * CHAINS

    # Write the unknown bits of the held run with the flops they come from
    flops = {}
    with open(arguments.table, "w") as table:
        table.write("capture\tshift\tchain\tposition\tinstance\n")
        for index, chain in unknown:
            capture, shift, position, instance = source_of(chains, arguments.shifts, index, chain)
            table.write(f"{capture}\t{shift}\t{chain}\t{'' if position is None else position}\t{instance}\n")
            flops[instance] = flops.get(instance, 0) + 1

    # Group the flops by their register, the name without bit indices
    groups = {}
    for instance in flops:
        register = re.sub(r"\[\d+\]", "[*]", re.sub(r"\$_\w+$", "", instance))
        groups[register] = groups.get(register, 0) + 1
    print(f"unload_unknowns: {len(unknown)} of {bits} unloaded bits unknown with the SRAMs as the sequence "
          f"leaves them, in {len(flops)} flops, each known once every SRAM word and read port is set before "
          f"the capture, so each takes an SRAM word or read port that the sequence leaves unknown")
    for register, count in sorted(groups.items(), key=lambda item: (-item[1], item[0])):
        print(f"unload_unknowns:   {count} flops {register}")
    print(f"unload_unknowns: list in {arguments.table}")

    # Any other unknown, or a known bit that the SRAM words change, is a fault
    for label, found in (("unknown with every SRAM word set", unexplained),
                         ("known with the SRAMs as left but changed by the SRAM words", changed)):
        if found:
            print(f"unload_unknowns: {len(found)} bits {label}, the first:")
            for index, chain in found[:10]:
                capture, shift, position, instance = source_of(chains, arguments.shifts, index, chain)
                print(f"unload_unknowns:   capture {capture}, shift {shift}, chain {chain}, {instance}")
    if unexplained or changed:
        print("unload_unknowns: FAIL")
        sys.exit(1)
    print(f"unload_unknowns: PASS, all {bits} bits known with every SRAM word set")


if __name__ == "__main__":
    main()
