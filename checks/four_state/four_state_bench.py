"""Testbench that starts a netlist from unknown registers, resets it, and watches its control outputs"""

import argparse
import fnmatch
import pathlib
import re
import sys

# Clocks in ps
NCLK_PERIOD = 937
RCLK_PERIOD = 4000

# Reset held for a few cycles of each clock, then cycles watched after release
RESET_CYCLES = {"nclk": 8, "rclk": 4}
WATCH_CYCLES = {"nclk": 64, "rclk": 16}

# Exchange flits are 66 bits: data, then valid (bit 64) and last (bit 65).
FLIT_WIDTH = 66
FLIT_CONTROL = (64, 65)

# Per level: control outputs by clock, inputs held unknown, and straps. Every other input is low.
# Data and last inputs may be anything while their valid is low, so the top gets them unknown. The tile keeps its last
# and tag inputs low, so that an unknown last output there can only come from a register that the reset missed.
LEVELS = {
    "mrx_tile": {
        "reset": {"reset_n": "nclk"},
        "control": {"nclk": ["*_out_valid", "*_out_last", "partner_missing", "cfg_read_data", "FLIT"]},
        "unknown": ["*_data", "scan_in", "FLIT"],
        "straps": {"pos": "4'd6"},
    },
    "mrx_top": {
        "reset": {"nrst_n": "nclk", "rrst_n": "rclk"},
        "control": {
            "nclk": ["clu_mcast_valid", "clu_mcast_last", "bank_reduce_valid", "bank_reduce_last"],
            "rclk": ["ring_out_valid"],
        },
        "unknown": ["*_data", "*_last", "scan_in"],
        "straps": {"ring_node_id": "6'h2A"},
    },
}


class CannotRun(Exception):
    pass


def read_ports(path, module):
    if not path.is_file():
        raise CannotRun(f"netlist {path} does not exist")
    text = path.read_text()
    match = re.search(rf"^\s*module\s+{re.escape(module)}\s*\((.*?)^\s*endmodule", text, flags=re.S | re.M)
    if not match:
        raise CannotRun(f"{path} holds no module {module}")
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", match.group(1), flags=re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    if not ports:
        raise CannotRun(f"module {module} in {path} has no ports")
    return ports


def matches(name, width, patterns):
    """Bits of a port that a pattern list selects, or None."""
    for pattern in patterns:
        if pattern == "FLIT":
            if width == FLIT_WIDTH:
                return list(FLIT_CONTROL)
        elif fnmatch.fnmatchcase(name, pattern):
            return list(range(width))
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--module", required=True, choices=sorted(LEVELS))
    parser.add_argument("--block-netlist", type=pathlib.Path, help="netlist of the block that the level holds")
    parser.add_argument("--cells", required=True, type=pathlib.Path, help="file list of the cell models")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()
    try:
        generate(args)
    except CannotRun as error:
        print(f"FAIL setup: could not run: {error}")
        print("FOURSTATE FAIL")
        sys.exit(1)


def generate(args):
    if not args.cells.is_file():
        raise CannotRun(f"cell model list {args.cells} does not exist")
    if args.block_netlist and not args.block_netlist.is_file():
        raise CannotRun(f"block netlist {args.block_netlist} does not exist")
    level = LEVELS[args.module]
    ports = read_ports(args.netlist, args.module)

    # Control outputs by clock, as (port, bit) lists
    control = {}
    for clock, patterns in level["control"].items():
        for pattern in patterns:
            if pattern != "FLIT" and "*" not in pattern and pattern not in ports:
                raise CannotRun(f"{args.module} has no output {pattern}")
        control[clock] = [(name, bit) for name, (direction, width) in ports.items() if direction == "output"
                          for bit in (matches(name, width, patterns) or [])]
        if not control[clock]:
            raise CannotRun(f"no control output on {clock} in {args.module}")
    for name in list(level["reset"]) + list(level["straps"]) + ["nclk", "scan_en"]:
        if name not in ports:
            raise CannotRun(f"{args.module} has no port {name}")

    args.out.mkdir(parents=True, exist_ok=True)
    bench = args.out / "four_state_tb.sv"
    bench.write_text(testbench(args.module, level, ports, control))
    files = [str(bench.resolve()), str(args.netlist.resolve())]
    if args.block_netlist:
        files.append(str(args.block_netlist.resolve()))
    (args.out / "files.f").write_text("\n".join(files + [f"-f {args.cells.resolve()}"]) + "\n")
    counts = ", ".join(f"{len(bits)} on {clock}" for clock, bits in control.items())
    print(f"{args.module}: control output bits {counts}, testbench {bench}")


