#!/usr/bin/env python3
# ============================================================================
# power_units.py  Sign-off power of a level summed by design unit
# ============================================================================

import argparse
import collections
import re
import sys

# Registers by unit, first match wins. Logic cells join the unit of the
# nearest register or memory that their outputs reach.
UNITS = {
    "tp_slice": [
        ("boundary and sweep",        r"^(reset_n|port|sample_shift|init_count|lookup_enable)\b",     None),
        ("S1 input register",         r"^(g_front\[\d\]\.)?s1_",                                     None),
        ("S2 registers",              r"^(g_front\[\d\]\.)?s2_",                                     "hash and sample select"),
        ("bank S3 lookup",            r"u_bank\.(s3_|take_)",                                         "bank arbitration"),
        ("bank write-back",           r"u_bank\.(wb_|position)",                                      "tag compare and order update"),
        ("bank forwarding copies",    r"u_bank\.(loop_set|previous_set)",                             "tag compare and order update"),
        ("record stations S3 to S6",  r"^(g_back\[\d\]\.)?(s[3-6]_|g_slot\[)|^slot\b",             "class and event select"),
        ("tag memories",              r"u_regfile",                                                   "memory ports"),
    ],
    "tp_alloc": [
        ("counter memories",          r"u_counter\.u_macro$",                                          "counter memory ports"),
        ("curve memory",              r"^u_curve\.u_macro$",                                           "curve memory port"),
        ("boundary registers",        r"^(rst_n_q|event_q|epoch_cycles_q|reg_req_q|reg_addr_q|quota_credit_q)\b", None),
        ("epoch timer and control",   r"^(wake_count|epoch_limit|timer|tick|epoch_busy|tick_held|overrun_count|epoch_count|scan_)", None),
        ("configuration latch",       r"^(decay_shift|read_weight|write_weight|total_ways|pages_per_way)\b", None),
        ("register port",             r"^(reg_state|reg_ack|reg_rdata|read_lane|read_word|read_half|read_wait)\b", None),
        ("count lane registers",      r"^g_lane\[\d\]\.u_lane\.",                                     "count lane logic"),
        ("curve point registers",     r"^u_curve_points\.",                                           "curve point logic"),
        ("curve memory port",         r"^curve_",                                                     None),
        ("hull, allocation and quota registers", r"^u_engine\.",                                      "hull, allocation and quota logic"),
    ],
    "tp_top": [
        ("record stations",           r"^g_port\[\d\]\.u_(west|middle_in|middle_out|east)\.",        None),
        ("quota station",             r"^u_quota\.",                                                  None),
        ("APB bridge, pclk side",     r"^u_apb_pclk\.",                                               None),
        ("APB bridge, clk side",      r"^u_apb_clk\.",                                                None),
        ("registers",                 r"^u_regs\.",                                                   None),
        ("reset synchronizers",       r"^u_(clk|pclk)_reset_sync\.|^clk_ready",                       None),
        ("partitions",                r"^u_(slice_\d|alloc)$",                                        None),
    ],
}

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}
CLOCK_PINS = {"CLK", "wclk", "rclk", "clk"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def parse_netlist(path):
    """Instances as {name: (cell, {pin: net})}, from a flat structural netlist."""
    text = open(path).read()
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", re.S | re.M)
    for match in pattern.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", body, re.S):
            nets = [n.strip() for n in net.strip("{}").split(",") if n.strip()]
            pins[pin] = nets
        instances[name.lstrip("\\").strip()] = (cell, pins)
    return instances


def unit_of(name, rules):
    for unit, pattern, logic in rules:
        if re.search(pattern, name):
            return unit, logic or unit
    return "other registers", "other logic"


def main():
    parser = argparse.ArgumentParser(description="Sign-off power of a level by design unit")
    parser.add_argument("--level", required=True, choices=sorted(UNITS))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--instances", required=True, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--activity", help="activity/activity.tcl of the same run")
    parser.add_argument("--memory-mw", type=float, help="macro_power_mw of the run, in place of the memories' rows")
    args = parser.parse_args()
    rules = UNITS[args.level]

    instances = parse_netlist(args.netlist)
    if not instances:
        sys.exit(f"power_units: no instances in {args.netlist}")

    # Drivers and loads of each net
    driver = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            for net in nets:
                if pin in OUTPUT_PINS or (not re.match(r"^\w+_ASAP7", cell) and pin.endswith("_out")):
                    driver[net] = name
                else:
                    loads[net].append((name, pin))

    # Clock network: cells whose outputs reach clock pins through buffers
    clock_cells = set()
    front = [net for net, pins in loads.items() if any(pin in CLOCK_PINS for _, pin in pins)]
    seen = set()
    while front:
        net = front.pop()
        if net in seen:
            continue
        seen.add(net)
        source = driver.get(net)
        if source is None:
            continue
        cell = instances[source][0]
        if re.match(r"^(BUF|INV|CKINV|ICG)", cell):
            clock_cells.add(source)
            for pin, nets in instances[source][1].items():
                if pin in ("A", "CLK"):
                    front.extend(nets)

    # Units of registers, memories and clock cells
    unit = {}
    logic_unit = {}
    for name, (cell, pins) in instances.items():
        if PHYSICAL.match(cell):
            unit[name] = "physical cells"
        elif name in clock_cells and args.level == "tp_top":
            unit[name] = "H-tree" if name.startswith("clock_") else "region trees and gates"
        elif name in clock_cells:
            unit[name] = "clock tree and gates"
        elif re.match(r"^(DFF|SDF|DHL|DLL)", cell) or not re.match(r"^\w+_ASAP7", cell):
            unit[name], logic_unit[name] = unit_of(name, rules)

    # Logic joins the nearest register or memory that it drives, in the
    # order of the rules where two are equally near
    order = {rule[0]: index for index, rule in enumerate(rules)}
    front = sorted(logic_unit, key=lambda name: (order.get(unit[name], len(order)), name))
    while front:
        following = []
        for name in front:
            for pin, nets in instances[name][1].items():
                if pin in OUTPUT_PINS or pin in CLOCK_PINS:
                    continue
                for net in nets:
                    source = driver.get(net)
                    if source is not None and source not in unit:
                        unit[source] = logic_unit[name]
                        logic_unit[source] = logic_unit[name]
                        following.append(source)
        front = following
    for name in instances:
        unit.setdefault(name, "output logic")

    # Flops behind a clock gate
    gated = set()
    for name, (cell, pins) in instances.items():
        if not re.match(r"^(DFF|SDF)", cell):
            continue
        net = pins.get("CLK", [None])[0]
        while net in driver:
            source = driver[net]
            if instances[source][0].startswith("ICG"):
                gated.add(name)
                break
            if not re.match(r"^(BUF|INV|CKINV)", instances[source][0]):
                break
            net = instances[source][1].get("A", [None])[0]

    # Clock edges and new data at each flop, as shares of the clock's cycles
    edges = {}
    loads_new = {}
    if args.activity:
        frequency = None
        for line in open(args.activity):
            match = re.match(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}', line)
            if not match:
                continue
            pin_name = match.group(1).replace("\\", "")
            density = float(match.group(2))
            if pin_name == "clk":
                frequency = density / 2
                continue
            inst, _, pin = pin_name.rpartition(".")
            if pin == "CLK":
                edges[inst] = density
            elif pin in ("Q", "QN"):
                loads_new[inst] = density
        if frequency is None:
            sys.exit(f"power_units: no activity of clk in {args.activity}")
        edges = {name: value / (2 * frequency) for name, value in edges.items()}
        loads_new = {name: value / frequency for name, value in loads_new.items()}

    # Power by unit
    totals = collections.defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0, 0, 0.0, 0.0])
    read = 0
    with open(args.instances) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"power_units: unexpected columns in {args.instances}: {header}")
        for line in table:
            name, cell, internal, switching, leakage, _ = line.rstrip("\n").split("\t")
            name = name.replace("\\", "")
            if name in instances:
                entry = totals[unit[name]]
            elif PHYSICAL.match(cell):
                entry = totals["physical cells"]
            else:
                sys.exit(f"power_units: {name} ({cell}) is not in the netlist")
            entry[0] += 1
            if re.match(r"^(DFF|SDF)", cell):
                entry[1] += 1
                entry[5] += name in gated
                if args.activity:
                    if name not in edges or name not in loads_new:
                        sys.exit(f"power_units: no activity for flop {name}")
                    entry[6] += edges[name]
                    entry[7] += loads_new[name]
            entry[2] += float(internal)
            entry[3] += float(switching)
            entry[4] += float(leakage)
            read += 1
    if read == 0:
        sys.exit(f"power_units: no rows in {args.instances}")

    # Sign-off holds the memories at their estimate, which replaces the
    # power that their Liberty gives
    if args.memory_mw is not None:
        memories = {unit[name] for name, (cell, _) in instances.items()
                    if not re.match(r"^\w+_ASAP7", cell)}
        label = ("partitions, their own runs' power" if args.level == "tp_top"
                 else "memories, sign-off's estimate")
        estimate = totals[label]
        for name in memories:
            estimate[0] += totals.pop(name)[0]
        estimate[2] = args.memory_mw / 1e3

    whole = sum(e[2] + e[3] + e[4] for e in totals.values())
    print(f"{'Unit':36s} {'Cells':>6s} {'Flops':>6s} {'Gated':>6s} {'Edges':>6s} {'New':>6s} "
          f"{'Internal':>9s} {'Switching':>9s} {'Leakage':>8s} {'Total':>8s} {'Share':>6s}")
    for name, entry in sorted(totals.items(), key=lambda item: -(item[1][2] + item[1][3] + item[1][4])):
        total = entry[2] + entry[3] + entry[4]
        if entry[1] and args.activity:
            shares = f"{entry[6] / entry[1]:6.3f} {entry[7] / entry[1]:6.3f}"
        else:
            shares = f"{'':6s} {'':6s}"
        print(f"{name:36s} {entry[0]:6d} {entry[1]:6d} {entry[5]:6d} {shares} {entry[2]*1e3:9.3f} "
              f"{entry[3]*1e3:9.3f} {entry[4]*1e3:8.3f} {total*1e3:8.3f} {100*total/whole:5.1f}%")
    print(f"{'whole level':36s} {read:6d} {sum(e[1] for e in totals.values()):6d} "
          f"{sum(e[5] for e in totals.values()):6d} {'':6s} {'':6s} "
          f"{sum(e[2] for e in totals.values())*1e3:9.3f} {sum(e[3] for e in totals.values())*1e3:9.3f} "
          f"{sum(e[4] for e in totals.values())*1e3:8.3f} {whole*1e3:8.3f}")

if __name__ == "__main__":
    main()
