"""Windows of the die that sign-off's DRC runs drew, and their union.

Each argument is the output folder of one `signoff run --only drc` (with or without --seed). Sign-off
divides the die into windows of about 10 um, clips the GDS to each window that it draws and keeps the
clip as drc/windowN.gds. The report does not name the windows, so each is found from its clip's shapes. Run with $PYTHON_EXE, which has klayout."""

import argparse
import json
import math
import statistics
import sys
from pathlib import Path

import klayout.db as db

WINDOW_UM = 10.0
REACH_UM = 2.0
BOUNDARY_LAYER = (235, 0)


def fail(message):
    print(f"drc_windows: FAIL {message}")
    sys.exit(1)


def clip_box(path):
    """Median box of the clip's layers, in um.

    Supply rails and straps keep their whole length in a clip, so the median over the layers, not
    their union, gives the window."""
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cells()
    if len(top) != 1:
        fail(f"{path} has {len(top)} top cells")
    boxes = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == BOUNDARY_LAYER:
            continue
        box = db.Region(top[0].begin_shapes_rec(index)).bbox()
        if not box.empty():
            boxes.append((box.left, box.bottom, box.right, box.top))
    if not boxes:
        fail(f"{path} holds no shapes")
    return tuple(statistics.median(side) * layout.dbu for side in zip(*boxes))


def assign(clips, columns, rows, width, height):
    """Each clip to its own window, largest overlap first.

    A clip keeps whole the cells that cross its window's edges, so it reaches up to a cell's width
    beyond the window and can overlap a neighbour a little. No two clips of one run share a window."""
    pitch_x, pitch_y = width / columns, height / rows

    def overlap(box, column, row, margin):
        left, bottom, right, top = box
        x = min(right, (column + 1) * pitch_x + margin) - max(left, column * pitch_x - margin)
        y = min(top, (row + 1) * pitch_y + margin) - max(bottom, row * pitch_y - margin)
        return max(x, 0.0) * max(y, 0.0)

    # A clip over an SRAM holds only a few shapes near its window's edge, so windows within the
    # clip's reach count too, after every real overlap.
    candidates = []
    for clip, box in clips.items():
        for column in range(columns):
            for row in range(rows):
                score = (overlap(box, column, row, 0.0), overlap(box, column, row, REACH_UM))
                if score[1] > 0:
                    candidates.append((score, clip, (column, row)))
    taken, placed = set(), {}
    for _, clip, window in sorted(candidates, key=lambda item: (-item[0][0], -item[0][1])):
        if clip in placed or window in taken:
            continue
        placed[clip] = window
        taken.add(window)
    unplaced = sorted(set(clips) - set(placed))
    if unplaced:
        fail(f"no window left for {' '.join(map(str, unplaced))}")
    return placed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folders", nargs="+", type=Path, help="sign-off output folders of drc runs")
    parser.add_argument("--die", nargs=2, type=float, default=[219.333, 138.583], metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--json", type=Path, help="write the windows of each run here")
    arguments = parser.parse_args()

    columns = math.ceil(arguments.die[0] / WINDOW_UM)
    rows = math.ceil(arguments.die[1] / WINDOW_UM)
    total = columns * rows
    covered = set()
    runs = {}
    for folder in arguments.folders:
        report_path = folder / "report.json"
        if not report_path.exists():
            fail(f"{report_path} does not exist")
        report = json.loads(report_path.read_text())
        check = report.get("checks", {}).get("drc")
        if not check:
            fail(f"{report_path} has no drc check")
        violations = check.get("figures", {}).get("drc_violations", {}).get("value")
        if violations is None:
            fail(f"{report_path} gives no drc_violations")
        clips = sorted((folder / "drc").glob("window*.gds"))
        if not clips:
            fail(f"{folder / 'drc'} holds no window")
        boxes = {clip: clip_box(clip) for clip in clips}
        placed = assign(boxes, columns, rows, *arguments.die)
        windows = sorted(placed.values())
        new = set(windows) - covered
        covered |= set(windows)
        runs[str(folder)] = {"status": check["status"], "markers": violations, "windows": windows,
                             "clips": {clip.name: [placed[clip], [round(v, 3) for v in boxes[clip]]] for clip in clips}}
        print(f"drc_windows: {folder} {check['status']} markers {violations} windows {len(windows)} "
              f"new {len(new)} covered {len(covered)} of {total}")

    missing = sorted(set((c, r) for c in range(columns) for r in range(rows)) - covered)
    print(f"drc_windows: covered {len(covered)} of {total} windows; not drawn: "
          + (" ".join(f"{c},{r}" for c, r in missing) or "none"))
    if arguments.json:
        arguments.json.write_text(json.dumps({"columns": columns, "rows": rows, "runs": runs,
                                              "missing": missing}, indent=1) + "\n")
    failed = [folder for folder, run in runs.items() if run["status"] != "pass" or run["markers"] != 0]
    if failed:
        fail(f"markers or a failed check in {' '.join(failed)}")


if __name__ == "__main__":
    main()
