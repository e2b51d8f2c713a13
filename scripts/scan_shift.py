#!/usr/bin/env python3
# ============================================================================
# scan_shift.py  Shift simulation through every scan chain
# ============================================================================

import argparse
import concurrent.futures
import os
import random
import re
import sys
from pathlib import Path

from check_common import (FLOW_HOME, LEVELS, PARTITIONS, ROOT, SIGNOFF_READ, STITCHED, Tally, level_source,
                          missing_tools, parse_databases, run_tool, shown)

CLOCK_PORTS = ("clk", "pclk")
ENABLE_PORTS = ("scan_en", "test_mode")
PERIOD_NS = 10
SIMULATION_TIMEOUT_S = 3600

# Flop outputs get a small delay in the run-time models. Clock buffers stay at
# zero delay, so a flop that is clocked a few delta cycles after its
# neighbour would otherwise capture the neighbour's new value.
CLOCK_TO_OUTPUT_NS = 0.05

# Chains of each level, as the interface document numbers them: two in each
# partition copy, chain 2s and 2s+1 in u_slice_s, 8 and 9 in u_alloc, and the
# top's own clk and pclk flops on 10 and 11
CHAIN_COUNT = {"tp_top": 12, "tp_slice": 2, "tp_alloc": 2}
TOP_CHAINS = {2 * index + half: instance for index, instance in enumerate(PARTITIONS) for half in (0, 1)}
TOP_CHAINS.update({10: None, 11: None})
TOP_CLOCKS = {10: "clk", 11: "pclk"}

# The walking one enters after this many zeros, and as many follow the chain
# length, so the one passes every flop and leaves zeros behind it
WALK_MARGIN = 8


# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=#]")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.nets = set()
        self.instances = []
        self.assigns = []


def constant_bits(token):
    size, _, value = token.partition("'")
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
    digits = value[1:].replace("_", "")
    width = int(size) if size else 32
    if re.search(r"[xXzZ]", digits):
        return ["<x>"] * width
    number = int(digits, base)
    return [f"<const{(number >> bit) & 1}>" for bit in range(width - 1, -1, -1)]


def identifier(token):
    return token[1:] if token.startswith("\\") else token


class Parser:
    def __init__(self, text):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        self.tokens = TOKEN.findall(text)
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise ValueError(f"expected {expected or 'a token'}, found {token} at token {self.position}")
        self.position += 1
        return token

    def skip_statement(self):
        while self.take() != ";":
            pass

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def expression(self):
        """A connection as a list of (name, bit or None) and constants, most significant first."""
        token = self.peek()
        if token == "{":
            self.take("{")
            parts = []
            while True:
                parts += self.expression()
                if self.take() == "}":
                    return parts
        if token == ")":
            return []
        if "'" in token:
            return constant_bits(self.take())
        name = identifier(self.take())
        if self.peek() != "[":
            return [(name, None)]
        self.take("[")
        high = int(self.take())
        if self.peek() == ":":
            self.take(":")
            low = int(self.take())
            self.take("]")
            step = -1 if high >= low else 1
            return [(name, bit) for bit in range(high, low + step, step)]
        self.take("]")
        return [(name, high)]

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() != "module":
                continue
            module = Module(identifier(self.take()))
            if self.peek() == "(":
                self.take("(")
                while self.peek() != ")":
                    token = self.take()
                    if token != ",":
                        module.ports.append(identifier(token))
                self.take(")")
            self.take(";")
            while self.peek() != "endmodule":
                keyword = self.take()
                if keyword in ("input", "output", "inout", "wire"):
                    bits = self.range()
                    while True:
                        name = identifier(self.take())
                        module.nets.add(name)
                        if keyword != "wire":
                            module.directions[name] = keyword
                        if bits:
                            module.ranges[name] = bits
                        if self.take() == ";":
                            break
                elif keyword == "assign":
                    left = self.expression()
                    self.take("=")
                    right = self.expression()
                    self.take(";")
                    module.assigns.append((left, right))
                elif keyword in ("supply0", "supply1", "tri", "reg"):
                    self.skip_statement()
                else:
                    master = identifier(keyword)
                    name = identifier(self.take())
                    pins = {}
                    self.take("(")
                    while self.peek() != ")":
                        if self.take() == ",":
                            continue
                        pin = identifier(self.take())
                        self.take("(")
                        pins[pin] = self.expression()
                        self.take(")")
                    self.take(")")
                    self.take(";")
                    module.instances.append((master, name, pins))
            self.take("endmodule")
            found[module.name] = module
        return found


