#!/usr/bin/env python3
"""Write simulation models of the kit's cells in every threshold flavour.

The kit ships behavioural models of its RVT cells only. The LVT and SLVT
cells have the same function, so their models are the RVT text with the
module names renamed. The output lies in a build folder, never in the
repository.
"""

import argparse
import pathlib
import re
import sys

FLAVOURS = ("R", "L", "SL")
RVT_NAME = re.compile(r"\b(\w+_ASAP7_75t)_R\b")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True, type=pathlib.Path, help="folder for cells_R.v, cells_L.v and cells_SL.v")
    parser.add_argument("models", nargs="+", type=pathlib.Path, help="the kit's RVT model files")
    args = parser.parse_args()

    text = ""
    for path in args.models:
        if not path.is_file():
            print(f"missing cell models {path}")
            return 1
        text += path.read_text(errors="replace") + "\n"
    if not RVT_NAME.search(text):
        print("no RVT cell found in the models")
        return 1

    args.out.mkdir(parents=True, exist_ok=True)
    for flavour in FLAVOURS:
        renamed = RVT_NAME.sub(lambda match: f"{match.group(1)}_{flavour}", text)
        (args.out / f"cells_{flavour}.v").write_text(renamed)
    print(f"cell models of {len(FLAVOURS)} flavours in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
