#!/usr/bin/env python3
"""Design description of another speed grade"""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description="Write a copy of design.json whose bench runs at other clock periods.")
    parser.add_argument("--agent", type=float, required=True, help="agent_clk period in ns")
    parser.add_argument("--link", type=float, required=True, help="link_clk period in ns")
    parser.add_argument("source", help="design description to copy")
    parser.add_argument("target", help="file to write")
    args = parser.parse_args()

    with open(args.source) as handle:
        design = json.load(handle)

    # Set both periods, agent_clk first since the sign-off command passes
    # the first clock's period to every run as +period_ns
    periods = {"agent_clk": args.agent, "link_clk": args.link}
    if design["clocks"][0]["port"] != "agent_clk":
        sys.exit(f"speed_grade: the first clock is {design['clocks'][0]['port']}, not agent_clk")
    for clock in design["clocks"]:
        if clock["port"] in periods:
            clock["period_ns"] = periods.pop(clock["port"])
            clock["target_ns"] = clock["period_ns"]
    if periods:
        sys.exit(f"speed_grade: no clock {', '.join(periods)} in {args.source}")

    # Give every run the link period
    runs = design["bench"]["plusargs"]
    for index, plusargs in enumerate(runs):
        if "+link_period_ns=" in plusargs:
            sys.exit(f"speed_grade: run '{plusargs}' already sets the link period")
        runs[index] = f"{plusargs} +link_period_ns={args.link:g}"

    with open(args.target, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"speed_grade: {args.target} runs {len(runs)} bench runs at agent_clk {args.agent:g} ns, link_clk {args.link:g} ns")


if __name__ == "__main__":
    main()
