#!/usr/bin/env python3
import argparse
import csv
import os
import re
import shutil
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_scan                                      # noqa: E402
from check_scan import CheckError, SCAN_FLOP, BUFFER, INVERTER  # noqa: E402

ROOT = check_scan.ROOT
CLOCK_GATE = re.compile(r"^ICG")


def netlist_of(odb, netlist, work):
    if not Path(odb).is_file():
        raise CheckError(f"no database at {odb}")
    env = dict(os.environ, ODB=str(Path(odb).resolve()), NETLIST=str(netlist))
    check_scan.run(["openroad", "-threads", str(check_scan.THREADS), "-exit", "-no_init", "-no_splash",
                    str(ROOT / "scripts/check_scan.tcl")], work / f"{netlist.stem}_netlist.log", 900, env=env)
    if not netlist.is_file():
        raise CheckError(f"OpenROAD wrote no netlist from {odb}")
    return netlist


def cell_models(work):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set")
    library = Path(flow_home) / "platforms/asap7/lib/NLDM"
    reads = []
    for name in check_scan.LIBERTY:
        if not (library / name).is_file():
            raise CheckError(f"no Liberty file {name} in the platform")
        reads.append(f"read_liberty -ignore_miss_func {library / name}")
    models = work / "cells.v"
    check_scan.run(["yosys", "-q", "-p", "; ".join(reads + [f"write_verilog -noattr {models}"])],
                   work / "cells.log", 600)
    cells = check_scan.read_ports(models.read_text())
    cells.update(check_scan.read_ports(check_scan.CLOCK_GATE_MODEL.read_text()))
    cells.update(check_scan.read_ports(check_scan.TIE_MODEL.read_text()))
    return cells


# CHAIN ORDER
# The walk of check_scan.py, keeping for each flip-flop whether it holds the
# inverse of the bit that entered at scan_in: every SDFH stage inverts, and so
# does any inverter between stages.
def chain_order(walker, module_name, chain, cache):
    key = (module_name, chain)
    if key in cache:
        return cache[key]
    module = walker.modules[module_name]
    if not hasattr(module, "loads"):
        module.loads, module.forward = walker.index(module)
    net = f"scan_in[{chain}]"
    parity = 0
    flops = []                          # (owner or None, instance, inverted at its SI)
    while True:
        ends = walker.reach(module, module.loads, module.forward, net)
        if len(ends) != 1:
            raise CheckError(f"{module_name} chain {chain}: net {net} reaches {len(ends)} chain elements")
        kind, element, flip = ends[0]
        parity ^= flip
        if kind == "port":
            result = {"flops": flops, "end": element, "inverted": parity}
            break
        if kind == "flop":
            if any(owner is None and name == element.name for owner, name, _ in flops):
                raise CheckError(f"{module_name} chain {chain} loops at {element.name}")
            flops.append((None, element.name, parity))
            parity ^= 1
            net = element.pins.get("QN")
            if net is None:
                raise CheckError(f"{element.name} has no QN net")
        else:
            instance, inner = element
            sub = chain_order(walker, instance.master, inner, cache)
            flops.extend((instance.name, name, parity ^ inverted) for _, name, inverted in sub["flops"])
            parity ^= sub["inverted"]
            net = instance.pins.get(f"scan_out[{sub['end']}]")
            if net is None:
                raise CheckError(f"{instance.name} scan_out[{sub['end']}] is open")
    cache[key] = result
    return result


# CLOCK OF A FLIP-FLOP
# Back from its CLK pin through buffers, inverters and clock gates, and out
# of a hardened block through its clock port, to a clock port of the level.
class Drivers:
    def __init__(self, walker):
        self.walker = walker
        self.index = {}

    def of(self, module):
        if module.name not in self.index:
            drivers = {}
            for instance in module.instances:
                for pin, net in instance.pins.items():
                    if net is not None and self.walker.direction(instance.master, pin) == "output":
                        drivers[net] = (instance, pin)
            backward = {target: source for target, source in module.assigns}
            self.index[module.name] = (drivers, backward)
        return self.index[module.name]

    def clock(self, path, net):
        module = self.walker.modules[path[-1][0]]
        drivers, backward = self.of(module)
        for _ in range(200):
            if module.directions.get(net) == "input":
                if len(path) == 1:
                    return net
                outer_module, instance = path[-2][0], path[-1][1]
                outer_net = instance.pins.get(net)
                if outer_net is None:
                    raise CheckError(f"{instance.name} {net} is open")
                return self.clock(path[:-1], outer_net)
            if net in backward:
                net = backward[net]
                continue
            if net not in drivers:
                raise CheckError(f"clock net {net} in {module.name} has no driver")
            instance, pin = drivers[net]
            if BUFFER.match(instance.master) or INVERTER.match(instance.master):
                net = instance.pins.get("A")
            elif CLOCK_GATE.match(instance.master):
                net = instance.pins.get("CLK")
            else:
                raise CheckError(f"clock net {net} in {module.name} is driven by {instance.master} {instance.name}")
            if net is None:
                raise CheckError(f"{instance.name} has an open clock input")
        raise CheckError(f"no clock port within 200 stages of {net}")


