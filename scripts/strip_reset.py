#!/usr/bin/env python3
# Copy of a netlist with one output's register cut off from its reset

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
PASSING = re.compile(r"^(BUF|INV|HB)")
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF)")


def main():
    parser = argparse.ArgumentParser(description="Tie the D input of the register behind an output port to its "
                                     "own output, so that it holds its unknown start value through any reset.")
    parser.add_argument("netlist")
    parser.add_argument("module", help="module that holds the port")
    parser.add_argument("port", help="output port whose register is patched, or INSTANCE.PIN for an input pin "
                        "of a block inside the module")
    parser.add_argument("output", help="patched copy")
    args = parser.parse_args()

    # find the module's body
    text = open(args.netlist, encoding="utf-8").read()
    start = re.search(rf"^module\s+{re.escape(args.module)}\b", text, re.M)
    if not start:
        print(f"strip: no module {args.module} in {args.netlist}")
        return 1
    end = text.index("endmodule", start.start())
    body = text[start.start():end]

    # map every net to the output pin that drives it
    drivers = {}
    instances = {}
    for match in INSTANCE.finditer(body):
        cell, name, pins = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        connections = dict(PIN.findall(pins))
        instances[name] = (cell, connections, match.start(3) + start.start(), match.end(3) + start.start())
        for pin, net in connections.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name
    aliases = dict(re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M))

    # start from the port's net, or from the net on a block's input pin
    net = args.port
    if "." in args.port:
        block, pin = args.port.split(".", 1)
        if block not in instances or pin not in instances[block][1]:
            print(f"strip: no instance {block} with a pin {pin} in {args.module}")
            return 1
        net = instances[block][1][pin]

    # walk back from there through buffers and inverters to a register
    for _ in range(64):
        net = aliases.get(net, net)
        name = drivers.get(net)
        if name is None:
            print(f"strip: nothing drives {net}")
            return 1
        cell, connections, _, _ = instances[name]
        if REGISTER.match(cell):
            break
        if not PASSING.match(cell) or "A" not in connections:
            print(f"strip: {args.port} is driven by {cell} {name}, which is no register, buffer or inverter")
            return 1
        net = connections["A"]
    else:
        print(f"strip: no register found behind {args.port}")
        return 1

    # tie the register's D input to its own output
    cell, connections, first, last = instances[name]
    own = connections.get("QN") or connections.get("Q")
    if own is None or "D" not in connections:
        print(f"strip: {cell} {name} has no D and Q or QN pin")
        return 1
    pins = text[first:last]
    patched = PIN.sub(lambda pin: f".D({own})" if pin.group(1) == "D" else pin.group(0), pins)
    with open(args.output, "w", encoding="utf-8") as handle:
        handle.write(text[:first] + patched + text[last:])
    print(f"strip: {cell} {name} drives {args.port}; its D input ({connections['D']}) now takes its own output {own}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
