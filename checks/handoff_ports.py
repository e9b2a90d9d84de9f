import re

from layout import CheckError, open_text


def netlist_ports(path, top):
    """[(direction, range, name)] of the top module's ports, in netlist order."""
    ports = []
    inside = False
    with open_text(path) as netlist:
        for line in netlist:
            words = line.split()
            if not inside:
                inside = len(words) >= 2 and words[0] == "module" and words[1].split("(")[0] == top
                continue
            match = re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([\w\\\[\]$]+)\s*;", line)
            if match:
                ports.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
            elif words and (words[0] in ("wire", "endmodule") or ports):
                break
    if not ports:
        raise CheckError(f"{path}: no ports of module {top}")
    return ports


def expand_ports(path, top):
    """Every bit of the top module's ports, as name[index] for a bus."""
    bits = set()
    for _, width, name in netlist_ports(path, top):
        match = re.match(r"\[(\d+):(\d+)\]", width)
        if not match:
            bits.add(name)
            continue
        high, low = int(match.group(1)), int(match.group(2))
        bits.update(f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1))
    return bits
