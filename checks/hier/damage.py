#!/usr/bin/env python3
"""Damaged copies of the inputs of the checks across the hierarchy, to show that each check fails on them."""

import argparse
import re
import sys


def read(path):
    with open(path) as handle:
        return handle.read()


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


def extra_load(args):
    """Hangs two buffers on one net of a netlist. The net then lacks parasitics for its new load, and the net between
    the buffers has none at all, while the parasitics file still matches every net that it names."""
    text = read(args.netlist)
    match = re.search(r"^ BUFx\d+f?_ASAP7_75t_\w+ (input\d+) \(\.A\(([^()\s]+)\),\s*\n\s*\.Y\(([^()\s]+)\)\);",
                      text, re.MULTILINE)
    if not match:
        sys.exit("no port buffer found in " + args.netlist)
    buffer, port, net = match.groups()
    insert = (" wire split_net;\n wire split_end;\n"
              " BUFx2_ASAP7_75t_R split_first (.A(%s),\n    .Y(split_net));\n"
              " BUFx2_ASAP7_75t_R split_second (.A(split_net),\n    .Y(split_end));\n" % net)
    end = text.rindex("endmodule")
    write(args.out, text[:end] + insert + text[end:])
    print("hung split_first and split_second on net %s behind %s (port %s)" % (net, buffer, port))


def scale_net(args):
    """Scales the capacitance and resistance of one net of a SPEF: the net behind the input buffer of a feedthrough
    input that has the largest capacitance."""
    netlist = read(args.netlist)
    candidates = set(re.findall(r"\.A\(thru\d_\w+_in\[\d+\]\),\s*\n\s*\.Y\(([^()\s]+)\)\);", netlist))
    if not candidates:
        sys.exit("no feedthrough input buffer found in " + args.netlist)
    lines = read(args.spef).split("\n")
    names = {}
    for line in lines:
        match = re.match(r"^(\*\d+) (\S+)$", line)
        if match:
            names[match.group(1)] = match.group(2).replace("\\", "")
    best = None
    for number, line in enumerate(lines):
        match = re.match(r"^\*D_NET (\S+) ([\d.eE+-]+)$", line)
        if match and names.get(match.group(1), match.group(1)) in candidates:
            if best is None or float(match.group(2)) > best[1]:
                best = (number, float(match.group(2)), names.get(match.group(1), match.group(1)))
    if best is None:
        sys.exit("no feedthrough net found in " + args.spef)
    start, total, name = best
    section = None
    for number in range(start, len(lines)):
        line = lines[number]
        if line.startswith("*END"):
            break
        if number == start:
            head = line.rsplit(" ", 1)[0]
            lines[number] = "%s %g" % (head, total * args.factor)
            continue
        if line.startswith("*"):
            section = line.split()[0]
            continue
        fields = line.split()
        if section in ("*CAP", "*RES") and len(fields) >= 3:
            fields[-1] = "%g" % (float(fields[-1]) * args.factor)
            lines[number] = " ".join(fields)
    write(args.out, "\n".join(lines))
    print("scaled net %s (%.4g pF) by %g" % (name, total, args.factor))


def move_tile(args):
    """Moves one tile of a DEF in y."""
    text = read(args.def_file)
    pattern = re.compile(r"(- lanes\\\[%d\\\]\.u_tile mrx_tile .*?\+ (?:FIXED|PLACED|FIRM|COVER) \( (-?\d+) (-?\d+) \))"
                         % args.lane)
    match = pattern.search(text)
    if not match:
        sys.exit("lane %d not found in %s" % (args.lane, args.def_file))
    x, y = int(match.group(2)), int(match.group(3))
    moved = match.group(1).replace("( %d %d )" % (x, y), "( %d %d )" % (x, y + args.dy))
    write(args.out, text[:match.start()] + moved + text[match.end():])
    print("moved lane %d from y %d to %d" % (args.lane, y, y + args.dy))


def relay_net(text, lane, pin):
    """The header line of the net that holds a tile's pin, and its name."""
    connection = r"\( lanes\\\[%d\\\]\.u_tile %s \)" % (lane, re.escape(pin))
    match = re.search(r"^    - (\S+) [^\n]*" + connection + r"[^\n]*$", text, re.MULTILINE)
    if not match:
        sys.exit("no net on lanes[%d] %s with its connections on one line" % (lane, pin))
    return match


