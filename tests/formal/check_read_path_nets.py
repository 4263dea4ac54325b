#!/usr/bin/env python3
"""Check that vervain_ra joins the read path as the proof's top does."""

import json
import sys

# Nets that must be one net in the design, as read_path joins them
SAME_NETS = [
    ["u_read_buffer.read_clk", "u_agent_core.u_read_return.clk", "u_agent_core.u_fabric_port.clk"],
    ["u_agent_core.u_read_return.rst_n", "u_agent_core.u_fabric_port.rst_n"],
    ["u_read_buffer.read_enable", "u_agent_core.u_read_return.buffer_read"],
    ["u_read_buffer.read_line", "u_agent_core.u_read_return.buffer_line"],
    ["u_read_buffer.read_beat", "u_agent_core.u_read_return.buffer_beat"],
    ["u_read_buffer.read_data", "u_agent_core.u_read_return.buffer_data"],
    ["u_agent_core.u_read_return.beat_push", "u_agent_core.u_fabric_port.rdat_push"],
    ["u_agent_core.u_read_return.beat_data", "u_agent_core.u_fabric_port.rdat_push_data"],
    ["u_agent_core.u_read_return.beat_tid", "u_agent_core.u_fabric_port.rdat_push_tid"],
    ["u_agent_core.u_read_return.beat_resp", "u_agent_core.u_fabric_port.rdat_push_resp"],
    ["u_agent_core.u_read_return.beat_last", "u_agent_core.u_fabric_port.rdat_push_last"],
    ["u_agent_core.u_read_return.beat_tag", "u_agent_core.u_fabric_port.rdat_push_tag"],
    ["u_agent_core.u_fabric_port.rdat_count", "u_agent_core.u_read_return.rdat_count"],
    ["u_read_buffer.scan_en", "scan_en"],
    ["u_read_buffer.test_mode", "test_mode"],
]

# Sizes that read_path gives the units
ORDER_WORDS = ("u_agent_core.u_read_return.order", 48)
SEQ_BITS = ("u_agent_core.u_fabric_port.req_count", 4)


def main():
    design = json.load(open(sys.argv[1]))["modules"]["vervain_ra"]
    nets = design["netnames"]
    failed = 0

    # Compare the bits of each group of nets
    for group in SAME_NETS:
        missing = [name for name in group if name not in nets]
        if missing:
            print(f"nets: FAIL missing {' '.join(missing)}")
            failed += 1
            continue
        bits = [nets[name]["bits"] for name in group]
        if all(b == bits[0] for b in bits):
            print(f"nets: one net {' '.join(group)}")
        else:
            print(f"nets: FAIL not one net {' '.join(group)}")
            failed += 1

    # Compare the sizes
    name, words = ORDER_WORDS
    size = design["memories"].get(name, {}).get("size")
    if size == words:
        print(f"nets: {name} has {words} words")
    else:
        print(f"nets: FAIL {name} has {size} words, not {words}")
        failed += 1
    name, width = SEQ_BITS
    found = len(nets.get(name, {}).get("bits", []))
    if found == width:
        print(f"nets: {name} has {width} bits")
    else:
        print(f"nets: FAIL {name} has {found} bits, not {width}")
        failed += 1

    print(f"nets: {len(SAME_NETS) + 2} checks, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
