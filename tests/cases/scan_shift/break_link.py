#!/usr/bin/env python3
# ------------------------------------------------------------------
# break_link.py  Slice netlist with one scan link bypassed or cut
# ------------------------------------------------------------------
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "tb", "netlist"))

from netlist import Level, edit_netlist, read_modules
from scan_chains import trace

CHAIN = 1
FLOP = 1000


def main():
    mode, source, target = sys.argv[1:4]
    level = Level(read_modules(source)["sfc_slice"], {})
    chain = trace(level, CHAIN, None)
    before = level.by_name[chain.flops[FLOP - 1]]
    flop = chain.flops[FLOP]

    # Flop 999 leaves the chain, which then shifts one bit short and
    # with the opposite inversion.
    if mode == "bypass":
        edit_netlist(source, target, {flop: {"SI": level.pin_net(before, "SI")}}, "sfc_slice")
    # An undriven net feeds the rest of the chain an unknown value.
    elif mode == "cut":
        edit_netlist(source, target, {flop: {"SI": "scan_link_cut"}}, "sfc_slice")
    else:
        sys.exit(f"unknown mode {mode}")
    print(f"{mode}: chain {CHAIN} flop {FLOP} ({flop})")


if __name__ == "__main__":
    main()
