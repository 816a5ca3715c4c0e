import argparse
import re
import sys
from pathlib import Path

import gate_netlist

FAULTS = {
    "scan-link": "the last flop of chain 21 takes SI from its own D, so the chain breaks",
    "scan-clock": "the last flop of chain 20 is clocked through an added inverter",
    "reset-control": "quad_ready is driven from the register of res_data[0], which has no reset",
}
BUFFERS = r"(BUF|HB\d)x\w+"


def driver(module, net):
    for name, master, pins in module.instances:
        for pin, nets in pins.items():
            if pin in ("Y", "QN", "Q", "H", "L") and nets == [net]:
                return name, master, pins
    return None


def flop_behind(module, net):
    """Flop that drives a net through buffers."""
    for _ in range(16):
        found = driver(module, net)
        if found is None:
            sys.exit(f"no driver for {net}")
        name, master, pins = found
        if "QN" in pins:
            return name, pins
        if not re.match(BUFFERS, master):
            sys.exit(f"{net} comes from {master} {name}, not through buffers from a flop")
        net = pins["A"][0]
    sys.exit(f"no flop behind {net}")


def reference(text, net):
    """The name as the netlist writes it, escaped or as a bus bit."""
    escaped = f"\\{net} "
    return escaped if escaped in text else net


def reconnect(text, instance, pin, net):
    start = re.search(r"\n\s*\w+\s+" + re.escape(reference(text, instance)) + r"\s*\(", text)
    if start is None:
        sys.exit(f"no instance {instance}")
    end = text.index(";", start.end())
    body = text[start.start():end]
    replacement = f".{pin}({reference(text, net)})"
    changed, count = re.subn(r"\." + pin + r"\((?:[^()]*)\)", lambda match: replacement, body)
    if count != 1:
        sys.exit(f"{instance} has no single pin {pin}")
    return text[:start.start()] + changed + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=FAULTS, help="; ".join(f"{key}: {text}" for key, text in FAULTS.items()))
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    module = gate_netlist.read_netlists([args.netlist])["tps_top"]

    if args.fault == "scan-link":
        name, pins = flop_behind(module, "scan_out[21]")
        text = reconnect(text, name, "SI", pins["D"][0])
    elif args.fault == "scan-clock":
        name, pins = flop_behind(module, "scan_out[20]")
        clock = pins["CLK"][0]
        text = reconnect(text, name, "CLK", "fault_clock_n")
        text = text.replace("\n wire ", "\n wire fault_clock_n;\n wire ", 1)
        text = text.replace("\nendmodule", f"\n INVx1_ASAP7_75t_R fault_clock_inverter "
                                          f"(.A({reference(text, clock)}),\n    .Y(fault_clock_n));\nendmodule", 1)
    else:
        name, pins = flop_behind(module, "res_data[0]")
        output = driver(module, "quad_ready")
        if output is None or not re.match(BUFFERS, output[1]):
            sys.exit("quad_ready has no output buffer")
        text = reconnect(text, output[0], "A", pins["QN"][0])
    Path(args.output).write_text(text)
    print(f"{args.fault}: {FAULTS[args.fault]} ({name})")


if __name__ == "__main__":
    main()
