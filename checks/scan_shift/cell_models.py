"""Cell models for gate-level simulation, in every threshold voltage that the netlists use"""

import argparse
import pathlib
import re
import sys

KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
FLAVORS = ["L", "SL"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--models", required=True, help="folder of the kit's RVT cell models")
    parser.add_argument("--out", required=True, help="folder for the other flavors and the file list")
    args = parser.parse_args()

    models = pathlib.Path(args.models)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    missing = [name for name in KIT_FILES if not (models / name).is_file()]
    if missing:
        sys.exit(f"cell models missing in {models}: {', '.join(missing)}")

    # The kit has models for RVT alone. LVT and SLVT cells have the same functions, so their models are the RVT
    # ones renamed, without the primitives, which all flavors share.
    text = "\n".join((models / name).read_text() for name in KIT_FILES)
    text = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.S | re.M)
    if text.count("_ASAP7_75t_R") == 0:
        sys.exit(f"no RVT cell found in {models}")

    listed = [str((models / name).resolve()) for name in KIT_FILES]
    for flavor in FLAVORS:
        path = out / f"cells_{flavor}.v"
        path.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", text))
        listed.append(str(path.resolve()))
    (out / "cells.f").write_text("\n".join(listed) + "\n")


if __name__ == "__main__":
    main()
