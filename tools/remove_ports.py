#!/usr/bin/env python3
"""Copy a flat Verilog netlist with some output ports turned into internal wires."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    for port in args.port:
        header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
        if header is None:
            sys.exit("remove_ports: no module header in " + args.netlist)
        names = [name.strip() for name in header.group(1).split(",")]
        if port not in names:
            sys.exit(f"remove_ports: {port} is not a port of {args.netlist}")
        names.remove(port)
        text = text[:header.start(1)] + ",\n    ".join(names) + text[header.end(1):]
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)", re.M)
        text, count = declaration.subn(r"\1wire\2", text, count=1)
        if count != 1:
            sys.exit(f"remove_ports: no output declaration of {port}")
    open(args.output, "w").write(text)


if __name__ == "__main__":
    main()
