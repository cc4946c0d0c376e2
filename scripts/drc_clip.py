"""The flow's KLayout DRC deck on chosen windows of a GDS, as an own check beside sign-off.

Sign-off's drc check draws a sample of the die's windows of about 10 um. This script runs the
platform's deck (platforms/asap7/drc/asap7.lydrc of the flow) on windows that no draw reached: it
clips the GDS to each window with a margin, runs the deck on the clip, and counts each marker that
touches the window itself. Markers in the margin come from the cut and are listed but not counted.
With --before, the same windows of an earlier GDS are run too, and a marker counts only when the
earlier GDS has no marker of that rule at that place, so that rules that stock cells break in this
deck do not hide a change. It is no sign-off: sign-off's drc check alone judges the layout.

Run with $PYTHON_EXE, which has klayout. It fails on a missing tool, deck or report, a deck that
stops or times out, an empty clip, and on any counted marker."""

import argparse
import json
import math
import os
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb

WINDOW_UM = 10.0
MARGIN_UM = 2.0
REACH_UM = 0.2
TIMEOUT_S = 1800


def fail(message):
    print(f"drc_clip: FAIL {message}")
    sys.exit(1)


def window_box(column, row, columns, rows, width, height):
    pitch_x, pitch_y = width / columns, height / rows
    return db.DBox(column * pitch_x, row * pitch_y, (column + 1) * pitch_x, (row + 1) * pitch_y)


def clip(gds, boxes, folder, tag):
    """One clip file a window, in folder, named tag_C_R.gds."""
    layout = db.Layout()
    layout.read(str(gds))
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{gds} has {len(tops)} top cells")
    top = tops[0]
    paths = {}
    for window, box in boxes.items():
        outer = box.enlarged(MARGIN_UM, MARGIN_UM)
        index = layout.clip(top.cell_index(), outer)
        cell = layout.cell(index)
        cell.name = f"{top.name}_{window[0]}_{window[1]}"
        if cell.dbbox().empty():
            fail(f"the clip of window {window[0]},{window[1]} of {gds} holds no shapes")
        path = folder / f"{tag}_{window[0]}_{window[1]}.gds"
        options = db.SaveLayoutOptions()
        options.add_cell(index)
        layout.write(str(path), options)
        paths[window] = path
    return paths


def markers(report_path):
    """(rule, box) of every item in a KLayout report database, boxes in um in the top cell.

    The deck runs hierarchically, so it reports a marker inside a cell in that cell's coordinates,
    with the cell's placements as references. Each placement gives a marker of its own."""
    if not report_path.exists():
        fail(f"{report_path} does not exist")
    database = rdb.ReportDatabase("")
    database.load(str(report_path))
    cells = {cell.rdb_id(): cell for cell in database.each_cell()}
    tops = [cell_id for cell_id, cell in cells.items() if cell.name() == database.top_cell_name and not cell.variant()]
    if len(tops) != 1:
        fail(f"{report_path}: {len(tops)} cells are named as the top cell {database.top_cell_name}")
    placed = {}

    def placements(cell_id, depth=0):
        if cell_id == tops[0]:
            return [db.DCplxTrans()]
        if cell_id in placed:
            return placed[cell_id]
        if depth > 50 or cell_id not in cells:
            fail(f"{report_path}: cell {cell_id} does not lead to the top cell")
        found = []
        for reference in cells[cell_id].each_reference():
            found += [above * reference.trans for above in placements(reference.parent_cell_id, depth + 1)]
        if not found:
            fail(f"{report_path}: cell {cells[cell_id].name()} holds markers and has no placement")
        placed[cell_id] = found
        return found

    found = []
    for category in database.each_category():
        for item in database.each_item_per_category(category.rdb_id()):
            boxes = []
            for value in item.each_value():
                for kind in ("box", "polygon", "edge", "edge_pair", "path"):
                    if getattr(value, f"is_{kind}")():
                        boxes.append(getattr(value, kind)().bbox())
                        break
                else:
                    if not value.is_string() and not value.is_float():
                        fail(f"{report_path}: an item of {category.name()} has a value of a kind not read")
            if not boxes:
                fail(f"{report_path}: an item of {category.name()} has no shape")
            union = boxes[0]
            for box in boxes[1:]:
                union = union + box
            for trans in placements(item.cell_id()):
                found.append((category.name(), union.transformed(trans)))
    return found