def expand(module, connection):
    """Bit names of a connection, with whole buses widened by their declared range."""
    bits = []
    for part in connection:
        if isinstance(part, str):
            bits.append(part)
            continue
        name, bit = part
        if bit is None and name in module.ranges:
            high, low = module.ranges[name]
            step = -1 if high >= low else 1
            bits += [f"{name}[{index}]" for index in range(high, low + step, step)]
        else:
            bits.append(name if bit is None else f"{name}[{bit}]")
    return bits


def simulation_copy(path, modules, work):
    """A copy of a netlist in which no instance shares a net's name, and the count renamed.

    Verilog allows one name per scope, and Icarus refuses a tie cell named
    after the net it drives. Only the instance is renamed.
    """
    clashes = {name for module in modules.values()
               for _, name, _ in module.instances if name in module.nets}
    if not clashes:
        return path, 0
    text = Path(path).read_text()

    def rename(match):
        name = identifier(match.group(2))
        if name not in clashes:
            return match.group(0)
        return f"{match.group(1)}\\{name}_cell {match.group(3)}"

    text = re.sub(r"^(\s*[A-Za-z_][\w$]*\s+)(\\\S+|[A-Za-z_][\w$]*)\s*(\()", rename, text, flags=re.M)
    copy = work / Path(path).name
    copy.write_text(text)
    return copy, len(clashes)


# ----------------------------------------------------------------------------
# Flat connectivity
# ----------------------------------------------------------------------------
class Design:
    """Leaf cells of the flattened hierarchy, with nets merged across ports and assigns."""

    def __init__(self, modules, top):
        self.parent = {}
        self.cells = []
        self.modules = modules
        self.top = modules[top]
        self.flatten(self.top, "", {})

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if second.startswith("<"):
                first, second = second, first
            self.parent[second] = first

    def flatten(self, module, path, outside):
        def net(bit):
            if bit.startswith("<"):
                return bit
            return outside.get(bit, path + bit)

        for left, right in module.assigns:
            left, right = expand(module, left), expand(module, right)
            if len(left) != len(right):
                raise ValueError(f"{module.name}: assign of {len(right)} bits to {len(left)}")
            for first, second in zip(left, right):
                self.union(net(first), net(second))

        for master, name, pins in module.instances:
            child = self.modules.get(master)
            if child is None:
                cell = {"master": master, "name": path + name, "pins": {}}
                for pin, connection in pins.items():
                    bits = expand(module, connection)
                    if len(bits) == 1:
                        cell["pins"][pin] = net(bits[0])
                self.cells.append(cell)
                continue
            mapping = {}
            for pin, connection in pins.items():
                bits = expand(module, connection)
                ports = expand(child, [(pin, None)])
                if bits and len(bits) != len(ports):
                    raise ValueError(f"{path}{name}.{pin}: {len(bits)} bits on a port of {len(ports)}")
                for port, bit in zip(ports, bits):
                    mapping[port] = net(bit)
            self.flatten(child, f"{path}{name}/", mapping)


BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")


