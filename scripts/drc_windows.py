#!/usr/bin/env python3
"""Count the distinct layout windows that several sign-off DRC draws covered.

Each draw leaves one GDS clip a window in its drc folder, with the deck's log
and report beside it. Two draws of one
window cut the same clip from the same GDS, so a window is known by the box
of each layer of its clip.
"""

import argparse
import glob
import os
import sys

import klayout.db as db


def window_key(path):
    """The boxes of every layer of a clip, which two draws of one window share."""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    boxes = []
    for index in layout.layer_indexes():
        box = top.dbbox_per_layer(index)
        if not box.empty():
            info = layout.get_info(index)
            boxes.append((info.layer, info.datatype, round(box.left, 3), round(box.bottom, 3),
                          round(box.right, 3), round(box.top, 3)))
    return tuple(sorted(boxes)) or None


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("draws", nargs="+", help="drc folders of the sign-off runs")
    parser.add_argument("--windows", type=int, required=True, help="windows of the die")
    args = parser.parse_args(argv)

    seen = {}
    for folder in args.draws:
        clips = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not clips:
            print(f"FAIL  no window clips in {folder}")
            return 1
        keys = set()
        for clip in clips:
            stem = clip[:-len(".gds")]
            finished = os.path.exists(stem + ".lyrdb") and os.path.exists(stem + ".log")
            if finished:
                with open(stem + ".log", errors="replace") as stream:
                    finished = "DECK FINISHED" in stream.read()
            if not finished:
                print(f"FAIL  {clip}: the deck did not finish on this window")
                return 1
            key = window_key(clip)
            if key is None:
                print(f"FAIL  no shape inside the window of {clip}")
                return 1
            keys.add(key)
        if len(keys) != len(clips):
            print(f"FAIL  {folder}: {len(clips)} clips give only {len(keys)} distinct windows")
            return 1
        new = len(keys - set(seen))
        for key in keys:
            seen.setdefault(key, folder)
        print(f"{folder}: {len(clips)} windows, {new} not in an earlier draw")
    share = 100.0 * len(seen) / args.windows
    print(f"{len(seen)} distinct windows of {args.windows} ({share:.1f}%) in {len(args.draws)} draws")
    return 0


if __name__ == "__main__":
    sys.exit(main())