def run_deck(deck, gds, report_path, log_path):
    command = ["klayout", "-b", "-zz", "-rd", f"in_gds={gds.resolve()}", "-rd", f"report_file={report_path.resolve()}",
               "-r", str(deck)]
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=TIMEOUT_S)
    except FileNotFoundError:
        fail("klayout is not on the path")
    except subprocess.TimeoutExpired:
        fail(f"the deck did not end within {TIMEOUT_S} s on {gds}")
    if result.returncode != 0:
        fail(f"the deck stopped with status {result.returncode} on {gds} (see {log_path})")


def judge(deck, gds, boxes, folder, tag, jobs, reuse=False):
    """Markers a window: (inside, margin) lists of (rule, box)."""
    paths = clip(gds, boxes, folder, tag)

    def one(window):
        path = paths[window]
        report_path = path.with_suffix(".lyrdb")
        if not (reuse and report_path.exists()):
            run_deck(deck, path, report_path, path.with_suffix(".log"))
        inside, margin = [], []
        for rule, box in markers(report_path):
            (inside if box.overlaps(boxes[window]) or boxes[window].contains(box.center()) else margin).append((rule, box))
        return window, (inside, margin)

    with ThreadPoolExecutor(max_workers=jobs) as pool:
        return dict(pool.map(one, sorted(paths)))


def changed(after_path, before_path):
    """Where two clips differ, over every layer, in um: the union of their XOR."""
    layouts = []
    for path in (after_path, before_path):
        layout = db.Layout()
        layout.read(str(path))
        if len(layout.top_cells()) != 1:
            fail(f"{path} has {len(layout.top_cells())} top cells")
        layouts.append(layout)
    after, before = layouts
    if abs(after.dbu - before.dbu) > 1e-12:
        fail(f"{after_path} and {before_path} have different database units")
    infos = {after.get_info(index).to_s() for index in after.layer_indexes()}
    infos |= {before.get_info(index).to_s() for index in before.layer_indexes()}
    region = db.Region()
    for text in sorted(infos):
        shapes = []
        for layout in layouts:
            index = layout.find_layer(db.LayerInfo.from_string(text))
            top = layout.top_cells()[0]
            shapes.append(db.Region(top.begin_shapes_rec(index)) if index is not None else db.Region())
        region += shapes[0] ^ shapes[1]
    return region.merged(), after.dbu


def near(marker, region, dbu, reach):
    box = marker.enlarged(reach, reach)
    probe = db.Region(db.Box(round(box.left / dbu), round(box.bottom / dbu), round(box.right / dbu), round(box.top / dbu)))
    return not (probe & region).is_empty()