def trace_chains(design, chain_count):
    """Each chain's flops and inversions from scan_in[c] to scan_out[c], or the fault found."""
    loads = {}
    flops = []
    for cell in design.cells:
        master = cell["master"]
        if SCAN_FLOP.match(master):
            flops.append(cell)
            if "SI" in cell["pins"]:
                loads.setdefault(design.find(cell["pins"]["SI"]), []).append(("flop", cell))
        elif BUFFER.match(master) or INVERTER.match(master):
            if "A" in cell["pins"] and "Y" in cell["pins"]:
                kind = "inverter" if INVERTER.match(master) else "buffer"
                loads.setdefault(design.find(cell["pins"]["A"]), []).append((kind, cell))

    def reach(net):
        """Scan inputs and nets reached through buffers and inverters, with their inversions."""
        found = []
        nets = {}
        front = [(design.find(net), 0)]
        while front:
            current, parity = front.pop()
            if current in nets:
                continue
            nets[current] = parity
            for kind, cell in loads.get(current, []):
                if kind == "flop":
                    found.append((cell, parity))
                else:
                    front.append((design.find(cell["pins"]["Y"]), parity ^ (kind == "inverter")))
        return found, nets

    chains = []
    on_chain = set()
    for chain in range(chain_count):
        start = design.find(f"scan_in[{chain}]")
        end = design.find(f"scan_out[{chain}]")
        members = []
        inversions = 0
        net = start
        fault = None
        while fault is None:
            found, nets = reach(net)
            if end in nets and not found:
                inversions += nets[end]
                break
            if len(found) != 1 or end in nets:
                where = members[-1]["name"] if members else f"scan_in[{chain}]"
                fault = (f"branches after {where} into {len(found)} scan inputs"
                         f"{' and scan_out' if end in nets else ''}" if found
                         else f"ends after {where} without reaching scan_out[{chain}]")
                break
            cell, parity = found[0]
            if cell["name"] in on_chain:
                fault = f"meets {cell['name']} a second time"
                break
            if "QN" not in cell["pins"]:
                fault = f"{cell['name']} has no QN connection"
                break
            members.append(cell)
            on_chain.add(cell["name"])
            inversions += parity + 1
            net = cell["pins"]["QN"]
        chains.append({"members": members, "inverted": inversions % 2, "fault": fault})
    off_chain = [cell["name"] for cell in flops if cell["name"] not in on_chain]
    return chains, len(flops), off_chain


def clock_roots(design, cells):
    """The clock port that each flop's CLK pin reaches back through buffers,
    inverters and clock gates, or None where the trace ends elsewhere."""
    drivers = {}
    for cell in design.cells:
        pins = cell["pins"]
        if (BUFFER.match(cell["master"]) or INVERTER.match(cell["master"])) and "A" in pins and "Y" in pins:
            drivers[design.find(pins["Y"])] = design.find(pins["A"])
        elif cell["master"].startswith("ICG") and "CLK" in pins and "GCLK" in pins:
            drivers[design.find(pins["GCLK"])] = design.find(pins["CLK"])
    ports = {design.find(name): name for name in CLOCK_PORTS if name in design.top.ports}
    roots = {}
    for cell in cells:
        net = design.find(cell["pins"].get("CLK", "<none>"))
        for _ in range(256):
            if net in ports or net not in drivers:
                break
            net = drivers[net]
        roots[cell["name"]] = ports.get(net)
    return roots