def testbench(module, level, ports, control):
    lines = []
    connections = []
    unchecked = []
    for name, (direction, width) in ports.items():
        if direction == "output":
            lines.append(f"  wire [{width - 1}:0] {name};")
            connections.append(f".{name}({name})")
            if not any(port == name for bits in control.values() for port, _ in bits):
                unchecked.append(name)
        elif name in ("nclk", "rclk") or name in level["reset"]:
            connections.append(f".{name}({name})")
        elif name == "scan_en":
            connections.append(".scan_en(1'b0)")
        elif name in level["straps"]:
            connections.append(f".{name}({level['straps'][name]})")
        else:
            unknown = matches(name, width, level["unknown"])
            if unknown is None:
                value = f"{width}'d0"
            elif len(unknown) == width:
                value = f"{{{width}{{1'bx}}}}"
            else:
                # An exchange input: its valid and last are low and its data unknown
                value = f"{{{width - 64}'d0, {{64{{1'bx}}}}}}"
            connections.append(f".{name}({value})")

    watch = []
    for clock, bits in control.items():
        vector = ", ".join(f"{name}[{bit}]" for name, bit in reversed(bits))
        names = ", ".join(f'"{name}[{bit}]"' if ports[name][1] > 1 else f'"{name}"' for name, bit in bits)
        resets = [reset for reset, domain in level["reset"].items() if domain == clock]
        reset = resets[0] if resets else list(level["reset"])[0]
        watch.append(f"""
  // {clock} control outputs
  wire [{len(bits) - 1}:0] {clock}_control = {{{vector}}};
  localparam string {clock.upper()}_NAMES [{len(bits)}] = '{{{names}}};
  int {clock}_first [{len(bits)}];
  int {clock}_count [{len(bits)}];
  int {clock}_faults = 0;

  initial begin
    foreach ({clock}_first[index]) begin
      {clock}_first[index] = -1;
      {clock}_count[index] = 0;
    end
    @(posedge {reset});
    for (int cycle = 1; cycle <= {WATCH_CYCLES[clock]}; cycle++) begin
      @(negedge {clock});
      for (int index = 0; index < {len(bits)}; index++)
        if ($isunknown({clock}_control[index])) begin
          if ({clock}_first[index] < 0)
            {clock}_first[index] = cycle;
          {clock}_count[index]++;
        end
    end
    for (int index = 0; index < {len(bits)}; index++)
      if ({clock}_first[index] >= 0) begin
        {clock}_faults++;
        $display("FAIL %s: unknown from {clock} cycle %0d after {reset} rose, in %0d of {WATCH_CYCLES[clock]} cycles",
                 {clock.upper()}_NAMES[index], {clock}_first[index], {clock}_count[index]);
      end
    if ({clock}_faults == 0)
      $display("ok {clock}: {len(bits)} control output bits known in each of {WATCH_CYCLES[clock]} cycles after reset");
    faults += {clock}_faults;
    watched++;
  end""")

    resets = []
    for reset, clock in level["reset"].items():
        period = NCLK_PERIOD if clock == "nclk" else RCLK_PERIOD
        # The reset pin rises between two rising edges, as an asynchronous pin may.
        resets.append(f"    fork #{RESET_CYCLES[clock] * period + period // 6} {reset} = 1'b1; join_none")
    reset_pins = "".join(f"  logic {reset} = 1'b0;\n" for reset in level["reset"])

    unchecked_scan = [name for name in unchecked if name == "scan_out"]
    unchecked_data = [name for name in unchecked if name.endswith("_data")]
    notes = []
    if unchecked_scan:
        notes.append(f'    $display("NOTE scan_out is not checked while scan_en is low: %0d of %0d bits unknown", '
                     f'$countbits(scan_out, 1\'bx, 1\'bz), $bits(scan_out));')
    if unchecked_data:
        concat = ", ".join(unchecked_data)
        notes.append(f'    $display("NOTE data outputs are not checked: %0d of %0d bits unknown", '
                     f'$countbits({{{concat}}}, 1\'bx, 1\'bz), $bits({{{concat}}}));')

    clocks = len(control)
    return f"""// Four-state reset check of {module}, generated from its netlist

`timescale 1ps/1ps

module tb;

  // Clocks and resets
  logic nclk = 1'b0;
  logic rclk = 1'b0;
{reset_pins}
  always begin
    #{NCLK_PERIOD - NCLK_PERIOD // 2} nclk = 1'b1;
    #{NCLK_PERIOD // 2} nclk = 1'b0;
  end

  always begin
    #{RCLK_PERIOD // 2} rclk = 1'b1;
    #{RCLK_PERIOD // 2} rclk = 1'b0;
  end

  initial begin
{chr(10).join(resets)}
  end

  // Outputs
{chr(10).join(lines)}

  {module} dut (
    {("," + chr(10) + "    ").join(connections)}
  );

  int faults = 0;
  int watched = 0;
{"".join(watch)}

  // Verdict
  initial begin
    wait (watched == {clocks});
{chr(10).join(notes)}
    if (faults == 0)
      $display("FOURSTATE PASS");
    else begin
      $display("FOURSTATE FAIL");
      $fatal(1, "%0d control output bits unknown after reset", faults);
    end
    $finish;
  end

endmodule
"""


if __name__ == "__main__":
    main()
