"""Compares the partition's views before and after its ECO rounds: the abstract and the clock tree paths."""
# The top's flow runs on the views of the routed partition before its ECO rounds, and its ECO and
# sign-off on the final views. The two abstracts must be equal line for line (comments aside), and
# each corner's min and max clock tree path within TOLERANCE_PS, or the top's tree was balanced to
# another partition. Exit 0 when both hold, 1 when one does not, 2 when a view cannot be read.
import re
import sys
from pathlib import Path

TOLERANCE_PS = 3.0
CORNERS = ("SS", "TT", "FF")
TREE = re.compile(r"timing_type\s*:\s*(min|max)_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\(\"([-0-9.]+)\"\)")


def lef_lines(path):
    return [line.rstrip() for line in path.read_text().splitlines() if line.strip() and not line.lstrip().startswith("#")]


def tree_paths(path):
    found = dict(TREE.findall(path.read_text()))
    if set(found) != {"min", "max"}:
        raise ValueError(f"{path}: no min and max clock tree path")
    return {kind: float(value) for kind, value in found.items()}


def main(early, final):
    early, final = Path(early), Path(final)
    failed = 0
    try:
        a, b = lef_lines(early / "det_tile.lef"), lef_lines(final / "det_tile.lef")
        paths = {c: (tree_paths(early / f"det_tile_{c}.lib"), tree_paths(final / f"det_tile_{c}.lib")) for c in CORNERS}
    except (OSError, ValueError) as error:
        print(f"FAIL  unreadable view: {error}")
        print("VIEWS FAIL")
        return 2
    differing = sum(1 for x, y in zip(a, b) if x != y) + abs(len(a) - len(b))
    if differing:
        failed += 1
        first = next((i for i, (x, y) in enumerate(zip(a, b)) if x != y), min(len(a), len(b)))
        print(f"FAIL  abstract: {differing} lines differ, first at line {first + 1}")
    else:
        print(f"PASS  abstract: {len(a)} lines equal")
    for corner, (before, after) in paths.items():
        for kind in ("min", "max"):
            delta = after[kind] - before[kind]
            verdict = "PASS" if abs(delta) <= TOLERANCE_PS else "FAIL"
            failed += verdict == "FAIL"
            print(f"{verdict}  {corner} {kind} clock tree path: {before[kind]:.1f} before, {after[kind]:.1f} after "
                  f"({delta:+.1f} ps, limit {TOLERANCE_PS:.0f})")
    print("VIEWS PASS" if not failed else f"VIEWS FAIL ({failed} failed)")
    return 1 if failed else 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: views_same.py EARLY_VIEWS FINAL_VIEWS")
    sys.exit(main(sys.argv[1], sys.argv[2]))
