"""Smallest spacing on M2 and M3 over a whole GDS, whatever the edges' lengths.

Usage: check_metal_space.py GDS TOPCELL OUTDIR [--inside CELL] [--router-report FILE] [--threads N]

The kit's design rule manual asks for at least 18 nm between two edges of M2
(and of M3) when both are longer than 36 nm, and for more (25 to 31 nm tip to
side and tip to tip, 20 nm corner to corner) when one is shorter. Any gap
under 18 nm therefore breaks a spacing rule, at any edge lengths. This check
measures every gap under 18 nm between two edges of the drawn layer (M2 20/0,
M3 30/0) in the whole layout, with the Euclidean metric, so that line ends
and corners count, and notches inside one polygon too. It reads the layout
hierarchically, and each marker is counted once for every placement; the
two pairs of edges around one corner gap make one marker.

It writes OUTDIR/metal_space.txt (counts, smallest gap, and the first markers
of each layer with their centres in um), OUTDIR/metal_space.tsv (every
marker) and OUTDIR/metal_space.lyrdb (markers for the layout viewer). With
--inside CELL, each marker is also counted as inside or outside the
placements of CELL in TOPCELL. With --router-report, the detailed router's
violation report of the same layout, each marker is also counted as on a
router violation of its layer (its centre within 50 nm of one) or not: the
second kind is a gap that the router took for clean.

Exit 0: no gap under 18 nm. Exit 1: gaps. Exit 2: the check cannot run (no
file, another top cell, an empty layer).
"""

import argparse
import collections
import os
import re
import sys
import time

import klayout.db as db
import klayout.rdb as rdb

LAYERS = (("M2", 20, 0), ("M3", 30, 0))
MIN_SPACE_NM = 18
SHOWN = 20
NEAR_UM = 0.05


def cannot_run(message):
    print(f"FAIL metal_space: cannot run: {message}")
    sys.exit(2)


def router_markers(path):
    """Router violation boxes by layer, in a grid of 1 um buckets, grown by NEAR_UM."""
    if not os.path.isfile(path):
        cannot_run(f"no file {path}")
    grid = collections.defaultdict(list)
    found = 0
    pattern = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) "
                         r"on Layer (\S+)")
    with open(path) as report:
        for line in report:
            if "bbox" not in line:
                continue
            match = pattern.search(line)
            if not match:
                cannot_run(f"cannot read '{line.strip()}' in {path}")
            x1, y1, x2, y2 = (float(value) for value in match.groups()[:4])
            box = (x1 - NEAR_UM, y1 - NEAR_UM, x2 + NEAR_UM, y2 + NEAR_UM)
            for gx in range(int(box[0]), int(box[2]) + 1):
                for gy in range(int(box[1]), int(box[3]) + 1):
                    grid[(match.group(5), gx, gy)].append(box)
            found += 1
    return grid, found


