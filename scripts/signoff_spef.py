import hashlib
import json
import os
import sys

# Prints the SPEF that a sign-off run extracted, if that run read the same DEF as the one given, and nothing else.
report_path, layout_path, spef_path = sys.argv[1:4]
if not (os.path.exists(report_path) and os.path.exists(spef_path) and os.path.exists(layout_path)):
    sys.exit(0)
with open(report_path) as report:
    inputs = json.load(report).get("inputs", {})
with open(layout_path, "rb") as layout:
    layout_hash = hashlib.sha256(layout.read()).hexdigest()
read_hashes = [value for name, value in inputs.items() if name.endswith(".def")]
if layout_hash in read_hashes:
    print(spef_path)
