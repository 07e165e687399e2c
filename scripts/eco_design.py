"""Point a patched copy's design description at the copy's own files."""
import json
import sys

path, prefix = sys.argv[1], sys.argv[2].rstrip("/") + "/"


def move(value):
    if isinstance(value, str) and value.startswith(("rtl/", "tb/", "model/")):
        return prefix + value
    if isinstance(value, list):
        return [move(item) for item in value]
    if isinstance(value, dict):
        return {key: move(item) for key, item in value.items()}
    return value


with open(path) as stream:
    design = json.load(stream)
with open(path, "w") as stream:
    json.dump(move(design), stream, indent=2)
    stream.write("\n")
