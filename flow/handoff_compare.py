import argparse
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flat_report import GROUPS, TILES, group_of, table_rows  # noqa: E402

HEADER = ["model", "mode", "corner", "instance", "port", "direction", "setup_ps", "hold_ps"]
CHECKS = (("setup", "setup_ps"), ("hold", "hold_ps"))


def read_slack(path, model, mode, corner):
    ports = {}
    for where, row, entry in table_rows(path, HEADER):
        if (entry["model"], entry["mode"], entry["corner"]) != (model, mode, corner) \
                or entry["instance"] not in TILES or entry["direction"] not in ("input", "output"):
            raise RuntimeError(f"{where} not understood: {','.join(row)}")
        for _, key in CHECKS:
            try:
                entry[key] = float(entry[key]) if entry[key] else None
            except ValueError:
                raise RuntimeError(f"{where}: '{entry[key]}' is not a number")
        entry["group"] = group_of(entry["port"])
        key = (entry["instance"], entry["port"])
        if key in ports:
            raise RuntimeError(f"{where}: {entry['instance']}/{entry['port']} is listed twice")
        ports[key] = entry
    if not ports:
        raise RuntimeError(f"{path} lists no port")
    return ports


def read_summary(path):
    if not os.path.isfile(path):
        raise RuntimeError(f"{path} is missing")
    with open(path) as handle:
        pairs = dict(line.rstrip("\n").partition(" ")[::2] for line in handle if line.strip())
    for name in ("wns_ps", "whs_ps"):
        if name not in pairs:
            raise RuntimeError(f"{path} has no {name}")
    return pairs


def figure(value):
    return "" if value is None else f"{value:.1f}"


