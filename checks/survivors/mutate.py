#!/usr/bin/env python3
"""Copies RTL sources for a proof about a mutant, with the mutant's edit made in the copy."""

import argparse
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]

# Mutants
# Each edit is (file, text, replacement), and the text must occur exactly once in the file. An edit to a file that
# the unit does not read is an error, so a mutant cannot pass by missing its target.
STAGE_RESET_OF_RESULT = """    if (!reset_n) begin
      result_valid <= 1'b0;"""

# The one-adder branch holds the same reset lines for summed_valid, so the text reaches into the next branch.
STAGE_RESET_OF_SUMMED = """          aligned_use_sum <= 1'b0;
          summed_valid <= 1'b0;
          summed_last <= 1'b0;
          summed_tag <= 2'd0;
          summed_use_sum <= 1'b0;
        end else begin
          aligned_valid <= exchange_valid;"""

STAGE_RESET_OF_EXCHANGE = """    if (!reset_n) begin
      exchange_valid <= 1'b0;"""

MUTANTS = {
    # small_wide[26] inverted in the shifted operand, which reaches the sum
    "adder_shift": [
        ("mrx_fp32_add.v",
         "wire [26:0] small_shifted = small_wide >> exp_diff[4:0];",
         "wire [26:0] small_shifted = {~small_wide[26], small_wide[25:0]} >> exp_diff[4:0];"),
    ],
    # summed_valid without reset, in the branch with two adders
    "summed_valid": [
        ("mrx_reduce_stage.v",
         STAGE_RESET_OF_SUMMED,
         STAGE_RESET_OF_SUMMED.replace("summed_valid <= 1'b0;", "summed_valid <= aligned_valid;")),
    ],
    # exchange_valid without reset, whose input comes from the pins and has no reset
    "exchange_valid": [
        ("mrx_reduce_stage.v",
         STAGE_RESET_OF_EXCHANGE,
         STAGE_RESET_OF_EXCHANGE.replace("exchange_valid <= 1'b0;",
                                         "exchange_valid <= take ? partner[64] : own_valid;")),
    ],
    # Top mutant 101: result_valid without reset
    "result_valid": [
        ("mrx_reduce_stage.v",
         STAGE_RESET_OF_RESULT,
         STAGE_RESET_OF_RESULT.replace("result_valid <= 1'b0;", "result_valid <= final_valid;")),
    ],
}


def combinational(text):
    """Turns the adder's two pipeline registers into wires.

    Every path from the operands to the sum passes both registers, so the adder without them gives the same sum two
    cycles earlier, and a claim about it holds for the pipelined adder once the pipeline has filled.
    """
    blocks = re.findall(r"  always @\(posedge clk\) begin\n(.*?)\n  end\n", text, re.S)
    if len(blocks) != 2:
        sys.exit(f"expected the adder's two register blocks, found {len(blocks)}")
    for block in blocks:
        if any(not re.fullmatch(r"    \w+ <= [^;]+;", line) for line in block.splitlines()):
            sys.exit("a register block of the adder holds more than plain loads")
        text = text.replace(f"  always @(posedge clk) begin\n{block}\n  end\n",
                            "  always @(*) begin\n" + block.replace(" <= ", " = ") + "\n  end\n")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, type=pathlib.Path, help="folder of the copies and sources.f")
    parser.add_argument("--mutant", choices=sorted(MUTANTS), help="edit to make; without it the design is copied")
    parser.add_argument("--combinational", action="store_true", help="the adder without its pipeline registers")
    parser.add_argument("sources", nargs="+", type=pathlib.Path, help="sources of the unit, from the repository")
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    texts = {}
    for source in args.sources:
        texts[source.name] = (ROOT / source).read_text()

    # Mutant edit
    for name, text, replacement in MUTANTS.get(args.mutant, []):
        if name not in texts:
            sys.exit(f"{args.mutant}: {name} is not among the unit's sources")
        count = texts[name].count(text)
        if count != 1:
            sys.exit(f"{args.mutant}: the text to change occurs {count} times in {name}")
        texts[name] = texts[name].replace(text, replacement)
        for line in set(replacement.splitlines()) - set(text.splitlines()):
            print(f"{args.mutant}: {name}: {line.strip()}")

    if args.combinational:
        if "mrx_fp32_add.v" not in texts:
            sys.exit("--combinational needs mrx_fp32_add.v among the sources")
        texts["mrx_fp32_add.v"] = combinational(texts["mrx_fp32_add.v"])

    # Copies and their list, in the order read
    with open(args.out / "sources.f", "w") as listing:
        for name, text in texts.items():
            path = args.out / name
            path.write_text(text)
            listing.write(f"{path.resolve()}\n")


if __name__ == "__main__":
    main()
