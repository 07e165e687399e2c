#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

from netlist_sim import NetlistCheck

CHECK = NetlistCheck("SCAN SHIFT")
CHAINS = 16
SCAN_FLOP = re.compile(r"^\s*(SDF[HL]x\d+_ASAP7_75t_[A-Z]+)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", re.MULTILINE)


def plain_name(name):
    return name.replace("\\", "")


def read_chains(path):
    if not path.is_file():
        CHECK.fail(f"no chain list at {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split() != ["chain", "clock", "position", "instance"]:
        CHECK.fail(f"{path} does not start with the header 'chain clock position instance'")
    chains = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if len(fields) != 4 or not fields[0].isdigit() or not fields[2].isdigit():
            CHECK.fail(f"{path}:{number} cannot be read: {line!r}")
        chain, clock, position, instance = int(fields[0]), fields[1], int(fields[2]), fields[3]
        entry = chains.setdefault(chain, {"clock": clock, "flops": []})
        if entry["clock"] != clock:
            CHECK.fail(f"{path}:{number} puts chain {chain} on {clock} as well as {entry['clock']}")
        if position != len(entry["flops"]):
            CHECK.fail(f"{path}:{number} gives position {position} where {len(entry['flops'])} was due")
        entry["flops"].append(plain_name(instance))
    if sorted(chains) != list(range(CHAINS)):
        CHECK.fail(f"{path} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    return chains


def compare_flops(chains, netlist):
    text = netlist.read_text()
    in_netlist = [plain_name(name) for _, name in SCAN_FLOP.findall(text)]
    if not in_netlist:
        CHECK.fail(f"{netlist} has no scan flop")
    listed = [name for chain in chains.values() for name in chain["flops"]]
    missing = sorted(set(listed) - set(in_netlist))
    unlisted = sorted(set(in_netlist) - set(listed))
    if len(set(listed)) != len(listed):
        CHECK.fail("the chain list names a flop twice")
    if missing or unlisted:
        CHECK.fail(f"the chain list does not describe {netlist}: {len(missing)} listed flops are not in it "
             f"(first {missing[:3]}), {len(unlisted)} of its scan flops are not listed (first {unlisted[:3]})")
    return len(in_netlist)


def write_description(chains, path):
    # SDFH has QN only, so each flop inverts the bit it shifts and a chain
    # inverts when it holds an odd number of flops.
    lines = ["task automatic describe_chains;", "  begin"]
    for chain in range(CHAINS):
        entry = chains[chain]
        if entry["clock"] not in ("core_clk", "fab_clk"):
            CHECK.fail(f"chain {chain} is on an unknown clock {entry['clock']}")
        count = len(entry["flops"])
        lines.append(f"    length[{chain}] = {count};")
        lines.append(f"    invert[{chain}] = 1'b{count % 2};")
        lines.append(f"    on_fab[{chain}] = 1'b{int(entry['clock'] == 'fab_clk')};")
    lines += ["  end", "endtask", ""]
    path.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", type=Path, required=True)
    args = CHECK.parse_arguments(parser)

    # CHAINS AGAINST THE NETLIST
    chains = read_chains(args.chains)
    flops = compare_flops(chains, args.netlist)
    write_description(chains, args.work / "scan_chains.svh")
    print(f"{args.netlist}: {flops} scan flops in {CHAINS} chains, as {args.chains} lists them")

    # COMPILE AND SIMULATE
    image = args.work / "scan_shift.vvp"
    CHECK.compile(args, image, ["scan_shift_tb"], includes=[args.work])
    CHECK.simulate(args, image, lambda line: line.startswith(("chain ", "  ")))


if __name__ == "__main__":
    main()
