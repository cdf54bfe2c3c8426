#!/usr/bin/env python3
# ECO design description

import argparse
import json
import sys
from pathlib import Path

# Folders that the ECO tree holds in place of the project's
TREE_FOLDERS = ("rtl", "tb", "model", "tests")


def moved(path, tree):
    if Path(path).parts[0] in TREE_FOLDERS:
        return f"{tree}/{path}"
    return path


def main():
    parser = argparse.ArgumentParser(description="Writes a design description whose sources and cases are the ECO tree's.")
    parser.add_argument("--tree", required=True, help="tree folder, relative to the project's root")
    parser.add_argument("source", help="the project's design description")
    parser.add_argument("target", help="description to write")
    args = parser.parse_args()

    # Read the project's description
    design = json.loads(Path(args.source).read_text())
    bench = design["bench"]

    # Point the sources, the bench and its cases at the tree
    design["files"] = [moved(path, args.tree) for path in design["files"]]
    bench["files"] = [moved(path, args.tree) for path in bench["files"]]
    bench["data"] = [moved(path, args.tree) for path in bench["data"]]
    if design.get("model"):
        design["model"] = moved(design["model"], args.tree)

    # Runs start from the project's root, so each names the tree's cases
    cases = [path for path in bench["data"] if path.endswith("tests/cases")]
    if len(cases) != 1:
        print(f"error: {args.source} has no single tests/cases folder among the bench data", file=sys.stderr)
        return 1
    bench["plusargs"] = [f"{plusargs} +cases={cases[0]}" for plusargs in bench["plusargs"]]

    # Check that every moved file is there
    missing = [path for path in design["files"] + bench["files"] + bench["data"] if not Path(path).exists()]
    if missing:
        print(f"error: {args.target} would name missing files: {' '.join(missing)}", file=sys.stderr)
        return 1

    Path(args.target).parent.mkdir(parents=True, exist_ok=True)
    Path(args.target).write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco-design: wrote {args.target} with {len(design['files'])} sources and {len(bench['plusargs'])} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
