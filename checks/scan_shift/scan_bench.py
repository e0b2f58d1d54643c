"""Testbench that shifts a pseudo-random pattern through every scan chain of a netlist at once"""

import argparse
import pathlib
import re
import sys

# Shift clock, 100 MHz
HALF_PERIOD_NS = 5

# Extra shifts beyond twice the longest chain, so every chain shows more pattern bits than it holds
EXTRA_SHIFTS = 64

FLOP_PATTERN = re.compile(r"^SDF\w+$")

# Plain flops have no place in a scanned netlist. The reset synchronizers' asynchronous flops are the one exception.
PLAIN_FLOP_PATTERN = re.compile(r"^DFF[HL]Q\w*$")
SEGMENT = re.compile(r"^(\S+) scan_in\[(\d+)\] to scan_out\[(\d+)\]$")


class CannotRun(Exception):
    pass


def unescape(name):
    return name[1:] if name.startswith("\\") else name


# Netlist
def read_module(path, module):
    """Ports and instances (name to cell) of one module of a structural netlist."""
    if not path.is_file():
        raise CannotRun(f"netlist {path} does not exist")
    text = path.read_text()
    match = re.search(rf"^\s*module\s+{re.escape(module)}\s*\((.*?)^\s*endmodule", text, flags=re.S | re.M)
    if not match:
        raise CannotRun(f"{path} holds no module {module}")
    body = match.group(1)

    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", body, flags=re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        for name in names.split(","):
            ports[name.strip()] = (direction, width)

    instances = {}
    for cell, name in re.findall(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", body, flags=re.M):
        if cell not in ("module", "input", "output", "inout", "wire", "assign"):
            instances[unescape(name)] = cell
    return ports, instances, spare_flops(body)


def spare_flops(body):
    """Scan flops whose clock comes straight from a tie cell and whose QN is open: no chain could observe them."""
    pins = {}
    for cell, name, connections in re.findall(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", body,
                                              flags=re.M | re.S):
        pins[unescape(name)] = (cell, dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", connections)))
    tied = {connections.get(pin) for cell, connections in pins.values() if cell.startswith("TIE")
            for pin in ("L", "H")}
    return {name for name, (cell, connections) in pins.items()
            if FLOP_PATTERN.match(cell) and not connections.get("QN") and connections.get("CLK") in tied - {None}}


# Chain files
def read_chain(path, chain):
    """Elements of a chain file in order: flop names, and (instance, block chain) for a run through a block."""
    if not path.is_file():
        raise CannotRun(f"chain file {path} does not exist")
    elements = []
    stated = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line:
            continue
        if line.startswith("#"):
            count = re.search(r"(\d+) flops", line)
            if count:
                stated = int(count.group(1))
            continue
        match = re.match(r"^(\d+) (.+)$", line)
        if not match:
            raise CannotRun(f"{path}:{number}: cannot read '{line}'")
        position, element = int(match.group(1)), match.group(2)
        if position != len(elements) + 1:
            raise CannotRun(f"{path}:{number}: position {position} where {len(elements) + 1} was due")
        segment = SEGMENT.match(element)
        if element == f"scan_in[{chain}]":
            if elements:
                raise CannotRun(f"{path}:{number}: scan_in[{chain}] is not the first element")
            elements.append("in")
        elif element == f"scan_out[{chain}]":
            elements.append("out")
        elif segment:
            if segment.group(2) != segment.group(3):
                raise CannotRun(f"{path}:{number}: a block's chain must leave on the scan_out bit it enters on")
            elements.append((segment.group(1), int(segment.group(2))))
        elif re.match(r"^\S+$", element) and not element.startswith("scan_"):
            elements.append(element)
        else:
            raise CannotRun(f"{path}:{number}: cannot read '{line}'")
    if "out" in elements and elements[-1] != "out":
        raise CannotRun(f"{path}: scan_out[{chain}] is not the last element")
    body = [element for element in elements if element not in ("in", "out")]
    if not body:
        raise CannotRun(f"{path} lists no flop")
    if stated is not None and stated != len(body):
        raise CannotRun(f"{path} says {stated} flops and lists {len(body)}")
    return body


def chain_count(ports):
    if "scan_in" not in ports or "scan_out" not in ports:
        raise CannotRun("the netlist has no scan_in or scan_out port")
    if ports["scan_in"][1] != ports["scan_out"][1]:
        raise CannotRun("scan_in and scan_out differ in width")
    return ports["scan_in"][1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--module", required=True, help="the level under test")
    parser.add_argument("--chains", required=True, type=pathlib.Path, help="folder of the level's chain files")
    parser.add_argument("--block-netlist", type=pathlib.Path, help="netlist of the block that chains run through")
    parser.add_argument("--block-module")
    parser.add_argument("--block-chains", type=pathlib.Path)
    parser.add_argument("--cells", required=True, type=pathlib.Path, help="file list of the cell models")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    try:
        generate(args)
    except CannotRun as error:
        print(f"FAIL setup: could not run: {error}")
        print("SCAN FAIL")
        sys.exit(1)


def generate(args):
    if not args.cells.is_file():
        raise CannotRun(f"cell model list {args.cells} does not exist")
    ports, instances, spares = read_module(args.netlist, args.module)
    chains = chain_count(ports)
    faults = []

    # Chains of the block, counted on their own
    block_length = {}
    if args.block_module:
        block_ports, block_instances, block_spares = read_module(args.block_netlist, args.block_module)
        block_flops = {name for name, cell in block_instances.items() if FLOP_PATTERN.match(cell)} - block_spares
        listed = set()
        for chain in range(chain_count(block_ports)):
            body = read_chain(args.block_chains / f"chain{chain}.txt", chain)
            block_length[chain] = len(body)
            faults += check_flops(f"{args.block_module} chain {chain}", body, block_flops, listed)
        faults += check_unlisted(args.block_module, block_flops, listed)
        faults += check_plain(args.block_module, block_instances)

    # Chains of the level
    flops = {name for name, cell in instances.items() if FLOP_PATTERN.match(cell)} - spares
    listed = set()
    lengths = []
    for chain in range(chains):
        body = read_chain(args.chains / f"chain{chain}.txt", chain)
        length = 0
        own = []
        for element in body:
            if isinstance(element, tuple):
                instance, bit = element
                if instances.get(instance) != args.block_module:
                    raise CannotRun(f"chain {chain} runs through {instance}, which is no {args.block_module} "
                                    f"in the netlist")
                if bit not in block_length:
                    raise CannotRun(f"chain {chain} runs through chain {bit} of {instance}, which has no such chain")
                length += block_length[bit]
            else:
                own.append(element)
                length += 1
        faults += check_flops(f"chain {chain}", own, flops, listed)
        lengths.append(length)
    faults += check_unlisted(args.module, flops, listed)
    faults += check_plain(args.module, instances)
    extra = sorted(path.name for path in args.chains.glob("chain*.txt")
                   if not re.fullmatch(rf"chain({'|'.join(map(str, range(chains)))})\.txt", path.name))
    if extra:
        faults.append(f"setup: chain files beyond the {chains} scan ports: {', '.join(extra)}")

    args.out.mkdir(parents=True, exist_ok=True)
    bench = args.out / "scan_tb.sv"
    bench.write_text(testbench(args.module, ports, lengths, faults))
    files = [str(bench.resolve()), str(args.netlist.resolve())]
    if args.block_module:
        files.append(str(args.block_netlist.resolve()))
    (args.out / "files.f").write_text("\n".join(files + [f"-f {args.cells.resolve()}"]) + "\n")
    print(f"{chains} chains of {min(lengths)} to {max(lengths)} flops, {len(spares)} spare flops off them, "
          f"testbench {bench}")


def check_flops(item, names, flops, listed):
    faults = []
    for name in names:
        if name not in flops:
            faults.append(f"{item}: {name} is no scan flop of the netlist")
        elif name in listed:
            faults.append(f"{item}: {name} is on two chains")
        listed.add(name)
    return faults


def check_unlisted(module, flops, listed):
    unlisted = sorted(flops - listed)
    faults = [f"{module}: scan flop {name} is on no chain file" for name in unlisted[:10]]
    if len(unlisted) > 10:
        faults.append(f"{module}: {len(unlisted) - 10} more scan flops are on no chain file")
    return faults


def check_plain(module, instances):
    plain = sorted(name for name, cell in instances.items() if PLAIN_FLOP_PATTERN.match(cell))
    faults = [f"{module}: {name} is a flop without scan" for name in plain[:10]]
    if len(plain) > 10:
        faults.append(f"{module}: {len(plain) - 10} more flops without scan")
    return faults


def testbench(module, ports, lengths, faults):
    chains = len(lengths)
    cycles = 2 * max(lengths) + EXTRA_SHIFTS
    fixed = {
        "nclk": "nclk", "rclk": "rclk", "nrst_n": "1'b1", "rrst_n": "1'b1", "reset_n": "1'b1",
        "scan_en": "1'b1", "scan_in": "scan_in", "scan_out": "scan_out",
    }
    connections = []
    for name, (direction, width) in ports.items():
        if name in fixed:
            connections.append(f".{name}({fixed[name]})")
        elif direction == "input":
            connections.append(f".{name}({width}'d0)")
    if "nclk" not in ports:
        raise CannotRun(f"{module} has no nclk port")

    def array(values):
        return "'{" + ", ".join(str(value) for value in values) + "}"

    fault_lines = "\n".join(f'    $display("FAIL {escape(fault)}");' for fault in faults)
    return f"""// Scan shift of {module}, generated from its netlist and chain files

`timescale 1ns/1ps

module tb;

  localparam int CHAINS = {chains};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = {array(lengths)};
  localparam int NETLIST_FAULTS = {len(faults)};

  // Clocks and pins
  logic nclk = 1'b0;
  logic rclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  always #{HALF_PERIOD_NS} nclk = ~nclk;
  always #{HALF_PERIOD_NS} rclk = ~rclk;

  {module} dut (
    {(","+chr(10)+"    ").join(connections)}
  );

  // Pattern and what each scan output showed after each shift
  bit sent [CHAINS][CYCLES];
  logic seen [CHAINS][CYCLES + 1];
  bit [31:0] state [CHAINS];

  // Finds the scan input, depth and polarity that explain what a scan output showed.
  function automatic string explain(int chain);
    for (int source = 0; source < CHAINS; source++)
      for (int depth = 1; depth <= CYCLES / 2; depth++)
        for (int inverted = 0; inverted < 2; inverted++) begin
          bit match = 1'b1;
          for (int shift = depth; shift <= CYCLES && match; shift++)
            match = seen[chain][shift] === (sent[source][shift - depth] ^ inverted[0]);
          if (match)
            return $sformatf("scan_out[%0d] shows scan_in[%0d] after %0d shifts, %s", chain, source, depth,
                             inverted ? "inverted" : "not inverted");
        end
    return $sformatf("scan_out[%0d] shows no scan input at any depth", chain);
  endfunction

  int faults = 0;

  initial begin
{fault_lines}
    faults = NETLIST_FAULTS;

    // Shift
    for (int chain = 0; chain < CHAINS; chain++)
      state[chain] = 32'h9E3779B9 * (chain + 1);
    for (int shift = 0; shift < CYCLES; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] ^= state[chain] << 13;
        state[chain] ^= state[chain] >> 17;
        state[chain] ^= state[chain] << 5;
        sent[chain][shift] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end
      @(posedge nclk);
      @(negedge nclk);
      for (int chain = 0; chain < CHAINS; chain++)
        seen[chain][shift + 1] = scan_out[chain];
    end

    // Compare each output with its own input, delayed by the chain's length and inverted once a flop
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int unknown = 0;
      automatic int first_bad = -1;
      for (int shift = LENGTH[chain]; shift <= CYCLES; shift++) begin
        if (seen[chain][shift] !== (sent[chain][shift - LENGTH[chain]] ^ bit'(LENGTH[chain] % 2))) begin
          if (first_bad < 0)
            first_bad = shift;
          if (seen[chain][shift] !== 1'b0 && seen[chain][shift] !== 1'b1)
            unknown++;
        end
      end
      if (first_bad < 0)
        $display("ok chain %0d: %0d flops, %s, %0d shifts compared", chain, LENGTH[chain],
                 LENGTH[chain] % 2 ? "inverting" : "not inverting", CYCLES - LENGTH[chain] + 1);
      else begin
        faults++;
        $display("FAIL chain %0d: expected scan_in[%0d] after %0d shifts%s; first mismatch after %0d shifts, %0d unknown; %s",
                 chain, chain, LENGTH[chain], LENGTH[chain] % 2 ? " inverted" : "", first_bad, unknown, explain(chain));
      end
    end

    if (faults == 0)
      $display("SCAN PASS");
    else begin
      $display("SCAN FAIL");
      $fatal(1, "%0d scan faults", faults);
    end
    $finish;
  end

endmodule
"""


def escape(text):
    return text.replace("\\", "\\\\").replace('"', '\\"').replace("%", "%%")


if __name__ == "__main__":
    main()
