#!/usr/bin/env python3
import argparse
import os
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
THREADS = 4

# LEVELS
# Each group of chains has its own limit. A tile chain in the core runs through
# the four tiles of a row.
LEVELS = {
    "stc_tile": {
        "odb": "build/stc_tile/results/asap7/stc_tile/base/3_place.odb",
        "groups": [(range(0, 32), 62)],
        "clocks": ["clk"],
        "blocks": [],
    },
    "stc_core": {
        "odb": "build/stc_core/results/asap7/stc_core/base/3_place.odb",
        "groups": [(range(0, 128), 248), (range(128, 168), 250), (range(168, 169), 250)],
        "clocks": ["clk", "aclk"],
        "blocks": [("stc_tile", "build/stc_tile/results/asap7/stc_tile/base/3_place.odb")],
    },
}
HELD_HIGH = ("scan_en", "test_mode")

LIBERTY = [
    f"asap7sc7p5t_{group}_{flavour}_TT_nldm_{stamp}"
    for flavour in ("LVT", "RVT", "SLVT")
    for group, stamp in (
        ("AO", "211120.lib.gz"),
        ("OA", "211120.lib.gz"),
        ("SIMPLE", "211120.lib.gz"),
        ("INVBUF", "220122.lib.gz"),
        ("SEQ", "220123.lib"),
    )
]
CLOCK_GATE_MODEL = ROOT / "tests/xprop/ICGx1_ASAP7_75t_L.sv"
TIE_MODEL = ROOT / "tests/scan/tie_cells.sv"
TESTBENCH = ROOT / "tests/scan/stc_scan_tb.sv"

SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
REPORTED_ISSUES = 5


class CheckError(Exception):
    pass


def run(command, log, timeout, cwd=None, env=None):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout, cwd=cwd, env=env)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{Path(command[0]).name} timed out after {timeout} s (see {log})")
    except OSError as error:
        raise CheckError(f"{command[0]} did not start: {error}")
    if result.returncode != 0:
        raise CheckError(f"{Path(command[0]).name} exited with {result.returncode} (see {log})")


# NETLIST READER
# Reads the structural Verilog that OpenROAD and Yosys write: port and wire
# declarations, cell instances with named connections, and plain assigns.
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S",
                   re.S)


class Instance:
    def __init__(self, master, name, start, end):
        self.master = master
        self.name = name
        self.start = start                # offsets of the statement in the text
        self.end = end
        self.pins = {}                    # pin bit -> net or None


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []                   # port bits in order
        self.directions = {}              # port bit -> input, output or inout
        self.widths = {}                  # bus name -> (msb, lsb)
        self.instances = []
        self.assigns = []                 # (target, source)


