#!/usr/bin/env python3
# ------------------------------------------------------------------
# scan_chains.py  Scan chain order and inversion from a netlist
# ------------------------------------------------------------------
import argparse
import sys
from collections import Counter

from netlist import Level, NetlistError, read_modules

SLICE_MODULE = "sfc_slice"
TOP_MODULE = "lovcen_sfc"


class Chain:
    def __init__(self, index, length, inverting, flops, passes):
        self.index = index
        self.length = length
        self.inverting = inverting
        self.flops = flops
        self.passes = passes


# Walks back from scan_out[index] to scan_in[index]. Buffers pass, and
# inverters and flops each invert, because the kit's flops have QN only.
def trace(level, index, slice_chains):
    net = level.find(f"scan_out[{index}]")
    length = 0
    inverting = 0
    flops = []
    passes = []
    visited = set()
    while True:
        driver = level.driver_of(net)
        if driver is None:
            raise NetlistError(f"chain {index}: net {net} has no driver")

        if driver[0] == "port":
            if driver[2] != f"scan_in[{index}]":
                raise NetlistError(f"chain {index}: reaches input port {driver[2]}, not scan_in[{index}]")
            break

        _, instance, pin, bit = driver
        if instance.name in visited:
            raise NetlistError(f"chain {index}: loops at {instance.name}")
        visited.add(instance.name)
        cell = instance.cell

        if cell == SLICE_MODULE:
            if pin != "scan_out" or slice_chains is None:
                raise NetlistError(f"chain {index}: passes {instance.name} pin {pin}")
            inner = slice_chains[bit]
            length += inner.length
            inverting ^= inner.inverting
            passes.append(f"{instance.name} chain {bit}")
            net = level.pin_net(instance, "scan_in", bit)
        elif cell.startswith("SDFH") and pin == "QN":
            length += 1
            inverting ^= 1
            flops.append(instance.name)
            net = level.pin_net(instance, "SI")
        elif cell.startswith("DFFHQN") and pin == "QN":
            length += 1
            inverting ^= 1
            flops.append(instance.name)
            net = level.pin_net(instance, "D")
        elif cell.startswith(("BUF", "HB")) and pin == "Y":
            net = level.pin_net(instance, "A")
        elif cell.startswith("INV") and pin == "Y":
            inverting ^= 1
            net = level.pin_net(instance, "A")
        else:
            raise NetlistError(f"chain {index}: passes {cell} {instance.name} pin {pin}, which is no shift stage")

        if net is None:
            raise NetlistError(f"chain {index}: {instance.name} has an open input")

    flops.reverse()
    passes.reverse()
    return Chain(index, length, inverting, flops, passes)


def trace_level(level, slice_chains=None):
    module = level.module
    count = len(level.port_bits("scan_out"))
    if len(level.port_bits("scan_in")) != count:
        raise NetlistError(f"{module.name}: scan_in and scan_out differ in width")
    chains = [trace(level, index, slice_chains) for index in range(count)]

    # Every scan flop must sit on exactly one chain
    on_chain = Counter(name for chain in chains for name in chain.flops)
    scan_flops = {instance.name for instance in module.instances if instance.cell.startswith("SDFH")}
    twice = [name for name, seen in on_chain.items() if seen > 1]
    missing = sorted(scan_flops - set(on_chain))
    if twice:
        raise NetlistError(f"{module.name}: {len(twice)} flops on two chains or twice on one, first {twice[0]}")
    if missing:
        raise NetlistError(f"{module.name}: {len(missing)} of {len(scan_flops)} scan flops on no chain, first {missing[0]}")
    return chains, len(scan_flops)


def print_chains(title, chains, scan_flops):
    print(f"{title}: {len(chains)} chains, {scan_flops} scan flops of its own, all on a chain")
    print(f"  {'chain':>5} {'length':>7} {'inverting':>9}  through")
    for chain in chains:
        through = ", ".join(chain.passes) if chain.passes else "-"
        print(f"  {chain.index:>5} {chain.length:>7} {'yes' if chain.inverting else 'no':>9}  {through}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", required=True)
    parser.add_argument("--top")
    parser.add_argument("--plusargs", required=True)
    args = parser.parse_args()

    try:
        slice_modules = read_modules(args.slice)
        if SLICE_MODULE not in slice_modules:
            raise NetlistError(f"{args.slice} holds no module {SLICE_MODULE}")
        slice_level = Level(slice_modules[SLICE_MODULE], {})
        chains, scan_flops = trace_level(slice_level)
        print_chains(SLICE_MODULE, chains, scan_flops)

        if args.top:
            top_modules = read_modules(args.top)
            if TOP_MODULE not in top_modules:
                raise NetlistError(f"{args.top} holds no module {TOP_MODULE}")
            top_level = Level(top_modules[TOP_MODULE], {SLICE_MODULE: slice_modules[SLICE_MODULE]})
            chains, scan_flops = trace_level(top_level, chains)
            print_chains(TOP_MODULE, chains, scan_flops)
    except NetlistError as error:
        print(f"scan_chains: FAIL: {error}")
        return 1

    with open(args.plusargs, "w") as handle:
        handle.write(f"+scan_chains={len(chains)}\n")
        for chain in chains:
            handle.write(f"+scan_length{chain.index}={chain.length}\n")
            handle.write(f"+scan_invert{chain.index}={chain.inverting}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