def judge_chains(tally, level, design, chains):
    """Chain count, the level or partition that holds each chain, and one clock per chain."""
    expected = CHAIN_COUNT[level]
    tally.item(len(chains) == expected, f"{level} chains: {len(chains)} scan_in and scan_out pairs, "
                                        f"{expected} expected")
    for index, chain in enumerate(chains):
        members = chain["members"]
        if chain["fault"] or not members:
            continue
        roots = clock_roots(design, members)
        clocks = sorted({str(root) for root in roots.values()})
        wanted = TOP_CLOCKS.get(index, "clk") if level == "tp_top" else "clk"
        tally.item(clocks == [wanted], f"{level} chain {index}: clocked by {', '.join(clocks)}, {wanted} expected")
        if level != "tp_top":
            continue
        owner = TOP_CHAINS.get(index)
        strays = [cell["name"] for cell in members
                  if (owner is None and cell["name"].split("/")[0] in PARTITIONS and "/" in cell["name"])
                  or (owner is not None and not cell["name"].startswith(owner + "/"))]
        tally.item(not strays, f"{level} chain {index}: {len(members)} flops, "
                               f"{'all' if not strays else f'{len(strays)} not'} in {owner or 'the top itself'}"
                               + (f", first {strays[0]}" if strays else ""))


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
def cell_models(work):
    """The kit's RVT models with delayed flop outputs, and L and SL copies of them."""
    kit = FLOW_HOME / "platforms/asap7/verilog/stdcell"
    originals = sorted(kit.glob("asap7sc7p5t_*.v"))
    if not originals:
        return None, f"no cell models in {kit}"

    def delayed(module):
        if "altos_dff" not in module:
            return module
        return re.sub(r"\bbuf \((Q\w*),", rf"buf #({CLOCK_TO_OUTPUT_NS}) (\1,", module)

    module_pattern = re.compile(r"^module\s+\w+_ASAP7_75t_R\b.*?^endmodule", re.S | re.M)
    work.mkdir(parents=True, exist_ok=True)
    paths = []
    modules = []
    for original in originals:
        text = original.read_text()
        modules += module_pattern.findall(text)
        path = work / original.name
        path.write_text("// Run-time copy of the kit's model with delayed flop outputs\n"
                        + module_pattern.sub(lambda match: delayed(match.group(0)), text))
        paths.append(path)
    for suffix in ("L", "SL"):
        path = work / f"cells_{suffix}.v"
        with path.open("w") as out:
            out.write(f"// Run-time copy of the kit's RVT models renamed to the {suffix} threshold\n"
                      "`timescale 1ns/10ps\n")
            for module in modules:
                renamed = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", delayed(module), count=1)
                out.write(f"`celldefine\n{renamed}\n`endcelldefine\n")
        paths.append(path)
    return paths, None


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------
def stimulus(length, seed):
    """A walking one, then as many random bits, as a list from the first shifted."""
    walk = [0] * WALK_MARGIN + [1] + [0] * (length + WALK_MARGIN)
    generator = random.Random(seed)
    return walk + [generator.randint(0, 1) for _ in range(length + WALK_MARGIN)]


def testbench(top, chains, path):
    ports = []
    for name in top.ports:
        direction = top.directions[name]
        high, low = top.ranges.get(name, (0, 0))
        width = abs(high - low) + 1
        if name in CLOCK_PORTS:
            ports.append(f"    .{name}({name})")
        elif name in ENABLE_PORTS:
            ports.append(f"    .{name}(1'b1)")
        elif name in ("scan_in", "scan_out"):
            ports.append(f"    .{name}({name})")
        elif direction == "input":
            ports.append(f"    .{name}({width}'b0)")
        else:
            ports.append(f"    .{name}()")
    high, low = top.ranges.get("scan_in", (0, 0))
    count = abs(high - low) + 1
    total = max(len(chain["members"]) + len(chain["stimulus"]) for chain in chains)

    lines = ["`timescale 1ns/10ps", "module scan_shift_tb;", ""]
    clocks = [name for name in CLOCK_PORTS if name in top.ports]
    for name in clocks:
        lines += [f"  reg {name} = 1'b0;", f"  always #{PERIOD_NS / 2} {name} = ~{name};"]
    lines += [f"  reg  [{count - 1}:0] scan_in = {count}'b0;", f"  wire [{count - 1}:0] scan_out;",
              "  integer cycle;", ""]
    for chain in chains:
        index = chain["index"]
        bits = "".join(str(bit) for bit in reversed(chain["stimulus"]))
        lines += [f"  localparam integer LENGTH_{index} = {len(chain['members'])};",
                  f"  localparam integer SIZE_{index} = {len(chain['stimulus'])};",
                  f"  localparam [SIZE_{index} - 1:0] STIMULUS_{index} = {len(bits)}'b{bits};",
                  f"  integer errors_{index} = 0;", f"  integer first_{index} = -1;",
                  f"  reg expected_{index};", f"  reg seen_{index};"]
    lines += ["", f"  {top.name} dut (", ",\n".join(ports), "  );", "", "  initial begin",
              "    cycle = 0;", "    #1;"]
    for chain in chains:
        lines.append(f"    scan_in[{chain['index']}] = STIMULUS_{chain['index']}[0];")
    lines += [f"    repeat ({total}) begin", f"      @(negedge {clocks[0]});", "      cycle = cycle + 1;"]
    for chain in chains:
        index = chain["index"]
        lines += [f"      if (cycle >= LENGTH_{index} && cycle - LENGTH_{index} < SIZE_{index}) begin",
                  f"        expected_{index} = STIMULUS_{index}[cycle - LENGTH_{index}] ^ 1'b{chain['inverted']};",
                  f"        seen_{index} = scan_out[{index}];",
                  f"        if (seen_{index} !== expected_{index}) begin",
                  f"          if (errors_{index} == 0) first_{index} = cycle - LENGTH_{index};",
                  f"          errors_{index} = errors_{index} + 1;",
                  "        end", "      end",
                  f"      scan_in[{index}] = cycle < SIZE_{index} ? STIMULUS_{index}[cycle] : 1'b0;"]
    lines.append("    end")
    for index in (chain["index"] for chain in chains):
        lines.append(f'    $display("CHAIN {index} %0d %0d", errors_{index}, first_{index});')
    lines += ["    $finish;", "  end", "", "endmodule", ""]
    path.write_text("\n".join(lines))


