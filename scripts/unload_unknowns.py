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
    try:
        with open(path) as source:
            for number, line in enumerate(source, start=1):
                sample = line.strip().lower()
                if len(sample) != CHAINS or not set(sample) <= set("01xz"):
                    fail(f"{path}:{number}: unparsed sample {line.strip()!r}")
                samples.append(sample)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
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


def spans(numbers):
    """Numbers as a short text of ranges, such as 0 to 8, 13"""
    ordered = sorted(numbers)
    parts = []
    start = previous = ordered[0]
    for number in ordered[1:] + [None]:
        if number is not None and number == previous + 1:
            previous = number
            continue
        parts.append(str(start) if start == previous else f"{start} to {previous}")
        if number is not None:
            start = previous = number
    return ", ".join(parts)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains", help="chain list of the scan stitching")
    parser.add_argument("shifts", type=int, help="shifts in each unload")
    parser.add_argument("table", help="table to write: one row for each unknown unloaded bit")
    parser.add_argument("records", nargs="+", metavar="NAME=UNLOAD",
                        help="a run's name and its unload record, one sample of scan_out a line")
    arguments = parser.parse_args()

    chains = read_chains(arguments.chains)
    runs = []
    for item in arguments.records:
        name, _, path = item.partition("=")
        if not name or not path:
            fail(f"record {item!r} is not NAME=UNLOAD")
        samples = read_unload(path)
        if len(samples) % arguments.shifts:
            fail(f"{path}: {len(samples)} samples are no whole number of {arguments.shifts}-shift unloads")
        runs.append((name, samples))

    # Walk every bit of every run. scan_out[31] is the first character of a sample.
    total = 0
    with open(arguments.table, "w") as table:
        table.write("run\tcapture\tshift\tchain\tposition\tinstance\tvalue\n")
        for name, samples in runs:
            unknown = []
            for index, sample in enumerate(samples):
                for chain in range(CHAINS):
                    value = sample[CHAINS - 1 - chain]
                    if value in "xz":
                        unknown.append((index, chain, value))
            bits = len(samples) * CHAINS
            print(f"unload_unknowns: {name} run: {len(unknown)} of {bits} unloaded bits unknown")
            total += len(unknown)

            # Name the register, chain and capture of each unknown bit
            groups = {}
            for index, chain, value in unknown:
                capture, shift, position, instance = source_of(chains, arguments.shifts, index, chain)
                table.write(f"{name}\t{capture}\t{shift}\t{chain}\t{'' if position is None else position}\t{instance}\t{value}\n")
                register = re.sub(r"\[\d+\]", "[*]", re.sub(r"\$_\w+$", "", instance))
                group = groups.setdefault(register, {"bits": 0, "flops": set(), "chains": set(), "captures": set()})
                group["bits"] += 1
                group["flops"].add(instance)
                group["chains"].add(chain)
                group["captures"].add(capture)
            for register, group in sorted(groups.items(), key=lambda item: (-item[1]["bits"], item[0])):
                print(f"unload_unknowns:   {group['bits']} bits in {len(group['flops'])} flops {register}, "
                      f"chains {spans(group['chains'])}, captures {spans(group['captures'])}")

    if total:
        print(f"unload_unknowns: list in {arguments.table}")
        print("unload_unknowns: FAIL")
        sys.exit(1)
    print(f"unload_unknowns: PASS, every unloaded bit known in {len(runs)} runs")


if __name__ == "__main__":
    main()
