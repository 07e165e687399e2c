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
    # The port is followed back through buffers and inverters to its flop.
    by_output = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        for pin in ("Y", "QN"):
            if pins.get(pin):
                by_output[pins[pin]] = (cell, name, pins, match)
    net = "res_valid"
    while True:
        if net not in by_output:
            stop(f"nothing in {args.netlist} drives {net}")
        cell, name, pins, match = by_output[net]
        if cell.startswith("SDF"):
            break
        if not cell.startswith(("BUF", "INV", "HB")):
            stop(f"res_valid comes through {cell} {name}, not straight from a flop")
        net = pins["A"]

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
