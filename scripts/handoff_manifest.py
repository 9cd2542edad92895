#!/usr/bin/env python3
"""Write the manifest of a revision's hand-off views that are too large to commit."""
import argparse
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--run", action="append", default=[], help="LEVEL=RUN, the run record that made a level's views")
    parser.add_argument("--output", required=True)
    parser.add_argument("files", nargs="+")
    arguments = parser.parse_args()

    runs = dict(entry.split("=", 1) for entry in arguments.run)
    lines = [
        f"# hand-off views of the {arguments.revision} revision, written by scripts/handoff_manifest.py (make handoff)",
        "# file  bytes  run",
    ]
    for name in arguments.files:
        path = os.path.join(arguments.folder, name)
        if not os.path.isfile(path):
            print(f"FAIL handoff manifest: no {path}", file=sys.stderr)
            return 1
        level = name.split(".")[0].split("_")[0] + "_" + name.split(".")[0].split("_")[1]
        if level not in runs:
            print(f"FAIL handoff manifest: no run named for {level}", file=sys.stderr)
            return 1
        lines.append(f"{name}  {os.path.getsize(path)}  {runs[level]}")
    with open(arguments.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"handoff manifest: {len(arguments.files)} files in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
