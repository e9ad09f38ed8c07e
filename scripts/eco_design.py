#!/usr/bin/env python3
"""Write the design description of the patched copy, with its RTL and bench paths."""
import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--copy", required=True, help="folder that holds the patched rtl/, tb/ and model/")
parser.add_argument("--bench-run", action="append", default=[], help="plusargs of a run to add")
parser.add_argument("--out", required=True)
args = parser.parse_args()

design = json.load(open(args.design))


def moved(path):
    if path.startswith(("rtl/", "tb/", "model/")):
        return f"{args.copy}/{path}"
    return path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
design["bench"]["plusargs"] += args.bench_run

with open(args.out, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
