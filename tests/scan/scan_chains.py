import re
import sys

CHAINS = 8
CHAIN_CLOCKS = ["clk_core"] * 7 + ["clk_cfg"]
SCAN_CELL = re.compile(r"sg13g2_sdfrbpq_[0-9]+$")
SPARE_PREFIX = "spare_"
ANY_REGISTER = re.compile(r"sg13g2_(s?df|dl[hl])")
MEMORY_CELL = re.compile(r"RM_IHPSG13_")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)


def fail(message):
    print(f"scan_chains: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    # The database form escapes brackets with a backslash, the Verilog form does not
    return name.replace("\\", "")


def read_chains(path):
    chains = {}
    with open(path) as description:
        for number, line in enumerate(description, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) < 5:
                fail(f"{path}:{number}: a chain line needs index, clock, scan_in, scan_out and length")
            index, clock, scan_in, scan_out, length = fields[:5]
            flops = [plain(name) for name in fields[5:]]
            if not index.isdigit() or int(index) >= CHAINS:
                fail(f"{path}:{number}: chain index {index} is not 0..{CHAINS - 1}")
            index = int(index)
            if index in chains:
                fail(f"{path}:{number}: chain {index} is described twice")
            if clock != CHAIN_CLOCKS[index]:
                fail(f"{path}:{number}: chain {index} must shift on {CHAIN_CLOCKS[index]}, not {clock}")
            if scan_in != f"scan_in[{index}]" or scan_out != f"scan_out[{index}]":
                fail(f"{path}:{number}: chain {index} must run from scan_in[{index}] to scan_out[{index}]")
            if not length.isdigit() or int(length) < 1:
                fail(f"{path}:{number}: length {length} is not a positive number")
            if int(length) != len(flops):
                fail(f"{path}:{number}: chain {index} gives length {length} but names {len(flops)} flops")
            chains[index] = flops
    missing = [index for index in range(CHAINS) if index not in chains]
    if missing:
        fail(f"{path}: no description of chain {', '.join(map(str, missing))}")
    return [chains[index] for index in range(CHAINS)]


def net_name(text):
    return text[1:].strip() if text.startswith("\\") else text.strip()


def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    start = re.search(r"^\s*module\s+karnali_bdm\b", text, re.M)
    if not start:
        fail(f"{path}: no module karnali_bdm")
    end = text.find("endmodule", start.end())
    body = text[text.index(";", start.end()) + 1:end]
    cells = {}
    for cell, name, connections in INSTANCE.findall(body):
        if cell in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            continue
        pins = {pin: net_name(net) for pin, net in CONNECTION.findall(connections.strip())}
        cells[net_name(name)] = (cell, pins)
    return cells


def tied_high(cells):
    return {net for net, value in constant_levels(cells).items() if value == 1}


def constant_levels(cells):
    # Ties reach their loads through buffers and inverters once the design is repaired.
    level = {"1'b1": 1, "1'h1": 1, "1'b0": 0, "1'h0": 0}
    for cell, pins in cells.values():
        if cell.startswith("sg13g2_tiehi"):
            level[pins.get("L_HI")] = 1
        elif cell.startswith("sg13g2_tielo"):
            level[pins.get("L_LO")] = 0
    stages = []
    for cell, pins in cells.values():
        if re.match(r"sg13g2_(buf|dlygate)", cell):
            stages.append((pins.get("A"), pins.get("X"), 0))
        elif cell.startswith("sg13g2_inv"):
            stages.append((pins.get("A"), pins.get("Y"), 1))
    changed = True
    while changed:
        changed = False
        for source, sink, inverting in stages:
            if source in level and sink not in level:
                level[sink] = level[source] ^ inverting
                changed = True
    return level


def idle_spares(cells):
    # Spare flops with the clock pin tied low and Q open stay off the chains; a spare that a change
    # has clocked or whose output it reads is a register like any other.
    levels = constant_levels(cells)
    uses = {}
    for _, pins in cells.values():
        for net in pins.values():
            uses[net] = uses.get(net, 0) + 1
    idle = set()
    for name, (cell, pins) in cells.items():
        if not name.startswith(SPARE_PREFIX) or not ANY_REGISTER.match(cell):
            continue
        if levels.get(pins.get("CLK")) == 0 and uses.get(pins.get("Q"), 0) <= 1:
            idle.add(name)
    return idle


def main():
    if len(sys.argv) != 4:
        fail("usage: scan_chains.py NETLIST CHAIN_FILE INCLUDE")
    netlist_path, chain_path, include_path = sys.argv[1:]
    chains = read_chains(chain_path)
    cells = read_netlist(netlist_path)

    # FULL SCAN
    seen = {}
    for index, flops in enumerate(chains):
        for name in flops:
            if name in seen:
                fail(f"{name} is on chain {seen[name]} and chain {index}")
            seen[name] = index
            if name not in cells:
                fail(f"chain {index} names {name}, which the netlist lacks")
            if not SCAN_CELL.match(cells[name][0]):
                fail(f"chain {index} names {name}, a {cells[name][0]}, which is no scan flop")
    spares = idle_spares(cells)
    registers = [name for name, (cell, _) in cells.items() if ANY_REGISTER.match(cell) and name not in spares]
    off_chain = [name for name in registers if name not in seen]
    print(f"scan_chains: {len(spares)} idle spare flops (clock tied low, output open) left off the chains")
    if off_chain:
        fail(f"{len(off_chain)} registers are on no chain, such as {off_chain[0]} ({cells[off_chain[0]][0]})")
    memories = sorted(name for name, (cell, _) in cells.items() if MEMORY_CELL.match(cell))
    if not memories:
        fail(f"{netlist_path} holds no SRAM macro")

    # RESET CONNECTIONS
    # A flop whose RESET_B sits on a tie-high net has no reset. Every other one must clear while the
    # reset pins are low in scan mode.
    tied = tied_high(cells)
    resettable = [[cells[name][1].get("RESET_B") not in tied for name in flops] for flops in chains]

    # BENCH INCLUDE
    # Bit p of chain_state_N is the flop p places after scan_in[N].
    lengths = [len(flops) for flops in chains]
    with open(include_path, "w") as include:
        include.write(f"localparam int CHAIN_LENGTH [{CHAINS}] = '{{{', '.join(map(str, lengths))}}};\n")
        include.write(f"localparam int LONGEST_CHAIN = {max(lengths)};\n")
        include.write("\n")
        for index, flops in enumerate(chains):
            taps = ",\n    ".join(f"dut.\\{name} .Q" for name in reversed(flops))
            include.write(f"wire [{len(flops) - 1}:0] chain_state_{index} = {{\n    {taps}}};\n")
            bits = "".join("1" if flag else "0" for flag in reversed(resettable[index]))
            include.write(f"localparam bit [{len(flops) - 1}:0] CHAIN_RESET_{index} = {len(flops)}'b{bits};\n\n")
        taps = ",\n    ".join(f"dut.\\{name} .A_MEN | dut.\\{name} .A_BIST_MEN" for name in memories)
        include.write(f"wire [{len(memories) - 1}:0] memory_enable = {{\n    {taps}}};\n\n")
        include.write("function automatic logic chain_state(int chain, int position);\n")
        include.write("    case (chain)\n")
        for index in range(CHAINS):
            include.write(f"        {index}: return chain_state_{index}[position];\n")
        include.write("        default: return 1'bx;\n")
        include.write("    endcase\n")
        include.write("endfunction\n\n")
        include.write("function automatic bit chain_reset(int chain, int position);\n")
        include.write("    case (chain)\n")
        for index in range(CHAINS):
            include.write(f"        {index}: return CHAIN_RESET_{index}[position];\n")
        include.write("        default: return 1'b0;\n")
        include.write("    endcase\n")
        include.write("endfunction\n")

    print(f"scan_chains: {CHAINS} chains, lengths {' '.join(map(str, lengths))}, "
          f"{len(registers)} registers, {sum(map(sum, resettable))} with reset, {len(memories)} memories")


if __name__ == "__main__":
    main()
