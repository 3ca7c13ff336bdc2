#!/usr/bin/env python3

import argparse
import json
import pathlib

# Sources that the copy holds; everything else (spec, macro models, flow) stays the frozen tree's.
COPIED = ("rtl/", "models/", "tb/", "tests/", "model/")


def moved(path, source):
    return f"{source}/{path}" if path.startswith(COPIED) else path


def main():
    parser = argparse.ArgumentParser(description="Writes a level's design file for the patched copy")
    parser.add_argument("design", help="the frozen level's design file")
    parser.add_argument("source", help="the patched copy, from the project's root")
    parser.add_argument("output")
    args = parser.parse_args()

    design = json.loads(pathlib.Path(args.design).read_text())
    design["files"] = [moved(path, args.source) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [moved(path, args.source) for path in bench["files"]]
    bench["data"] = [moved(path, args.source) for path in bench["data"]]
    design["model"] = moved(design["model"], args.source)

    unmoved = [path for path in design["files"] + bench["files"] if not path.startswith(args.source)]
    if unmoved:
        raise SystemExit(f"{args.design}: sources outside the copied folders: {', '.join(unmoved)}")
    pathlib.Path(args.output).write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
