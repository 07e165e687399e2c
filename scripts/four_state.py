#!/usr/bin/env python3
import argparse
import re

from netlist_sim import NetlistCheck

CHECK = NetlistCheck("FOUR STATE")
CONTROL_PORTS = ["in_ready", "res_valid"]
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
PROBE_DEPTH = 3
PROBE_LIMIT = 400
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.MULTILINE)


def is_flop(cell):
    return cell.startswith(("SDF", "DFF"))


def read_netlist(path):
    text = path.read_text()
    cells = {}
    driver = {}
    for cell, name, body in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                driver[net] = name
    for target, source in ASSIGN.findall(text):
        driver.setdefault(target, ("assign", source))
    if not any(is_flop(cell) for cell, _ in cells.values()):
        CHECK.fail(f"{path} has no flop")
    return cells, driver


def flops_behind(nets, cells, driver):
    found = []
    seen = set()
    pending = list(nets)
    while pending:
        net = pending.pop()
        source = driver.get(net)
        if source is None or source in seen:
            continue
        if isinstance(source, tuple):
            pending.append(source[1])
            continue
        seen.add(source)
        cell, pins = cells[source]
        if is_flop(cell):
            found.append(source)
        elif not cell.startswith("fakeram"):
            pending.extend(net for pin, net in pins.items() if pin not in OUTPUT_PINS and net)
    return found


def probe_list(cells, driver):
    # Flops that feed the control outputs, nearest first, to name the
    # unknown ones when a sample fails.
    probes = []
    listed = set()
    for port in CONTROL_PORTS:
        if port not in driver:
            CHECK.fail(f"nothing drives the port {port}")
        frontier = [port]
        for depth in range(1, PROBE_DEPTH + 1):
            flops = flops_behind(frontier, cells, driver)
            frontier = []
            for flop in flops:
                frontier.append(cells[flop][1].get("D", ""))
                if flop not in listed and len(probes) < PROBE_LIMIT:
                    listed.add(flop)
                    probes.append((flop, depth, port))
    return probes


def reference(name):
    return f"four_state_tb.dut.{name} " if name.startswith("\\") else f"four_state_tb.dut.{name}"


def write_probe(path, probes):
    lines = ["`timescale 1ns/1ps", "", "module four_state_probe;", ""]
    lines += [f"  integer shown_{port};" for port in CONTROL_PORTS]
    lines += [""]
    lines += ["  always @(four_state_tb.report_flops) begin"]
    lines += [f"    shown_{port} = 0;" for port in CONTROL_PORTS]
    for name, depth, port in probes:
        label = name.replace("\\", "")
        lines += [f"    if ({reference(name)}.QN !== 1'b0 && {reference(name)}.QN !== 1'b1 && shown_{port} < 8) begin",
                  f"      $display(\"  unknown flop {label}, {depth} flop(s) behind {port}\");",
                  f"      shown_{port} = shown_{port} + 1;",
                  "    end"]
    lines += ["  end", "", "endmodule", ""]
    path.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    args = CHECK.parse_arguments(parser)

    # PROBES
    cells, driver = read_netlist(args.netlist)
    probes = probe_list(cells, driver)
    write_probe(args.work / "four_state_probe.v", probes)
    print(f"{args.netlist}: {len(cells)} cells, {len(probes)} flops probed behind {', '.join(CONTROL_PORTS)}")

    # COMPILE AND SIMULATE
    image = args.work / "four_state.vvp"
    CHECK.compile(args, image, ["four_state_tb", "four_state_probe"], sources=[args.work / "four_state_probe.v"])
    CHECK.simulate(args, image, lambda line: " ns: " in line or line.startswith(("  unknown flop", "summary:")))


if __name__ == "__main__":
    main()
