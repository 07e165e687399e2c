#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def stop(message):
    print(f"break_valid_reset: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    text = args.netlist.read_text()

    # DRIVER OF RES_VALID
    # The port is followed back through buffers and inverters, and through
    # the gate that joins the pin register's valid bit with the registered
    # ready, to the valid bit's flop.
    by_output = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        for pin in ("Y", "QN"):
            if pins.get(pin):
                by_output[pins[pin]] = (cell, name, pins, match)

    def flop_behind(net):
        while net in by_output:
            cell, name, pins, match = by_output[net]
            if cell.startswith("SDF"):
                return cell, name, pins, match
            if not cell.startswith(("BUF", "INV", "HB")):
                return None
            net = pins["A"]
        return None

    if "res_valid" not in by_output:
        stop(f"nothing in {args.netlist} drives res_valid")
    found = flop_behind("res_valid")
    if found is None:
        net = "res_valid"
        while by_output[net][0].startswith(("BUF", "INV", "HB")):
            net = by_output[net][2]["A"]
        gate, gate_name, gate_pins, _ = by_output[net]
        flops = [flop_behind(gate_pins[pin]) for pin in sorted(gate_pins) if pin not in ("Y", "VDD", "VSS")]
        flops = [flop for flop in flops if flop and "pin_valid" in flop[1]]
        if len(flops) != 1:
            stop(f"res_valid comes through {gate} {gate_name}, with no single pin_valid flop behind it")
        found = flops[0]
    cell, name, pins, match = found

    # BROKEN RESET
    # The flop loads its own output, so its synchronous reset never reaches
    # it and it keeps the X it starts with.
    start, end = match.span(3)
    body = re.sub(r"\.D\([^()]*\)", f".D({pins['QN']})", text[start:end], count=1)
    text = text[:start] + body + text[end:]
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    print(f"break_valid_reset: wrote {args.out}, in which {name.replace(chr(92), '')} loads its own output")
    print(f"planted flop {name.replace(chr(92), '')}")


if __name__ == "__main__":
    main()