def compare_group(view, flat, keys, field):
    # Worst figures over the ports that both sessions time, so that each side covers the same paths.
    both = [key for key in keys if view[key][field] is not None and flat[key][field] is not None]
    result = {"view_only": sum(view[key][field] is not None and flat[key][field] is None for key in keys),
              "flat_only": sum(view[key][field] is None and flat[key][field] is not None for key in keys)}
    if not both:
        return dict(result, view=None, flat=None, view_port="", flat_port="", spread=None, spread_port="")
    late_view = min(both, key=lambda key: view[key][field])
    late_flat = min(both, key=lambda key: flat[key][field])
    spread = max(both, key=lambda key: abs(view[key][field] - flat[key][field]))
    return dict(result, view=view[late_view][field], flat=flat[late_flat][field], view_port=late_view[1],
                flat_port=late_flat[1], spread=view[spread][field] - flat[spread][field], spread_port=spread[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--runs", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    args = parser.parse_args()

    # RUNS
    rows = []
    one_sided = {}
    sessions = []
    for mode in args.modes:
        for corner in args.corners:
            folder = {model: os.path.join(args.runs, f"{model}_{mode}_{corner}") for model in ("view", "flat")}
            view = read_slack(os.path.join(folder["view"], "port_slack.csv"), "view", mode, corner)
            flat = read_slack(os.path.join(folder["flat"], "port_slack.csv"), "flat", mode, corner)
            sessions.append((mode, corner, read_summary(os.path.join(folder["view"], "summary.txt")),
                             read_summary(os.path.join(folder["flat"], "summary.txt"))))
            if set(view) != set(flat):
                extra = sorted(set(view) ^ set(flat))[:5]
                raise RuntimeError(f"{mode} {corner}: the view and flat sessions list different ports, "
                                   f"for example {' '.join('/'.join(key) for key in extra)}")
            for key in view:
                for check, field in CHECKS:
                    if (view[key][field] is None) != (flat[key][field] is None):
                        side = "view" if flat[key][field] is None else "flat"
                        bus = (mode, corner, check, side, re.sub(r"\[\d+\]$", "[*]", key[1]))
                        one_sided.setdefault(bus, set()).add(key)

            # WORST PER GROUP AND INSTANCE
            for group, _ in GROUPS:
                for tile in TILES:
                    keys = [key for key in view if key[0] == tile and view[key]["group"] == group]
                    if not keys:
                        continue
                    row = {"mode": mode, "corner": corner, "group": group, "instance": tile, "ports": len(keys)}
                    for check, field in CHECKS:
                        found = compare_group(view, flat, keys, field)
                        row[f"view_{check}_ps"] = figure(found["view"])
                        row[f"flat_{check}_ps"] = figure(found["flat"])
                        row[f"difference_{check}_ps"] = figure(found["view"] - found["flat"]) \
                            if found["view"] is not None else ""
                        row[f"view_{check}_port"] = found["view_port"]
                        row[f"flat_{check}_port"] = found["flat_port"]
                        row[f"largest_port_difference_{check}_ps"] = figure(found["spread"])
                        row[f"largest_port_difference_{check}_port"] = found["spread_port"]
                        row[f"view_only_{check}"] = found["view_only"]
                        row[f"flat_only_{check}"] = found["flat_only"]
                    rows.append(row)

    # TABLE
    os.makedirs(args.runs, exist_ok=True)
    fields = ["mode", "corner", "group", "instance", "ports"]
    for check, _ in CHECKS:
        fields += [f"view_{check}_ps", f"flat_{check}_ps", f"difference_{check}_ps", f"view_{check}_port",
                   f"flat_{check}_port", f"largest_port_difference_{check}_ps",
                   f"largest_port_difference_{check}_port", f"view_only_{check}", f"flat_only_{check}"]
    with open(os.path.join(args.runs, "compare.csv"), "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=fields)
        writer.writeheader()
        writer.writerows(rows)

    # EXCERPT
    def cell(row, check):
        if not row[f"view_{check}_ps"]:
            return "not timed in both"
        text = f"{row[f'view_{check}_ps']} / {row[f'flat_{check}_ps']} ({row[f'difference_{check}_ps']})"
        if row[f"view_only_{check}"] or row[f"flat_only_{check}"]:
            text += " *"
        return text

    lines = [".. Generated by flow/handoff_compare.py from the top on the partition's views and from flat timing,",
             "   both on the same routed databases.", ""]
    for mode in args.modes:
        columns = ["Group", "Instance"] + [f"{check.capitalize()}, {corner}" for check, _ in CHECKS
                                           for corner in args.corners]
        lines += [f".. list-table:: Mode ``{mode}``, worst slack through the partition ports in ps: view / flat "
                  "(view less flat)",
                  "   :header-rows: 1", ""]
        lines.append(f"   * - {columns[0]}")
        lines.extend(f"     - {column}" for column in columns[1:])
        for group, _ in GROUPS:
            for tile, place in TILES.items():
                found = {row["corner"]: row for row in rows
                         if row["mode"] == mode and row["group"] == group and row["instance"] == tile}
                if not found:
                    continue
                cells = [group, f"``{tile}`` ({place})"] + [cell(found[corner], check) for check, _ in CHECKS
                                                            for corner in args.corners]
                lines.append(f"   * - {cells[0]}")
                lines.extend(f"     - {text}" for text in cells[1:])
        lines.append("")
        marked = sorted({(side, bus) for (run_mode, _, _, side, bus) in one_sided if run_mode == mode})
        if marked:
            lines += ["Figures marked * leave out the ports that one session does not time: "
                      + ", ".join(f"``{bus}`` ({side} only)" for side, bus in marked) + ".", ""]
    with open(os.path.join(args.runs, "compare.rst"), "w") as handle:
        handle.write("\n".join(lines))

    # SUMMARY
    print(f"{'Mode':<6}{'Corner':<7}{'WNS view':>10}{'flat':>8}{'Hold view':>11}{'flat':>8}")
    for mode, corner, view, flat in sessions:
        print(f"{mode:<6}{corner:<7}{view['wns_ps']:>10}{flat['wns_ps']:>8}{view['whs_ps']:>11}{flat['whs_ps']:>8}")
    print()
    print(f"{'Mode':<6}{'Corner':<7}{'Group':<16}{'Instance':<9}{'Setup view':>11}{'flat':>8}{'diff':>7}"
          f"{'Hold view':>11}{'flat':>8}{'diff':>7}")
    for row in rows:
        print(f"{row['mode']:<6}{row['corner']:<7}{row['group']:<16}{row['instance']:<9}"
              f"{row['view_setup_ps']:>11}{row['flat_setup_ps']:>8}{row['difference_setup_ps']:>7}"
              f"{row['view_hold_ps']:>11}{row['flat_hold_ps']:>8}{row['difference_hold_ps']:>7}")
    for check, _ in CHECKS:
        values = [row for row in rows if row[f"largest_port_difference_{check}_ps"]]
        if values:
            row = max(values, key=lambda row: abs(float(row[f"largest_port_difference_{check}_ps"])))
            print(f"Largest {check} difference at one port: {row[f'largest_port_difference_{check}_ps']} ps, "
                  f"{row['instance']}/{row[f'largest_port_difference_{check}_port']} ({row['mode']} {row['corner']})")
    print(f"Ports timed in one session only, left out of the worst figures: "
          f"{sum(len(keys) for keys in one_sided.values())}")
    for (mode, corner, check, side, bus), keys in sorted(one_sided.items()):
        print(f"  {mode:<6}{corner:<4}{check:<6}{bus} on {len({key[0] for key in keys})} instances, "
              f"{len(keys)} pins, {side} only")
    print(f"Written: {args.runs}/compare.csv, {args.runs}/compare.rst")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except RuntimeError as error:
        print(f"ERROR: {error}")
        sys.exit(1)
