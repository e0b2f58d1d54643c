"""Netlist copy in which one register loses its reset, for showing that the four-state check fails"""

import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--register", required=True, help="instance name of the register, without escape")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    text = args.netlist.read_text()
    statement = re.search(rf"^\s*\w+\s+\\?{re.escape(args.register)}\s*\((.*?)\);", text, flags=re.S | re.M)
    if not statement:
        sys.exit(f"no instance {args.register} in {args.netlist}")
    pins = statement.group(1)
    data = re.search(r"\.D\(([^()]*)\)", pins)
    output = re.search(r"\.QN\(([^()]*)\)", pins)
    if not data or not output:
        sys.exit(f"{args.register} has no D and QN pins")

    # D takes the register's own QN, which cuts the reset logic off and keeps an unknown start state unknown.
    damaged = pins[:data.start(1)] + output.group(1) + pins[data.end(1):]
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text[:statement.start(1)] + damaged + text[statement.end(1):])
    print(f"{args.out}: D of {args.register} now {output.group(1)} (was {data.group(1)})")


if __name__ == "__main__":
    main()
