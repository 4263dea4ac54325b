#!/usr/bin/env python3
# Routed layout gate

import argparse
import fnmatch
import re
import sys


def read_lines(path):
    try:
        with open(path) as handle:
            return [line.rstrip("\n") for line in handle]
    except OSError as error:
        raise SystemExit(f"check_layout: cannot read {path}: {error.strerror}")


def pending_keys(path):
    keys = []
    for line in read_lines(path):
        text = line.strip()
        if text and not text.startswith("#"):
            keys.append(text.split()[0])
    return keys


def listed(design, check, item, keys):
    # A row names DESIGN:CHECK, or DESIGN:CHECK:ITEM, with * allowed in both names
    for key in keys:
        parts = key.split(":", 2)
        if len(parts) < 2 or not fnmatch.fnmatchcase(design, parts[0]) or parts[1] != check:
            continue
        if len(parts) == 2 or fnmatch.fnmatchcase(item, parts[2]):
            return key
    return None


def parse_route(path):
    counts = {}
    unrouted = []
    for number, line in enumerate(read_lines(path), 1):
        match = re.fullmatch(r"(router_violations|unrouted_nets) (\d+)", line)
        if match:
            counts[match.group(1)] = int(match.group(2))
        elif line.startswith("unrouted "):
            unrouted.append(line.split(" ", 1)[1])
        else:
            raise SystemExit(f"check_layout: {path}:{number}: unparsed line: {line}")
    for name in ("router_violations", "unrouted_nets"):
        if name not in counts:
            raise SystemExit(f"check_layout: {path}: no {name} line")
    return counts, unrouted


def parse_slack(path):
    corners = {}
    pattern = (r"corner (\S+) setup_wns (\S+) setup_tns (\S+) hold_wns (\S+) hold_tns (\S+)")
    for number, line in enumerate(read_lines(path), 1):
        match = re.fullmatch(pattern, line)
        if not match:
            raise SystemExit(f"check_layout: {path}:{number}: unparsed line: {line}")
        try:
            corners[match.group(1)] = [float(value) for value in match.groups()[1:]]
        except ValueError:
            raise SystemExit(f"check_layout: {path}:{number}: not a number: {line}")
    return corners


def main():
    parser = argparse.ArgumentParser(description="Fail on router violations, unrouted nets or unlisted negative slack")
    parser.add_argument("--route", required=True, help="routing summary of the final stage")
    parser.add_argument("--slack", required=True, help="slack summary of the final stage")
    parser.add_argument("--pending", required=True, help="open-item list of sign-off")
    parser.add_argument("--design", default="vervain_ra")
    parser.add_argument("--mode", default="func", help="mode that the flow times")
    parser.add_argument("--corners", default="SS,FF", help="corners that must be present")
    args = parser.parse_args()

    keys = pending_keys(args.pending)
    counts, unrouted = parse_route(args.route)
    corners = parse_slack(args.slack)

    # Each item: sign-off check, item, value and whether it fails
    items = [("routing", "rules/router", f"{counts['router_violations']} router violations",
              counts["router_violations"] > 0),
             ("routing", "opens", f"{counts['unrouted_nets']} unrouted nets"
              + (f" ({', '.join(unrouted[:5])})" if unrouted else ""), counts["unrouted_nets"] > 0)]
    for corner in args.corners.split(","):
        if corner not in corners:
            raise SystemExit(f"check_layout: {args.slack}: no line for corner {corner}")
        setup_wns, setup_tns, hold_wns, hold_tns = corners[corner]
        items.append(("slack", f"setup/{args.mode}/{corner}",
                      f"WNS {setup_wns:.2f} ps, TNS {setup_tns:.2f} ps", setup_wns < 0))
        items.append(("slack", f"hold/{args.mode}/{corner}",
                      f"WNS {hold_wns:.2f} ps, TNS {hold_tns:.2f} ps", hold_wns < 0))

    failed = 0
    for check, item, text, fails in items:
        key = listed(args.design, check, item, keys) if fails else None
        if not fails:
            verdict = "pass"
        elif key:
            verdict = f"listed ({key})"
        else:
            verdict = "FAIL"
            failed += 1
        print(f"check_layout: {check}:{item}: {text}: {verdict}")
    print(f"check_layout: {len(items)} items, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