def export(level, odb, block_odb, out_folder, work):
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    for tool in ("openroad", "yosys"):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} is not on PATH")

    setup = check_scan.LEVELS[level]
    databases = [(level, odb)]
    if setup["blocks"]:
        if not block_odb:
            raise CheckError(f"{level} needs the tile's routed database (--block-odb)")
        databases.append((setup["blocks"][0][0], block_odb))
    modules = {}
    for name, path in databases:
        modules.update(check_scan.read_netlist(netlist_of(path, work / f"{name}.v", work).read_text()))
    if level not in modules:
        raise CheckError(f"the netlist holds no module {level}")
    cells = cell_models(work)
    walker = check_scan.Walker(modules, cells)
    top = modules[level]

    chains = sorted(int(match.group(1)) for bit in top.ports
                    for match in [re.fullmatch(r"scan_in\[(\d+)\]", bit)] if match)
    expected = sum(len(group) for group, _ in setup["groups"])
    if chains != list(range(expected)):
        raise CheckError(f"{level} has scan inputs {chains[:3]}..., not 0 to {expected - 1}")

    instances = {module.name: {instance.name: instance for instance in module.instances} for module in modules.values()}
    drivers = Drivers(walker)
    cache = {}
    summary = []
    order = []
    for chain in chains:
        result = chain_order(walker, level, chain, cache)
        walk = walker.walk(level, chain)
        if "error" in walk or (walk["length"], walk["inverted"]) != (len(result["flops"]), result["inverted"]):
            raise CheckError(f"chain {chain}: the order disagrees with the walk of check_scan.py")
        if result["end"] != chain:
            raise CheckError(f"chain {chain} leaves at scan_out[{result['end']}]")
        clocks = set()
        for owner, name, _ in result["flops"]:
            if owner is None:
                path = [(level, None)]
                flop = instances[level][name]
            else:
                block = instances[level][owner]
                path = [(level, None), (block.master, block)]
                flop = instances[block.master][name]
            clock_net = flop.pins.get("CLK")
            if clock_net is None:
                raise CheckError(f"{name} has an open CLK pin")
            clocks.add(drivers.clock(path, clock_net))
        if len(clocks) != 1:
            raise CheckError(f"chain {chain} holds flip-flops of {len(clocks)} clocks: {sorted(clocks)}")
        summary.append([chain, f"scan_in[{chain}]", f"scan_out[{chain}]", clocks.pop(),
                        len(result["flops"]), result["inverted"]])
        for position, (owner, name, inverted) in enumerate(result["flops"], start=1):
            order.append([chain, position, f"{owner}/{name}" if owner else name, inverted])

    flops = walker.scan_flops(level)
    if len(order) != flops:
        raise CheckError(f"{len(order)} of {flops} scan flip-flops are on chains")

    out_folder.mkdir(parents=True, exist_ok=True)
    with open(out_folder / f"{level}_scan_chains.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["chain", "scan_in", "scan_out", "clock", "length", "output_inverted"])
        writer.writerows(summary)
    with open(out_folder / f"{level}_scan_cells.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["chain", "position_from_scan_in", "instance", "holds_inverted"])
        writer.writerows(order)
    lengths = [row[4] for row in summary]
    print(f"{level}: {len(summary)} chains of {min(lengths)} to {max(lengths)} flip-flops, "
          f"{len(order)} flip-flops, clocks {', '.join(sorted({row[3] for row in summary}))}")


def main():
    parser = argparse.ArgumentParser(description="Writes the scan chains of a routed level as CSV.")
    parser.add_argument("level", choices=sorted(check_scan.LEVELS))
    parser.add_argument("--odb", required=True, help="routed database of the level")
    parser.add_argument("--block-odb", help="routed database of the tile, for stc_core")
    parser.add_argument("--out", required=True, help="folder for the CSV files")
    parser.add_argument("--work", required=True, help="folder for netlists and logs")
    arguments = parser.parse_args()
    try:
        export(arguments.level, arguments.odb, arguments.block_odb, Path(arguments.out), Path(arguments.work))
    except CheckError as error:
        print(f"handoff_scan {arguments.level}: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
