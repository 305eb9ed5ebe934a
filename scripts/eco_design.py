import argparse
import json
import os

parser = argparse.ArgumentParser()
parser.add_argument("--source", required=True, help="root of the patched copy")
parser.add_argument("--design", default="design.json", help="design file in the copy")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

with open(os.path.join(arguments.source, arguments.design)) as handle:
    design = json.load(handle)


def moved(path):
    if path.split("/")[0] in ("rtl", "tb"):
        copy = os.path.join(arguments.source, path)
        if not os.path.exists(copy):
            raise SystemExit(f"FAIL eco_design: {copy} is missing")
        return copy
    return path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
with open(arguments.output, "w") as handle:
    json.dump(design, handle, indent=1)
    handle.write("\n")
