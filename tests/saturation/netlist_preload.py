#!/usr/bin/env python3
import argparse
import re
import sys

PREFIX = "u_register_port.u_register_file."
COUNTERS = {
    "REG_BURST_COUNT": "burst",
    "REG_DROP_COUNT": "drop",
    "REG_MISS_COUNT": "miss",
    "REG_REJECT_COUNT": "reject",
}
WIDTH = 16

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+)\s*\(", re.M)


def find_instances(text):
    flops = {}
    gates = {}
    for cell, name in INSTANCE.findall(text):
        flat = name[1:]
        if not flat.startswith(PREFIX):
            continue
        local = flat[len(PREFIX):]
        flop = re.fullmatch(r"(\w+)_count\[(\d+)\]\$\w+", local)
        gate = re.fullmatch(r"u_(\w+)_clock_gate\.u_gate", local)
        if flop and flop.group(1) in COUNTERS.values() and "df" in cell:
            flops.setdefault(flop.group(1), {})[int(flop.group(2))] = name
        elif gate and gate.group(1) in COUNTERS.values() and "lgcp" in cell:
            gates[gate.group(1)] = name
    return flops, gates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as stream:
        flops, gates = find_instances(stream.read())

    faults = []
    for counter in COUNTERS.values():
        bits = flops.get(counter, {})
        missing = [bit for bit in range(WIDTH) if bit not in bits]
        if missing:
            faults.append("%s_count has no flop for bits %s" % (counter, missing))
        if counter not in gates:
            faults.append("%s_count has no clock gate u_%s_clock_gate.u_gate" % (counter, counter))
    if faults:
        for fault in faults:
            print("netlist_preload: " + fault, file=sys.stderr)
        return 1

    lines = ["  task automatic preload_counter(input logic [5:0] address, input logic [15:0] value);",
             "    @(negedge clk_core);",
             "    case (address)"]
    for address, counter in COUNTERS.items():
        gate = "dut.%s .GATE" % gates[counter]
        lines.append("      %s: begin" % address)
        for bit in range(WIDTH):
            pin = "dut.%s .D" % flops[counter][bit]
            lines.append("        if (value[%d]) force %s = 1'b1; else force %s = 1'b0;" % (bit, pin, pin))
        lines.append("        force %s = 1'b1;" % gate)
        lines.append("        @(posedge clk_core);")
        lines.append("        #(period_ns / 4.0);")
        for bit in range(WIDTH):
            lines.append("        release dut.%s .D;" % flops[counter][bit])
        lines.append("        release %s;" % gate)
        lines.append("      end")
    lines += ["      default: fail($sformatf(\"no counter at 0x%02h\", address));",
              "    endcase",
              "    @(negedge clk_core);",
              "  endtask"]
    with open(args.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("netlist_preload: %d counter flops and %d clock gates" % (WIDTH * len(COUNTERS), len(gates)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
