import argparse
import hashlib
import os
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("files", nargs="+", help="FILE:SOURCE[,SOURCE], the file relative to the folder")
    args = parser.parse_args()

    rows = []
    missing = []
    for entry in args.files:
        name, _, source = entry.partition(":")
        if not source:
            sys.exit(f"ERROR: {entry} names no source")
        path = os.path.join(args.folder, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            missing.append(f"{path} is missing or empty")
            continue
        sources = source.split(",")
        absent = [item for item in sources if not os.path.isfile(item)]
        if absent:
            missing.extend(f"{item}, a source of {name}, is missing" for item in absent)
            continue
        rows.append((name, os.path.getsize(path), sha256(path), " + ".join(os.path.realpath(item) for item in sources)))
    if missing:
        print("\n".join(f"ERROR: {line}" for line in missing))
        sys.exit(1)

    # Figures of one tree, so the manifest names the commit and whether the tree had local changes.
    commit = subprocess.run(["git", "describe", "--always", "--dirty"], capture_output=True, text=True)
    tree = commit.stdout.strip() if commit.returncode == 0 else "unknown"
    width = max(len(row[0]) for row in rows)
    lines = [f"Hand-off views in {os.path.realpath(args.folder)}, tree {tree}", "",
             f"{'File':<{width}}  {'Bytes':>11}  {'SHA-256':<64}  Source"]
    lines += [f"{name:<{width}}  {size:>11}  {digest}  {source}" for name, size, digest, source in rows]
    with open(os.path.join(args.folder, "MANIFEST.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"Written: {args.folder}/MANIFEST.txt, {len(rows)} files")


main()
