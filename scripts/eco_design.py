# eco_design.py DESIGN.json SOURCE_DIR OUT.json TREE..
# The design description with every path under one of the trees pointing into SOURCE_DIR instead.
import json
import os
import sys

design, source_dir, out = sys.argv[1:4]
trees = [tree.rstrip("/") for tree in sys.argv[4:]]
if not trees:
    sys.exit("no tree to move")

moved = []


def move(value):
    if isinstance(value, dict):
        return {key: move(item) for key, item in value.items()}
    if isinstance(value, list):
        return [move(item) for item in value]
    if isinstance(value, str) and any(value == tree or value.startswith(tree + "/") for tree in trees):
        path = os.path.join(source_dir, value)
        if not os.path.exists(path):
            sys.exit(f"{path} is missing")
        moved.append(path)
        return path
    return value


described = move(json.load(open(design)))
for tree in trees:
    if not any(path.startswith(os.path.join(source_dir, tree)) for path in moved):
        sys.exit(f"{design} names nothing under {tree}/")

os.makedirs(os.path.dirname(out) or ".", exist_ok=True)
with open(out, "w") as file:
    json.dump(described, file, indent=2)
    file.write("\n")