# ----------------------------------------------------------------------------
# One level
# ----------------------------------------------------------------------------
def netlists_of(level, databases, netlists, work, pattern):
    """The netlists that a level's simulation reads, their labels, and the reason it can't run."""
    needed = [level] + (sorted(set(PARTITIONS.values())) if level == "tp_top" else [])
    found = []
    for name in needed:
        if name in netlists:
            found.append((name, "given", netlists[name]))
            continue
        source, problem = level_source(name, databases, work, pattern, spef=False)
        if problem:
            return None, problem
        if name not in databases and source.stage not in STITCHED:
            return None, f"{name} is at {source.stage}, before its chains are stitched"
        found.append((name, f"{source.stage}{'' if source.kind == 'placed' else ' ' + source.kind}",
                      source.netlist))
    return found, None


def prepare_level(level, tally, databases, netlists, models, work, pattern):
    """Traces the level's chains and writes its testbench; returns the simulation to run, if any."""
    sources, problem = netlists_of(level, databases, netlists, work, pattern)
    if problem:
        tally.not_run(f"{level}: {problem}")
        return None
    label = ", ".join(f"{name} {stage}" for name, stage, _ in sources)
    tally.note(f"{level}: netlists {label}")
    unfinished = [f"{name} {stage}" for name, stage, _ in sources if not stage.startswith(("final", "given"))]
    if unfinished:
        tally.not_run(f"{level}: {', '.join(unfinished)} is no final netlist, so this run does not count")

    # Chains from the netlist
    simulation = work / level
    simulation.mkdir(parents=True, exist_ok=True)
    try:
        modules = {}
        simulated = []
        for name, _, path in sources:
            found = Parser(Path(path).read_text()).modules()
            copy, renamed = simulation_copy(path, found, simulation)
            if renamed:
                tally.note(f"{level}: {renamed} instances of {name} share a net's name, renamed in {shown(copy)}")
            simulated.append(copy)
            modules.update(found)
        if level not in modules:
            raise ValueError(f"no module {level}")
        top = modules[level]
        missing = [name for name in ("scan_in", "scan_out", *ENABLE_PORTS) if name not in top.ports]
        if missing or not any(name in top.ports for name in CLOCK_PORTS):
            raise ValueError(f"{level} lacks the ports {', '.join(missing) or 'clk'}")
        high, low = top.ranges.get("scan_in", (0, 0))
        design = Design(modules, level)
        chains, flop_count, off_chain = trace_chains(design, abs(high - low) + 1)
    except (ValueError, KeyError, IndexError) as error:
        tally.item(False, f"{level}: netlist not read, {error}")
        return None

    judge_chains(tally, level, design, chains)
    tally.item(not off_chain,
               f"{level} coverage: {flop_count - len(off_chain)} of {flop_count} scan flops on a chain"
               + (f", first off: {off_chain[0]}" if off_chain else ""))
    runnable = []
    for index, chain in enumerate(chains):
        if chain["fault"] or not chain["members"]:
            tally.item(False, f"{level} chain {index}: {chain['fault'] or 'holds no scan flop'}")
        else:
            chain["index"] = index
            chain["stimulus"] = stimulus(len(chain["members"]), 1000 + index)
            runnable.append(chain)
    if not runnable:
        return None
    if isinstance(models, str):
        for chain in runnable:
            tally.item(False, f"{level} chain {chain['index']}: not simulated, {models}")
        return None

    bench = simulation / "scan_shift_tb.v"
    testbench(top, runnable, bench)
    sources = [bench] + simulated + sorted((ROOT / "sim").glob("*.v")) + models
    return lambda: simulate(level, tally, runnable, sources, simulation)


