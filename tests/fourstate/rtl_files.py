#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

KEYWORDS = {
    "module", "endmodule", "input", "output", "inout", "wire", "reg", "integer", "parameter",
    "localparam", "assign", "always", "begin", "end", "if", "else", "case", "casez", "casex",
    "endcase", "default", "for", "generate", "endgenerate", "genvar", "function", "endfunction",
    "signed", "posedge", "negedge", "or", "and", "not", "initial",
}

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s*(?:#\s*\(|([A-Za-z_][A-Za-z0-9_$]*)\s*\()", re.M)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def children(path):
    names = set()
    for match in INSTANCE.finditer(strip_comments(path.read_text())):
        name = match.group(1)
        if name not in KEYWORDS:
            names.add(name)
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top")
    parser.add_argument("rtl_dirs", nargs="+", type=Path)
    args = parser.parse_args()

    order = []
    seen = set()

    def visit(name, stack):
        if name in seen:
            return
        seen.add(name)
        for folder in args.rtl_dirs:
            path = folder / f"{name}.v"
            if path.is_file():
                break
        else:
            # Cells and macros come from the kit's models.
            if not stack:
                sys.exit(f"no file for the top module {name}")
            return
        for child in sorted(children(path)):
            visit(child, stack + [name])
        order.append(path)

    visit(args.top, [])
    for path in order:
        print(path.resolve())


if __name__ == "__main__":
    main()
