"""Damaged copies of a netlist or of its chain files, for showing that the scan check fails"""

import argparse
import pathlib
import re
import shutil
import sys


def flop_at(chains, spec):
    """Instance name at CHAIN:POSITION of a chain folder."""
    chain, position = (int(part) for part in spec.split(":"))
    path = chains / f"chain{chain}.txt"
    for line in path.read_text().splitlines():
        match = re.match(r"^(\d+) (\S+)$", line)
        if match and int(match.group(1)) == position:
            return chain, position, match.group(2)
    sys.exit(f"{path} has no flop at position {position}")


def pin_connection(text, instance, pin):
    statement = re.search(rf"^\s*\w+\s+\\?{re.escape(instance)}\s*\(.*?\);", text, flags=re.S | re.M)
    if not statement:
        sys.exit(f"no instance {instance} in the netlist")
    connection = re.search(rf"\.{pin}\(([^()]*)\)", statement.group(0))
    if not connection:
        sys.exit(f"{instance} has no {pin} pin")
    return statement.start() + connection.start(1), statement.start() + connection.end(1), connection.group(1)


def swap_scan_inputs(args):
    text = args.netlist.read_text()
    names = [flop_at(args.chains, spec)[2] for spec in args.swap]
    first, second = (pin_connection(text, name, "SI") for name in names)
    if first[0] > second[0]:
        first, second = second, first
    text = text[:first[0]] + second[2] + text[first[1]:second[0]] + first[2] + text[second[1]:]
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    print(f"{args.out}: SI of {names[0]} and {names[1]} swapped")


def drop_flop(args):
    chain, position, name = flop_at(args.chains, args.drop)
    if args.out.exists():
        shutil.rmtree(args.out)
    shutil.copytree(args.chains, args.out)
    path = args.out / f"chain{chain}.txt"
    lines = []
    for line in path.read_text().splitlines():
        match = re.match(r"^(\d+) (.+)$", line)
        if match and int(match.group(1)) == position:
            continue
        if match and int(match.group(1)) > position:
            line = f"{int(match.group(1)) - 1} {match.group(2)}"
        count = re.search(r"(\d+) flops", line)
        if line.startswith("#") and count:
            line = line.replace(count.group(0), f"{int(count.group(1)) - 1} flops")
        lines.append(line)
    path.write_text("\n".join(lines) + "\n")
    print(f"{path}: {name} at position {position} removed")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True, type=pathlib.Path, help="folder of the chain files")
    parser.add_argument("--netlist", type=pathlib.Path)
    parser.add_argument("--swap", nargs=2, metavar="CHAIN:POSITION", help="two flops whose SI pins trade nets")
    parser.add_argument("--drop", help="CHAIN:POSITION of a flop to leave out of the chain files")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()
    if args.swap and args.netlist:
        swap_scan_inputs(args)
    elif args.drop:
        drop_flop(args)
    else:
        parser.error("give --swap with --netlist, or --drop")


if __name__ == "__main__":
    main()
