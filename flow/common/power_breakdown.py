#!/usr/bin/env python3
"""Sums sign-off's per-instance power of one level by unit and kind."""

import argparse
import collections
import pathlib
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
FLOP = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")


def read_netlist(path):
    """Instances as name -> (cell, {pin: net}) from a flat structural netlist."""
    text = path.read_text()
    body = text[text.index(";", text.index("module")) + 1:]
    instances = {}
    for cell, name, pins in INSTANCE.findall(body):
        if cell in ("input", "output", "wire", "inout", "assign"):
            continue
        connections = {pin: net.strip().replace("\\", "") for pin, net in CONNECTION.findall(pins)}
        instances[name.replace("\\", "")] = (cell, connections)
    return instances


def register_unit(level, name):
    """The unit and kind of a register, from its name."""
    if level == "tile":
        match = re.match(r"u_reduce(\d)\.", name)
        if match:
            stage = match.group(1)
            if ".u_add_" in name:
                return f"FP32 adder registers, stage {stage}"
            if "bypass" in name:
                return f"bypass registers, stage {stage}"
            if ".exchange_" in name:
                return f"exchange registers, stage {stage}"
            return f"result and control registers, stage {stage}"
        match = re.match(r"u_mcast(\d)\.", name)
        if match:
            return f"multicast registers, stage {match.group(1)}"
        if name.startswith("u_config."):
            return "configuration registers"
        if name.startswith(("reduce_input", "mcast_input")):
            return "tile input registers"
        return "other registers"
    if name.startswith("u_cluster_ports.lanes") or name.startswith("u_bank_ports.lanes"):
        return "port output registers"
    if name.startswith(("u_cluster_ports.", "u_bank_ports.")):
        return "port input registers"
    if name.startswith(("u_ring_node.", "u_config_agent.", "u_sequencer.")):
        return "ring and configuration registers"
    return "other registers"


def logic_unit(level, labels):
    """The unit of a logic cell, from the registers and ports on both sides of it."""
    if level == "tile":
        if any(label.startswith("FP32 adder") for label in labels):
            return "FP32 adder logic"
        if any(label.startswith(("exchange", "bypass", "result", "multicast", "tile input")) for label in labels):
            return "stage muxes and exchange logic"
        if any(label.startswith("configuration") for label in labels):
            return "configuration logic"
        return "other logic"
    if any(label.startswith("ring") for label in labels):
        return "ring and configuration logic"
    if any(label.startswith("port") for label in labels):
        return "port logic and bus drivers"
    return "other logic"


