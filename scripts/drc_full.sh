#!/usr/bin/env bash
set -euo pipefail

[[ $# -ge 2 ]] || { echo "usage: $0 GDS OUTDIR [all|routing|SECTION] [THREADS]" >&2; exit 2; }
[[ -f $1 ]] || { echo "no GDS at $1" >&2; exit 2; }
gds=$(realpath "$1")
scope=${3:-all}
threads=${4:-4}
[[ -n ${FLOW_HOME:-} ]] || { echo "FLOW_HOME is not set" >&2; exit 2; }
deck=$FLOW_HOME/platforms/asap7/drc/asap7.lydrc
python=${PYTHON_EXE:-python3}
[[ -f $deck ]] || { echo "no deck at $deck" >&2; exit 2; }
mkdir -p "$2"
out=$(realpath "$2")

# run-time copy of the deck
# The deck fixes its own thread count, which would exceed the share of the machine given to DRC.
# The routing scope leaves out the sections from WELL to V0, which only the kit's cells draw. Over
# a whole engine those took more than 50 minutes without reaching the metal rules. A section name
# (M4, V4 and so on) keeps that section alone.
sed -e "s/^threads([0-9]*)/threads($threads)/" "$deck" > "$out/deck.lydrc"
if [[ $scope != all ]]; then
  awk -v scope="$scope" '
    /^###   WELL/ { rules = 1 }
    /^if OFFGRID/ { rules = 0 }
    rules && /^### / { section = $2; sub(/\r$/, "", section); if (section == "M1") metal = 1 }
    !rules { print; next }
    scope == "routing" && metal { print; next }
    scope == section { print; kept++ }
    END { if (scope != "routing" && !kept) exit 1 }
  ' "$out/deck.lydrc" > "$out/deck.cut" || { echo "the deck has no section $scope" >&2; exit 2; }
  mv "$out/deck.cut" "$out/deck.lydrc"
fi
grep -q '\.output(' "$out/deck.lydrc" || { echo "no rule left in the deck" >&2; exit 2; }

# whole layout, no windows
rm -f "$out/markers.lyrdb"
start=$(date +%s)
klayout -b -r "$out/deck.lydrc" -rd in_gds="$gds" -rd report_file="$out/markers.lyrdb" > "$out/drc.log" 2>&1 \
  || { tail -20 "$out/drc.log" >&2; exit 2; }
[[ -s $out/markers.lyrdb ]] || { echo "the deck wrote no report" >&2; exit 2; }
echo "deck ($scope rules) ran in $(( $(date +%s) - start )) s on $gds"

# markers by rule, and a listing with their places
"$python" - "$out/markers.lyrdb" "$out/markers.txt" <<'PYTHON'
import sys


def read_markers(path):
    import klayout.db  # noqa: F401  the report's shapes need their classes bound
    import klayout.rdb as rdb

    database = rdb.ReportDatabase("")
    database.load(path)
    markers = []
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name()
        box = None
        for value in item.each_value():
            if value.is_box():
                shape = value.box()
            elif value.is_edge():
                shape = value.edge()
            elif value.is_edge_pair():
                shape = value.edge_pair()
            elif value.is_polygon():
                shape = value.polygon()
            else:
                continue
            box = shape.bbox() if box is None else box + shape.bbox()
        markers.append((rule, box))
    return markers


try:
    markers = read_markers(sys.argv[1])
except Exception as error:
    print(f"report unreadable: {error}", file=sys.stderr)
    sys.exit(2)

counts = {}
rows = []
for rule, box in markers:
    counts[rule] = counts.get(rule, 0) + 1
    if box is not None:
        center = box.center()
        rows.append(f"{rule}\t{center.x:.3f}\t{center.y:.3f}\t{box.width():.3f}\t{box.height():.3f}")

with open(sys.argv[2], "w") as listing:
    listing.write("rule\tx_um\ty_um\twidth_um\theight_um\n")
    listing.writelines(row + "\n" for row in sorted(rows))
for rule in sorted(counts):
    print(f"{rule:24s} {counts[rule]}")
print(f"markers: {len(markers)}")
sys.exit(1 if markers else 0)
PYTHON