def on_marker(grid, layer, x, y):
    return any(box[0] <= x <= box[2] and box[1] <= y <= box[3]
               for box in grid.get((layer, int(x), int(y)), ()))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("topcell")
    parser.add_argument("outdir")
    parser.add_argument("--inside", default="")
    parser.add_argument("--router-report", default="")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        cannot_run(f"no file {args.gds}")
    os.makedirs(args.outdir, exist_ok=True)

    start = time.time()
    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    top = layout.cell(args.topcell)
    if top is None or args.topcell not in tops:
        cannot_run(f"{args.gds} has top cells {tops}, not {args.topcell}")
    dbu_nm = layout.dbu * 1000.0
    limit = round(MIN_SPACE_NM / dbu_nm)

    # placements of the --inside cell, in the top's coordinates
    boxes = []
    if args.inside:
        inner = layout.cell(args.inside)
        if inner is None:
            cannot_run(f"no cell {args.inside} in {args.gds}")
        for inst in top.each_inst():
            if inst.cell_index == inner.cell_index():
                boxes.append(inst.bbox())
        if not boxes:
            cannot_run(f"{args.topcell} places no {args.inside}")

    grid, router_count = router_markers(args.router_report) if args.router_report else (None, 0)

    store = db.DeepShapeStore()
    store.threads = args.threads
    report = rdb.ReportDatabase("metal_space")
    report.top_cell_name = args.topcell
    report_cell = report.create_cell(args.topcell)
    rows = []
    summary = []
    total = 0
    for name, number, datatype in LAYERS:
        index = layout.find_layer(number, datatype)
        if index is None:
            cannot_run(f"no layer {number}/{datatype} ({name}) in {args.gds}")
        region = db.Region(top.begin_shapes_rec(index), store)
        if region.is_empty():
            cannot_run(f"layer {number}/{datatype} ({name}) is empty under {args.topcell}")
        pairs = region.space_check(limit, False, db.Region.Euclidian)
        flat = pairs.dup()
        flat.flatten()
        category = report.create_category(f"{name}.space")
        category.description = f"{name} edges closer than {MIN_SPACE_NM} nm, any edge lengths"
        count = 0
        inside = 0
        on_router = 0
        smallest = None
        seen = set()
        for pair in flat.each():
            # a corner gap comes as two pairs of edges around one centre
            key = (pair.bbox().center().x, pair.bbox().center().y, pair.distance())
            if key in seen:
                continue
            seen.add(key)
            count += 1
            gap_nm = pair.distance() * dbu_nm
            smallest = gap_nm if smallest is None else min(smallest, gap_nm)
            centre = pair.bbox().center()
            if any(box.contains(centre) for box in boxes):
                inside += 1
            if grid is not None and on_marker(grid, name, centre.x * layout.dbu, centre.y * layout.dbu):
                on_router += 1
            rows.append((name, centre.x * layout.dbu, centre.y * layout.dbu, gap_nm,
                         pair.first.length() * dbu_nm, pair.second.length() * dbu_nm))
            item = report.create_item(report_cell.rdb_id(), category.rdb_id())
            item.add_value(rdb.RdbItemValue(pair.to_dtype(layout.dbu)))
        total += count
        summary.append((name, count, inside, on_router, smallest))

    rows.sort()
    with open(os.path.join(args.outdir, "metal_space.tsv"), "w") as out:
        out.write("layer\tx_um\ty_um\tgap_nm\tedge1_nm\tedge2_nm\n")
        for name, x, y, gap, first, second in rows:
            out.write(f"{name}\t{x:.3f}\t{y:.3f}\t{gap:.1f}\t{first:.1f}\t{second:.1f}\n")
    report.save(os.path.join(args.outdir, "metal_space.lyrdb"))

    lines = [f"metal_space {args.gds} top {args.topcell}, gaps under {MIN_SPACE_NM} nm "
             f"(Euclidean, any edge lengths), {time.time() - start:.0f} s"]
    if grid is not None:
        lines.append(f"router report {args.router_report}: {router_count} violations")
    for name, count, inside, on_router, smallest in summary:
        where = f", {inside} inside {args.inside}, {count - inside} outside" if args.inside else ""
        if grid is not None:
            where += f", {on_router} on a router violation, {count - on_router} on none"
        least = f", smallest {smallest:.1f} nm" if smallest is not None else ""
        lines.append(f"layer {name} {count}{where}{least}")
        for row in [r for r in rows if r[0] == name][:SHOWN]:
            lines.append(f"  {name} at ({row[1]:.3f}, {row[2]:.3f}) um: {row[3]:.1f} nm, "
                         f"edges {row[4]:.1f} and {row[5]:.1f} nm")
    lines.append(f"metal_space_total {total}")
    lines.append(("PASS" if total == 0 else "FAIL") + f" metal_space: {total} gaps under {MIN_SPACE_NM} nm")
    text = "\n".join(lines) + "\n"
    with open(os.path.join(args.outdir, "metal_space.txt"), "w") as out:
        out.write(text)
    sys.stdout.write(text)
    sys.exit(0 if total == 0 else 1)


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except BaseException as error:  # a crash is never a pass nor a count
        cannot_run(f"{type(error).__name__}: {error}")
