#!/usr/bin/env python3
# ------------------------------------------------------------------
# cut_reset.py  Slice netlist whose stat_busy flop has no reset
# ------------------------------------------------------------------
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "tb", "netlist"))

from netlist import Level, NetlistError, edit_netlist, read_modules, verilog_name

PORT = "stat_busy"


def main():
    source, target = sys.argv[1:3]
    level = Level(read_modules(source)["sfc_slice"], {})

    # Through the port's buffers and inverters to its flop
    net = level.find(PORT)
    while True:
        driver = level.driver_of(net)
        if driver is None or driver[0] != "cell":
            raise NetlistError(f"{PORT} has no flop behind it")
        instance = driver[1]
        if instance.cell.startswith(("BUF", "HB", "INV")):
            net = level.pin_net(instance, "A")
            continue
        if not instance.cell.startswith("SDFH"):
            raise NetlistError(f"{PORT} is driven by {instance.cell} {instance.name}")
        break

    # The flop takes its own value back through an inverter, so it keeps
    # its unknown start value, as a flop with its reset cut would while idle.
    output = level.pin_net(instance, "QN")
    hold = (
        f" INVx1_ASAP7_75t_R reset_cut_inverter (.A({verilog_name(output)}),\n"
        "    .Y(reset_cut_hold));\n"
    )
    edit_netlist(source, target, {instance.name: {"D": "reset_cut_hold"}}, "sfc_slice", hold)
    print(f"cut: {instance.name} holds its value")


if __name__ == "__main__":
    main()