def classify(level, instances):
    """Unit and kind of every instance."""
    kinds = {}
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if not net:
                continue
            if pin in OUTPUT_PINS or (cell == "mrx_tile" and re.search(r"(_out|relay_out|tie_|scan_out|read_data|partner_missing)", pin)):
                drivers[net] = name
            else:
                loads[net].append(name)

    for name, (cell, pins) in instances.items():
        if cell == "mrx_tile":
            kinds[name] = "tiles"
        elif re.match(r"(FILLER|TAPCELL|DECAP)", cell) or name.startswith(("FILLER", "PHY", "TAP")):
            kinds[name] = "fill and taps"
        elif name.startswith("spare") or cell.startswith("TIE"):
            kinds[name] = "spares and ties"
        elif cell.startswith("ICG"):
            kinds[name] = "clock gates"
        elif name.startswith(("clkbuf", "clkload", "clock_", "cts")) or "clk" in name.split(".")[-1][:6]:
            kinds[name] = "clock tree buffers"
        elif name.startswith("hold") or cell.startswith("HB"):
            kinds[name] = "hold buffers and delay cells"
        elif FLOP.match(cell):
            kinds[name] = register_unit(level, name)
        elif name.startswith("scan_en") or name.startswith("cross_"):
            kinds[name] = "scan enable and crossing buffers"

    # Relays and feedthroughs in the tile: buffer chains from relay_in or thru*_in to the outputs
    if level == "tile":
        for port_pattern, kind in ((r"relay_in", "relays"), (r"thru\d_\w+_in", "feedthroughs")):
            frontier = [load for net, names in loads.items() if re.match(port_pattern, net) for load in names]
            seen = set()
            while frontier:
                name = frontier.pop()
                if name in seen or name in kinds and kinds[name] not in ("hold buffers and delay cells",):
                    continue
                cell, pins = instances[name]
                if not re.match(r"(BUF|INV|HB)", cell):
                    continue
                seen.add(name)
                kinds[name] = kind if kinds.get(name) != "hold buffers and delay cells" else "hold buffers and delay cells"
                for pin, net in pins.items():
                    if pin in OUTPUT_PINS:
                        frontier.extend(loads.get(net, []))

    # Port buffers that no relay or feedthrough took
    for name in instances:
        if name not in kinds and name.startswith(("input", "output")):
            kinds[name] = "port buffers"

    # Labels of the logic cones on both sides of each remaining cell
    def endpoint_label(name):
        kind = kinds.get(name)
        if kind is None:
            return None
        return kind

    forward = collections.defaultdict(set)
    backward = collections.defaultdict(set)
    logic = [name for name in instances if name not in kinds]
    logic_set = set(logic)
    # backward: labels of what each logic cell drives, propagated from the loads
    changed = True
    order = logic
    for _ in range(64):
        changed = False
        for name in order:
            cell, pins = instances[name]
            labels = forward[name]
            before = len(labels)
            for pin, net in pins.items():
                if pin not in OUTPUT_PINS:
                    continue
                if re.match(r"(reduce_out|mcast_out|relay_out|cfg_read_data|partner_missing|s\d_|thru)", net):
                    labels.add("tiles" if level == "top" else "outputs")
                for load in loads.get(net, []):
                    if load in logic_set:
                        labels |= forward[load]
                    else:
                        label = endpoint_label(load)
                        if label:
                            labels.add(label)
            if len(labels) != before:
                changed = True
        if not changed:
            break
    for _ in range(64):
        changed = False
        for name in order:
            cell, pins = instances[name]
            labels = backward[name]
            before = len(labels)
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    continue
                driver = drivers.get(net)
                if driver is None:
                    continue
                if driver in logic_set:
                    labels |= backward[driver]
                else:
                    label = endpoint_label(driver)
                    if label:
                        labels.add(label)
            if len(labels) != before:
                changed = True
        if not changed:
            break
    for name in logic:
        cell = instances[name][0]
        kinds[name] = logic_unit(level, forward[name] | backward[name])
    return kinds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("tile", "top"), required=True)
    parser.add_argument("--power", required=True, type=pathlib.Path, help="sign-off's power/instances.tsv")
    parser.add_argument("--netlist", required=True, type=pathlib.Path, help="the layout's final netlist")
    parser.add_argument("--tile-mw", type=float, help="power of one tile as the top's sign-off counts it")
    args = parser.parse_args()

    instances = read_netlist(args.netlist)
    kinds = classify(args.level, instances)
    totals = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    missing = []
    lines = args.power.read_text().splitlines()
    if not lines or not lines[0].startswith("instance\tcell\tinternal_w"):
        sys.exit(f"FAIL {args.power}: no instance table")
    for line in lines[1:]:
        name, cell, internal, switching, leakage, total = line.split("\t")
        kind = kinds.get(name)
        if kind is None and re.match(r"(FILLER|TAPCELL|DECAP)", cell):
            kind = "fill and taps"
        if kind is None:
            missing.append(name)
            continue
        entry = totals[kind]
        entry[0] += 1
        for index, value in enumerate((internal, switching, leakage, total)):
            entry[index + 1] += float(value)
    if missing:
        sys.exit(f"FAIL {len(missing)} instances of the power table are not in the netlist, such as {missing[0]}")
    if args.level == "top":
        if args.tile_mw is None:
            sys.exit("FAIL --tile-mw is needed at the top")
        totals["tiles"][4] = 16 * args.tile_mw / 1000
    grand = sum(entry[4] for entry in totals.values())
    print(f"{'unit and kind':40s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total mW':>9s} {'share':>6s}")
    for kind, entry in sorted(totals.items(), key=lambda item: -item[1][4]):
        if entry[4] == 0 and kind in ("fill and taps",):
            continue
        print(f"{kind:40s} {entry[0]:7d} {entry[1] * 1e3:9.3f} {entry[2] * 1e3:9.3f} {entry[3] * 1e3:8.4f} "
              f"{entry[4] * 1e3:9.3f} {100 * entry[4] / grand:5.1f}%")
    print(f"{'total':40s} {sum(e[0] for e in totals.values()):7d} {'':9s} {'':9s} {'':8s} {grand * 1e3:9.3f}")


if __name__ == "__main__":
    main()
