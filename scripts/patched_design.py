import json
import sys

# The patched copy's design file: the same design with its RTL, model and bench read from the copy.
source, copy = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(source))


def moved(path):
    if path.startswith("rtl/") or path.startswith("tb/"):
        return f"{copy}/{path}"
    return path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
json.dump(design, sys.stdout, indent=2)
print()