def simulate(level, tally, chains, sources, simulation):
    """Every chain of the level at once in Icarus."""
    image = simulation / "sim.vvp"
    image.unlink(missing_ok=True)
    code, output = run_tool(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", image, *sources],
                            simulation / "build.log", 1800)
    if code != 0 or not image.is_file():
        for chain in chains:
            tally.item(False, f"{level} chain {chain['index']}: iverilog exit {code}, "
                              f"see {shown(simulation / 'build.log')}")
        return
    code, output = run_tool(["vvp", "-n", image], simulation / "run.log", SIMULATION_TIMEOUT_S)
    verdicts = {int(index): (int(errors), int(first))
                for index, errors, first in re.findall(r"^CHAIN (\d+) (\d+) (-?\d+)$", output, re.M)}
    for chain in chains:
        index = chain["index"]
        length = len(chain["members"])
        polarity = "inverted" if chain["inverted"] else "upright"
        if code != 0 or index not in verdicts:
            tally.item(False, f"{level} chain {index}: no verdict (vvp exit {code}), "
                              f"see {shown(simulation / 'run.log')}")
            continue
        errors, first = verdicts[index]
        if errors == 0:
            tally.item(True, f"{level} chain {index}: {length} flops, walking one and "
                             f"{length + WALK_MARGIN} random bits returned {polarity} after {length} cycles")
        else:
            part = "walking one" if first < length + 2 * WALK_MARGIN + 1 else "random bits"
            tally.item(False, f"{level} chain {index}: {errors} bits differ, the first at pattern bit "
                              f"{first} ({part}), expected {polarity} after {length} cycles")


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of each level's stitched netlist")
    parser.add_argument("--level", nargs="*", choices=LEVELS, default=list(LEVELS))
    parser.add_argument("--database", nargs="*", metavar="LEVEL=ODB",
                        help="database in place of the level's latest stitched one")
    parser.add_argument("--netlist", nargs="*", metavar="LEVEL=V",
                        help="netlist in place of the level's database")
    parser.add_argument("--signoff", default=SIGNOFF_READ, help="sign-off's output folders of each {level}")
    parser.add_argument("--out", default="build/checks/scan_shift")
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()

    work = Path(os.path.abspath(args.out))
    databases = parse_databases(args.database)
    netlists = {level: Path(os.path.abspath(path)) for level, (_, path) in parse_databases(args.netlist).items()}
    tools = missing_tools("iverilog", "vvp")
    models, problem = cell_models(work / "models") if not tools else (None, "missing " + ", ".join(tools))

    # Netlists and testbenches one level at a time, then the simulations together
    tally = Tally("scan_shift")
    parts = []
    for level in args.level:
        part = Tally("scan_shift", buffered=True)
        parts.append((part, prepare_level(level, part, databases, netlists, problem or models, work,
                                          args.signoff)))
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, min(args.jobs, 4))) as pool:
        for future in [pool.submit(job) for _, job in parts if job]:
            future.result()
    for part, _ in parts:
        tally.merge(part)
    return tally.finish()


if __name__ == "__main__":
    sys.exit(main())