def bus_bits(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def plain(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(text):
    tokens = [(match.group(), match.start()) for match in TOKEN.finditer(text)
              if not match.group().startswith(("//", "/*"))]
    modules = {}
    position = 0

    def peek():
        return tokens[position][0] if position < len(tokens) else None

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise CheckError("netlist ends early")
        token = tokens[position][0]
        if expected is not None and token != expected:
            raise CheckError(f"netlist: expected '{expected}' and read '{token}' at offset {tokens[position][1]}")
        position += 1
        return token

    def read_range():
        take("[")
        msb = int(take())
        take(":")
        lsb = int(take())
        take("]")
        return msb, lsb

    def read_expression(module):
        token = peek()
        if token == "{":
            take("{")
            bits = []
            while True:
                bits.extend(read_expression(module))
                if take() == "}":
                    return bits
        if token == ")":
            return [None]
        name = plain(take())
        if re.match(r"\d+'", name):
            width = int(name.split("'")[0])
            return [name] * width if width > 1 else [name]
        if peek() == "[":
            take("[")
            first = int(take())
            if peek() == ":":
                take(":")
                last = int(take())
                take("]")
                return bus_bits(name, first, last)
            take("]")
            return [f"{name}[{first}]"]
        if name in module.widths:
            return bus_bits(name, *module.widths[name])
        return [name]

    while position < len(tokens):
        if take() != "module":
            continue
        module = Module(plain(take()))
        modules[module.name] = module
        while take() != ";":
            pass
        while peek() != "endmodule":
            start = tokens[position][1]
            keyword = take()
            if keyword in ("input", "output", "inout", "wire"):
                bounds = read_range() if peek() == "[" else None
                while True:
                    name = plain(take())
                    if bounds:
                        module.widths[name] = bounds
                    if keyword != "wire":
                        for bit in bus_bits(name, *bounds) if bounds else [name]:
                            module.ports.append(bit)
                            module.directions[bit] = keyword
                    if take() == ";":
                        break
            elif keyword == "assign":
                targets = read_expression(module)
                take("=")
                sources = read_expression(module)
                take(";")
                if len(targets) != len(sources):
                    raise CheckError(f"netlist: assign of unequal widths in {module.name}")
                module.assigns.extend(zip(targets, sources))
            else:
                instance = Instance(plain(keyword), plain(take()), start, 0)
                take("(")
                while peek() != ")":
                    take(".")
                    pin = plain(take())
                    take("(")
                    nets = read_expression(module)
                    take(")")
                    if len(nets) == 1:
                        instance.pins[pin] = nets[0]
                    else:
                        for index, net in enumerate(reversed(nets)):
                            instance.pins[f"{pin}[{index}]"] = net
                    if peek() == ",":
                        take(",")
                take(")")
                take(";")
                instance.end = tokens[position - 1][1] + 1
                module.instances.append(instance)
        take("endmodule")
    return modules


# Port directions of cell models, which may be written in either port style.
def read_ports(text):
    modules = {}
    for name, header, body in re.findall(r"\bmodule\s+(\S+)\s*(\(.*?\))?\s*;(.*?)\bendmodule", text, re.S):
        module = Module(name)
        declarations = re.findall(r"\b(input|output|inout)\s+(?:wire\s+|logic\s+|reg\s+)?(\[\d+:\d+\]\s*)?([A-Za-z_]\w*)",
                                  header + body)
        for direction, bounds, port in declarations:
            if bounds:
                msb, lsb = (int(value) for value in re.findall(r"\d+", bounds))
                bits = bus_bits(port, msb, lsb)
            else:
                bits = [port]
            for bit in bits:
                module.ports.append(bit)
                module.directions[bit] = direction
        modules[name] = module
    return modules


# CHAIN WALK
class Walker:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells                # every master with its pin directions
        self.chains = {}                  # (module, chain) -> result

    def direction(self, master, pin):
        module = self.cells.get(master) or self.modules.get(master)
        if module is None:
            raise CheckError(f"no model of cell {master}")
        if pin not in module.directions:
            raise CheckError(f"cell {master} has no pin {pin}")
        return module.directions[pin]

    def index(self, module):
        loads = {}
        for instance in module.instances:
            for pin, net in instance.pins.items():
                if net is not None and self.direction(instance.master, pin) == "input":
                    loads.setdefault(net, []).append((instance, pin))
        forward = {}
        for target, source in module.assigns:
            forward.setdefault(source, []).append(target)
        return loads, forward

    # Follows a net through buffers, inverters and assigns to the chain
    # elements it reaches: SI pins, the chain inputs of hardened blocks and
    # scan_out ports.
    def reach(self, module, loads, forward, net):
        ends = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, inverted = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            match = re.fullmatch(r"scan_out\[(\d+)\]", net)
            if match and module.directions.get(net) == "output":
                ends.append(("port", int(match.group(1)), inverted))
            for target in forward.get(net, []):
                stack.append((target, inverted))
            for instance, pin in loads.get(net, []):
                if SCAN_FLOP.match(instance.master) and pin == "SI":
                    ends.append(("flop", instance, inverted))
                elif instance.master in self.modules:
                    match = re.fullmatch(r"scan_in\[(\d+)\]", pin)
                    if match:
                        ends.append(("block", (instance, int(match.group(1))), inverted))
                elif pin == "A" and (BUFFER.match(instance.master) or INVERTER.match(instance.master)):
                    output = instance.pins.get("Y")
                    if output is not None:
                        stack.append((output, inverted ^ bool(INVERTER.match(instance.master))))
        return ends

    # Returns the length, inversion, end port and flip-flops of one chain, or
    # the reason it breaks.
    def walk(self, module_name, chain):
        key = (module_name, chain)
        if key in self.chains:
            return self.chains[key]
        module = self.modules[module_name]
        if not hasattr(module, "loads"):
            module.loads, module.forward = self.index(module)
        net = f"scan_in[{chain}]"
        length = 0
        inverted = 0
        flops = []
        result = None
        while result is None:
            ends = self.reach(module, module.loads, module.forward, net)
            if len(ends) != 1:
                where = f"after {flops[-1][1]}" if flops else "from the port"
                what = "nothing" if not ends else f"{len(ends)} elements"
                result = {"error": f"net {net} ({where}) reaches {what} of the chain"}
                break
            kind, element, flip = ends[0]
            inverted ^= flip
            if kind == "port":
                result = {"length": length, "inverted": inverted, "end": element, "flops": flops}
            elif kind == "flop":
                if (None, element.name) in flops:
                    result = {"error": f"the chain loops at {element.name}"}
                    break
                flops.append((None, element.name))
                length += 1
                inverted ^= 1
                net = element.pins.get("QN")
                if net is None:
                    result = {"error": f"{element.name} has no QN net"}
            else:
                instance, inner = element
                sub = self.walk(instance.master, inner)
                if "error" in sub:
                    result = {"error": f"in {instance.name} chain {inner}: {sub['error']}"}
                    break
                flops.extend((instance.name, name) for _, name in sub["flops"])
                length += sub["length"]
                inverted ^= sub["inverted"]
                net = instance.pins.get(f"scan_out[{sub['end']}]")
                if net is None:
                    result = {"error": f"{instance.name} scan_out[{sub['end']}] is open"}
        self.chains[key] = result
        return result

    def scan_flops(self, module_name):
        module = self.modules[module_name]
        count = 0
        for instance in module.instances:
            if SCAN_FLOP.match(instance.master):
                count += 1
            elif instance.master in self.modules:
                count += self.scan_flops(instance.master)
        return count


# SPOILED COPY
# The middle flip-flop of one chain loses its scan input.
def cut_chain(text, modules, top, walk, chain):
    if "error" in walk or not walk["flops"]:
        raise CheckError(f"chain {chain} cannot be cut, since the clean walk gives no flip-flops")
    own = [name for owner, name in walk["flops"] if owner is None]
    if not own:
        raise CheckError(f"chain {chain} has no flip-flop of {top} itself to cut")
    flop = own[len(own) // 2]
    instance = next(item for item in modules[top].instances if item.name == flop)
    statement = text[instance.start:instance.end]
    spoiled, count = re.subn(r"\.SI\((?:\\\S+\s|[^()])*\)", ".SI(1'b0)", statement)
    if count != 1:
        raise CheckError(f"cannot cut the scan input of {flop}")
    return text[:instance.start] + spoiled + text[instance.end:], flop


def wrapper(top, chains, clocks):
    lines = [
        "module stc_scan_dut (",
        "  input  logic clk,",
        f"  input  logic [{chains - 1}:0] scan_in,",
        f"  output logic [{chains - 1}:0] scan_out",
        ");",
        f"  {top.name} top (",
    ]
    connections = []
    seen = set()
    for bit in top.ports:
        name = bit.split("[")[0]
        if name in seen:
            continue
        seen.add(name)
        direction = top.directions[bit]
        if name in clocks:
            connections.append(f"    .{name}(clk)")
        elif name in HELD_HIGH:
            connections.append(f"    .{name}(1'b1)")
        elif name in ("scan_in", "scan_out"):
            connections.append(f"    .{name}({name})")
        elif direction == "input":
            connections.append(f"    .{name}('0)")
        else:
            connections.append(f"    .{name}()")
    lines.append(",\n".join(connections))
    lines += ["  );", "endmodule", ""]
    return "\n".join(lines)


# ARRIVAL
# The lags and inversions at which a chain's output repeats its input
# pattern. Bit t of each number is the chain's bit in cycle t.
def arrivals(sent, seen, longest):
    cycles = len(seen)
    sent_bits = sum(bit << cycle for cycle, bit in enumerate(sent))
    seen_bits = sum(bit << cycle for cycle, bit in enumerate(seen))
    found = []
    for lag in range(1, longest + 1):
        mask = (1 << (cycles - lag)) - 1
        difference = (seen_bits >> lag) ^ (sent_bits & mask)
        if difference == 0:
            found.append((lag, 0))
        elif difference == mask:
            found.append((lag, 1))
    return found


def check(level, odb_override, block_odb_override, spoil):
    setup = LEVELS[level]
    work = ROOT / "build/checks" / (f"scan_{level}_spoiled" if spoil else f"scan_{level}")
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    for tool in ("openroad", "yosys", "verilator"):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} is not on PATH")
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set")

    # NETLISTS
    databases = [(level, odb_override or setup["odb"])]
    databases += [(name, block_odb_override or odb) for name, odb in setup["blocks"]]
    netlists = []
    for name, odb in databases:
        path = ROOT / odb
        if not path.is_file():
            raise CheckError(f"no database at {odb}")
        netlist = work / f"{name}.v"
        env = dict(os.environ, ODB=str(path), NETLIST=str(netlist))
        run(["openroad", "-threads", str(THREADS), "-exit", "-no_init", "-no_splash",
             str(ROOT / "scripts/check_scan.tcl")], work / f"{name}_netlist.log", 600, env=env)
        if not netlist.is_file():
            raise CheckError(f"OpenROAD wrote no netlist for {name}")
        netlists.append(netlist)

    # CELL MODELS
    library = Path(flow_home) / "platforms/asap7/lib/NLDM"
    reads = []
    for name in LIBERTY:
        if not (library / name).is_file():
            raise CheckError(f"no Liberty file {name} in the platform")
        reads.append(f"read_liberty -ignore_miss_func {library / name}")
    models = work / "cells.v"
    run(["yosys", "-q", "-p", "; ".join(reads + [f"write_verilog -noattr {models}"])],
        work / "cells.log", 300)
    cells = read_ports(models.read_text())
    cells.update(read_ports(CLOCK_GATE_MODEL.read_text()))
    cells.update(read_ports(TIE_MODEL.read_text()))

    modules = {}
    texts = {}
    for netlist in netlists:
        text = netlist.read_text()
        texts[netlist] = text
        modules.update(read_netlist(text))
    if level not in modules:
        raise CheckError(f"the netlist holds no module {level}")
    top = modules[level]
    chains = sum(1 for bit in top.ports if re.fullmatch(r"scan_in\[\d+\]", bit))
    expected = sum(len(group) for group, _ in setup["groups"])
    if chains != expected:
        raise CheckError(f"{level} has {chains} scan inputs, not {expected}")

    # Masters that neither Liberty nor the netlists describe must be
    # physical-only cells with no pins, such as taps.
    stubs = set()
    for module in modules.values():
        for instance in module.instances:
            if instance.master not in cells and instance.master not in modules:
                if instance.pins:
                    raise CheckError(f"no model of cell {instance.master} ({instance.name})")
                stubs.add(instance.master)
    (work / "stubs.v").write_text("".join(f"module {name};\nendmodule\n" for name in sorted(stubs)))

    walker = Walker(modules, cells)
    spoiled_chain = None
    if spoil:
        # A chain near the middle with a flip-flop of the level's own.
        for offset in range(chains):
            spoiled_chain = (chains // 2 + offset) % chains
            clean = walker.walk(level, spoiled_chain)
            if "error" not in clean and any(owner is None for owner, _ in clean["flops"]):
                break
        text, flop = cut_chain(texts[netlists[0]], modules, level, clean, spoiled_chain)
        netlists[0].write_text(text)
        modules.update(read_netlist(text))
        walker = Walker(modules, cells)
        print(f"spoiled: chain {spoiled_chain} cut at the scan input of {flop}")

    # WALK
    limits = {}
    for group, limit in setup["groups"]:
        for chain in group:
            limits[chain] = limit
    walks = {chain: walker.walk(level, chain) for chain in range(chains)}
    on_chains = sum(len(walk["flops"]) for walk in walks.values() if "error" not in walk)
    scan_flops = walker.scan_flops(level)

    # SHIFT
    longest = 2 * max(limits.values())
    cycles = longest + 64
    patterns = []
    for chain in range(chains):
        generator = random.Random(7919 * (chain + 1))
        patterns.append([generator.getrandbits(1) for _ in range(cycles)])
    with open(work / "pattern.hex", "w") as handle:
        for cycle in range(cycles):
            word = sum(patterns[chain][cycle] << chain for chain in range(chains))
            handle.write(f"{word:0{(chains + 3) // 4}x}\n")
    (work / "dut.sv").write_text(wrapper(top, chains, setup["clocks"]))

    sources = [str(models), str(CLOCK_GATE_MODEL), str(TIE_MODEL), str(work / "stubs.v")] + [str(path) for path in netlists]
    sources += [str(work / "dut.sv"), str(TESTBENCH)]
    run(["verilator", "--binary", "--timing", "-j", str(THREADS), "--top-module", "stc_scan_tb",
         f"-GCHAINS={chains}", f"-GCYCLES={cycles}", "--timescale", "1ns/1ps",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
         "-CFLAGS", "-O1", "--Mdir", str(work / "obj")] + sources,
        work / "verilator.log", 1800)
    run([str(work / "obj/Vstc_scan_tb")], work / "shift.log", 600, cwd=work)

    seen = [[] for _ in range(chains)]
    lines = (work / "shift.log").read_text().splitlines()
    words = [line.split() for line in lines if line.startswith("SCAN ") and line != "SCAN DONE"]
    if "SCAN DONE" not in lines or len(words) != cycles:
        raise CheckError(f"the shift run printed {len(words)} of {cycles} cycles (see {work / 'shift.log'})")
    for cycle, (_, number, word) in enumerate(words):
        if int(number) != cycle or re.search(r"[^0-9a-fA-F]", word):
            raise CheckError(f"unreadable shift line for cycle {cycle}: {' '.join(words[cycle])}")
        value = int(word, 16)
        for chain in range(chains):
            seen[chain].append((value >> chain) & 1)

    # JUDGEMENT
    issues = []
    lengths = {}
    for chain in range(chains):
        walk = walks[chain]
        found = arrivals(patterns[chain], seen[chain], longest)
        if len(found) != 1:
            what = "never arrives" if not found else f"arrives {len(found)} ways"
            issues.append(f"chain {chain}: the pattern {what} at scan_out[{chain}]")
        else:
            lag, inverted = found[0]
            lengths[chain] = lag
            # Each SDFH inverts, and so may an inverter on the chain.
            expected_inversion = walk["inverted"] if "error" not in walk else lag % 2
            if inverted != expected_inversion:
                issues.append(f"chain {chain}: the pattern leaves {'inverted' if inverted else 'true'} "
                              f"after {lag} stages")
            if "error" not in walk and walk["length"] != lag:
                issues.append(f"chain {chain}: the netlist walk counts {walk['length']} flip-flops, "
                              f"the shift {lag}")
            if lag > limits[chain]:
                issues.append(f"chain {chain}: {lag} flip-flops, over the limit of {limits[chain]}")
        if "error" in walk:
            issues.append(f"chain {chain}: {walk['error']}")
        elif walk["end"] != chain:
            issues.append(f"chain {chain}: leaves at scan_out[{walk['end']}]")

    if lengths:
        print(f"scan {level}: {chains} chains, {len(lengths)} shifted, {on_chains} of {scan_flops} "
              f"scan flip-flops on chains, {min(lengths.values())} to {max(lengths.values())} long")
    for issue in issues[:REPORTED_ISSUES]:
        print(f"miss: {issue}")
    if len(issues) > REPORTED_ISSUES:
        print(f"miss: {len(issues) - REPORTED_ISSUES} more")
    print(f"FIGURE scan_longest_chain_{level} {max(lengths.values()) if lengths else 'none'}")
    if issues:
        return f"{len(issues)} misses, first {issues[0]}"
    return None


def main():
    parser = argparse.ArgumentParser(description="Shifts a pattern through every scan chain of a placed netlist.")
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--odb", help="database in place of the level's placed one")
    parser.add_argument("--block-odb", help="database of the hardened tile in place of its placed one")
    parser.add_argument("--spoil", action="store_true", help="cut one chain in a copy of the netlist first")
    arguments = parser.parse_args()
    name = f"scan_{arguments.level}"
    try:
        reason = check(arguments.level, arguments.odb, arguments.block_odb, arguments.spoil)
    except CheckError as error:
        reason = str(error)
    except Exception as error:                # a crash is a fail, never a pass
        reason = f"crashed: {type(error).__name__}: {error}"
    if reason:
        print(f"CHECK FAIL {name}: {reason}")
        return 1
    print(f"CHECK PASS {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
