#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def stop(message):
    print(f"scan_swap: {message}")
    sys.exit(1)


def read_chains(path):
    chains = {}
    for line in path.read_text().splitlines()[1:]:
        chain, _, _, instance = line.split()
        chains.setdefault(int(chain), []).append(instance.replace("\\", ""))
    return chains


def statement(text, name):
    match = re.search(r"^\s*SDF\w+\s+\\?" + re.escape(name) + r"\s*\(", text, re.MULTILINE)
    if not match:
        stop(f"no scan flop {name}")
    return match.start(), text.index(";", match.end())


def pin_net(text, name, pin):
    start, end = statement(text, name)
    match = re.search(r"\." + pin + r"\(([^()]*)\)", text[start:end])
    if not match:
        stop(f"{name} has no {pin} pin")
    return match.group(1).strip()


def connect(text, name, pin, net):
    start, end = statement(text, name)
    # An escaped net name (\g_lane...) ends at white space, so it keeps one
    # before the parenthesis, and the replacement is a function, so that its
    # backslash is not read as a group reference.
    if net.startswith("\\"):
        net += " "
    body = re.sub(r"\." + pin + r"\([^()]*\)", lambda _: f".{pin}({net})", text[start:end], count=1)
    return text[:start] + body + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--chains", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    text = args.netlist.read_text()
    chains = read_chains(args.chains)

    # SWAPPED
    # The middle flops of chains 3 and 9 take each other's scan input.
    first = chains[3][len(chains[3]) // 2]
    second = chains[9][len(chains[9]) // 2]
    first_net = pin_net(text, first, "SI")
    second_net = pin_net(text, second, "SI")
    text = connect(text, first, "SI", second_net)
    text = connect(text, second, "SI", first_net)

    # INVERTED
    # An inverter goes in front of the middle flop of chain 6.
    victim = chains[6][len(chains[6]) // 2]
    inverted_net = pin_net(text, victim, "SI")
    text = connect(text, victim, "SI", "scan_case_inverted")
    text = text.replace("\n wire ", "\n wire scan_case_inverted;\n wire ", 1)
    text = text.replace("\nendmodule", f"\n INVx1_ASAP7_75t_R scan_case_inverter (.A({inverted_net} ),\n"
                        "    .Y(scan_case_inverted));\nendmodule", 1)

    # SHORTENED
    # The middle flop of chain 12 is bypassed, so the chain is one flop short.
    middle = len(chains[12]) // 2
    text = connect(text, chains[12][middle + 1], "SI", pin_net(text, chains[12][middle], "SI"))

    # BROKEN
    # The middle flop of chain 15 loses its scan input.
    text = connect(text, chains[15][len(chains[15]) // 2], "SI", "")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    print(f"scan_swap: wrote {args.out} with chains 3 and 9 swapped, 6 inverted, 12 shortened and 15 broken")


if __name__ == "__main__":
    main()