def same_place(marker, others, tolerance=0.01):
    rule, box = marker
    return any(rule == other_rule and box.enlarged(tolerance, tolerance).contains(other.center())
               for other_rule, other in others)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", type=Path, required=True)
    parser.add_argument("--before", type=Path, help="an earlier GDS of the same die")
    parser.add_argument("--window", action="append", default=[], metavar="COLUMN,ROW")
    parser.add_argument("--undrawn", type=Path, help="every window that scripts/drc_windows.py --json lists as not drawn")
    parser.add_argument("--all", action="store_true", help="every window of the die")
    parser.add_argument("--json", type=Path, help="write each window's markers here")
    parser.add_argument("--reuse", action="store_true",
                        help="keep deck reports already in --out from a run on the same GDS files")
    parser.add_argument("-j", "--jobs", type=int, default=1, help="deck runs side by side")
    parser.add_argument("--die", nargs=2, type=float, default=[219.333, 138.583], metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set")
    deck = Path(flow_home) / "platforms" / "asap7" / "drc" / "asap7.lydrc"
    if not deck.exists():
        fail(f"{deck} does not exist")
    for gds in (arguments.gds, arguments.before):
        if gds is not None and not gds.exists():
            fail(f"{gds} does not exist")

    columns = math.ceil(arguments.die[0] / WINDOW_UM)
    rows = math.ceil(arguments.die[1] / WINDOW_UM)
    boxes = {}
    windows = list(arguments.window)
    if arguments.undrawn:
        if not arguments.undrawn.exists():
            fail(f"{arguments.undrawn} does not exist")
        drawn = json.loads(arguments.undrawn.read_text())
        if "missing" not in drawn or (drawn.get("columns"), drawn.get("rows")) != (columns, rows):
            fail(f"{arguments.undrawn} lists no undrawn windows of a {columns} x {rows} die")
        windows += [f"{column},{row}" for column, row in drawn["missing"]]
    if arguments.all:
        windows += [f"{column},{row}" for column in range(columns) for row in range(rows)]
    windows = list(dict.fromkeys(windows))
    if not windows:
        fail("no window given")
    for text in windows:
        try:
            column, row = (int(part) for part in text.split(","))
        except ValueError:
            fail(f"window {text} is not COLUMN,ROW")
        if not (0 <= column < columns and 0 <= row < rows):
            fail(f"window {text} lies outside the {columns} x {rows} windows of the die")
        boxes[(column, row)] = window_box(column, row, columns, rows, *arguments.die)

    arguments.out.mkdir(parents=True, exist_ok=True)
    start = time.time()
    after = judge(deck, arguments.gds, boxes, arguments.out, "after", arguments.jobs, arguments.reuse)
    before = judge(deck, arguments.before, boxes, arguments.out, "before", arguments.jobs, arguments.reuse) if arguments.before else None
    print(f"drc_clip: {len(boxes)} window(s) of {arguments.gds}" + (f" and of {arguments.before}" if before else "")
          + f" in {time.time() - start:.0f} s at {arguments.jobs} job(s)")
    rules = {}

    counted = 0
    windows_changed = 0
    record = {}
    for window in sorted(boxes):
        inside, margin = after[window]
        earlier = before[window][0] + before[window][1] if before else []
        # The deck reports hierarchically, and the same marker can come out in another cell and shape
        # when the hierarchy of the two files differs. So a marker is new only when the earlier GDS
        # has none of its rule at its place and the layout differs within REACH_UM of it.
        unmatched = [marker for marker in inside if not same_place(marker, earlier)]
        region, dbu = (changed(arguments.out / f"after_{window[0]}_{window[1]}.gds",
                               arguments.out / f"before_{window[0]}_{window[1]}.gds") if before else (None, None))
        new = [marker for marker in unmatched if region is None or near(marker[1], region, dbu, REACH_UM)]
        differs = bool(region is not None and not region.is_empty())
        windows_changed += differs
        counted += len(new)
        record[f"{window[0]},{window[1]}"] = {
            "box": [boxes[window].left, boxes[window].bottom, boxes[window].right, boxes[window].top],
            "inside": [[rule, marker.left, marker.bottom, marker.right, marker.top, (rule, marker) in new]
                       for rule, marker in inside],
            "margin": len(margin),
            "earlier_inside": len(before[window][0]) if before else None,
            "layout_differs": differs if before else None,
            "unmatched": len(unmatched) if before else None}
        box = boxes[window]
        line = (f"drc_clip: window {window[0]},{window[1]} ({box.left:.2f} {box.bottom:.2f} {box.right:.2f} {box.top:.2f} um)"
                f" markers {len(inside)} in the window, {len(margin)} in the margin")
        if before:
            line += (f", {len(before[window][0])} in the window of the earlier GDS;"
                     f" layout {'differs' if differs else 'equal'}; unmatched {len(unmatched)}, new {len(new)}")
        print(line)
        for rule, marker in inside:
            rules.setdefault(rule, [0, 0])[0 if (rule, marker) in new else 1] += 1
            tag = "new" if (rule, marker) in new else ("not new" if before else "no earlier GDS")
            print(f"drc_clip:   {rule} at {marker.left:.3f} {marker.bottom:.3f} {marker.right:.3f} {marker.top:.3f} ({tag})")
    for rule, (fresh, earlier) in sorted(rules.items()):
        print(f"drc_clip: rule {rule}: {fresh} new, {earlier} not new")
    if before:
        print(f"drc_clip: the layout differs from the earlier GDS in {windows_changed} of {len(boxes)} window(s)")
    if arguments.json:
        arguments.json.write_text(json.dumps({"gds": str(arguments.gds), "before": str(arguments.before) if before else None,
                                              "windows": record}, indent=0) + "\n")
    if counted:
        fail(f"{counted} marker(s) counted in {len(boxes)} window(s)")
    print(f"drc_clip: PASS {len(boxes)} window(s), no marker counted")


if __name__ == "__main__":
    main()
