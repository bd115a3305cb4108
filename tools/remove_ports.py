#!/usr/bin/env python3
"""Copy a flat Verilog netlist with some output ports turned into internal wires, and some
instances renamed."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("--rename", action="append", default=[], metavar="OLD=NEW",
                        help="an instance to take another name, such as a used spare flop its register's")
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
    for pair in args.rename:
        old, new = pair.split("=", 1)
        pattern = re.compile(r"^(\s*\w+\s+)" + re.escape(old) + r"(\s*\()", re.M)
        text, count = pattern.subn(lambda match: match.group(1) + "\\" + new + " " + match.group(2).lstrip(), text)
        if count != 1:
            sys.exit(f"remove_ports: instance {old} found {count} times")
    open(args.output, "w").write(text)


if __name__ == "__main__":
    main()
