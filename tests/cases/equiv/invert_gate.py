#!/usr/bin/env python3
# ------------------------------------------------------------------
# invert_gate.py  Slice netlist with one gate output inverted
# ------------------------------------------------------------------
"""usage: invert_gate.py port|staging SLICE.v OUT.v

port:    the gate that drives the output port stat_busy.
staging: the gate that drives bit 0 of the row-pointer buffer's write
         data, which is the entry read from the staging register.
"""
import re
import sys

MODULE = "sfc_slice"
BUFFER = "u_front.u_rowptr.u_buffer.u_ram"
INVERTER = "INVx1_ASAP7_75t_R"
NEW_NET = "equiv_case_net"
NEW_CELL = "equiv_case_inverter"

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)


def plain(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


def read_instances(text):
    """Instances of the module as (cell, name, pins, start, end) with
    the statement's place in the text."""
    body = re.search(rf"\bmodule\s+{MODULE}\b.*?\bendmodule\b", text, re.S)
    if body is None:
        sys.exit(f"no module {MODULE}")
    instances = []
    start = body.start()
    for statement in re.finditer(r"[^;]*;", text[body.start():body.end()]):
        match = INSTANCE.match(statement.group(0)[:-1])
        if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
            pins = {pin: value for pin, value in PIN.findall(match.group(3))}
            instances.append((match.group(1), plain(match.group(2)), pins,
                              start + statement.start(), start + statement.end()))
    return instances


def main():
    mode, source, target = sys.argv[1:4]
    with open(source) as handle:
        text = handle.read()
    instances = read_instances(text)

    # net whose driver is inverted
    if mode == "port":
        net = "stat_busy"
    elif mode == "staging":
        ram = [pins for _, name, pins, _, _ in instances if name == BUFFER]
        if len(ram) != 1 or "wd_in" not in ram[0]:
            sys.exit(f"no {BUFFER} with wd_in")
        bits = [plain(bit) for bit in ram[0]["wd_in"].strip("{}").split(",")]
        net = bits[-1]
    else:
        sys.exit(f"unknown mode {mode}")

    drivers = [item for item in instances if plain(item[2].get("Y", "")) == net]
    if len(drivers) != 1:
        sys.exit(f"{net} has {len(drivers)} gate drivers")
    cell, name, pins, first, last = drivers[0]

    # output to the new net, inverter back onto the old one
    statement = text[first:last]
    edited = re.sub(r"\.Y\s*\([^()]*\)", f".Y({NEW_NET})", statement)
    inverter = f"\n {INVERTER} {NEW_CELL} (.A({NEW_NET}),\n    .Y({pins['Y'].strip()}));"
    text = text[:first] + edited + inverter + text[last:]

    # declaration ahead of the first use
    header = re.search(rf"\bmodule\s+{MODULE}\b[^;]*;", text)
    text = text[:header.end()] + f"\n wire {NEW_NET};" + text[header.end():]

    with open(target, "w") as handle:
        handle.write(text)
    print(f"{mode}: {cell} {name} drives {net} through an added inverter")


if __name__ == "__main__":
    main()