def second_load(args):
    """Moves the load of the next relay bit's piece onto this bit's piece, which then has two loads."""
    text = read(args.def_file)
    first = relay_net(text, args.lane, "relay_out[%d]" % args.bit)
    second = relay_net(text, args.lane, "relay_out[%d]" % (args.bit + 1))
    loads = [load for load in re.findall(r"\( (\S+ \S+) \)", second.group(0))
             if load != "lanes\\[%d\\].u_tile relay_out[%d]" % (args.lane, args.bit + 1)]
    if len(loads) != 1:
        sys.exit("net %s has %d loads, not one" % (second.group(1), len(loads)))
    load = "( %s ) " % loads[0]
    first_line = first.group(0).replace(" ( ", " %s( " % load, 1)
    second_line = second.group(0).replace(load, "", 1)
    edits = sorted([(first.start(), first.end(), first_line), (second.start(), second.end(), second_line)],
                   reverse=True)
    for start, end, line in edits:
        text = text[:start] + line + text[end:]
    write(args.out, text)
    print("moved %s from net %s to net %s" % (loads[0], second.group(1), first.group(1)))


def relay_buffer(args):
    """Inserts a buffer, placed in the channel east of the relaying tile, between a relay output and its load."""
    text = read(args.def_file)
    lef = read(args.lef)
    size = re.search(r"^MACRO mrx_tile\b.*?^\s*SIZE ([\d.]+) BY ([\d.]+) ;", lef, re.MULTILINE | re.DOTALL)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.MULTILINE)
    tile = re.search(r"^    - lanes\\\[%d\\\]\.u_tile mrx_tile .*?\( (-?\d+) (-?\d+) \)" % args.lane, text,
                     re.MULTILINE)
    if not (size and units and tile):
        sys.exit("no tile size, units or lane %d in the inputs" % args.lane)
    x = int(tile.group(1)) + round(float(size.group(1)) * int(units.group(1))) + 1000
    y = int(tile.group(2)) + 10000
    net = relay_net(text, args.lane, "relay_out[%d]" % args.bit)
    loads = [load for load in re.findall(r"\( (\S+ \S+) \)", net.group(0))
             if load != "lanes\\[%d\\].u_tile relay_out[%d]" % (args.lane, args.bit)]
    if len(loads) != 1:
        sys.exit("net %s has %d loads, not one" % (net.group(1), len(loads)))
    buffered = net.group(0).replace("( %s )" % loads[0], "( relay_damage_buffer A )", 1)
    added = "    - relay_damage_net ( relay_damage_buffer Y ) ( %s ) + USE SIGNAL ;\n" % loads[0]
    text = text[:net.start()] + added + buffered + text[net.end():]
    component = "    - relay_damage_buffer BUFx4_ASAP7_75t_R + PLACED ( %d %d ) N ;\n" % (x, y)
    count = re.search(r"^COMPONENTS (\d+) ;\n", text, re.MULTILINE)
    text = (text[:count.start()] + "COMPONENTS %d ;\n" % (int(count.group(1)) + 1) + component +
            text[count.end():])
    count = re.search(r"^NETS (\d+) ;$", text, re.MULTILINE)
    text = text[:count.start()] + "NETS %d ;" % (int(count.group(1)) + 1) + text[count.end():]
    write(args.out, text)
    print("buffered net %s before %s with a BUFx4 at (%d, %d)" % (net.group(1), loads[0], x, y))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("extra-load")
    command.add_argument("--netlist", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=extra_load)
    command = commands.add_parser("scale-net")
    command.add_argument("--spef", required=True)
    command.add_argument("--netlist", required=True)
    command.add_argument("--factor", type=float, default=3.0)
    command.add_argument("--out", required=True)
    command.set_defaults(run=scale_net)
    command = commands.add_parser("move-tile")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--lane", type=int, required=True)
    command.add_argument("--dy", type=int, required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=move_tile)
    command = commands.add_parser("second-load")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--lane", type=int, required=True)
    command.add_argument("--bit", type=int, required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=second_load)
    command = commands.add_parser("relay-buffer")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--lef", required=True)
    command.add_argument("--lane", type=int, required=True)
    command.add_argument("--bit", type=int, required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=relay_buffer)
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
