# ============================================================================
# design_file.py : design file of the patched copy
# ============================================================================
"""Print the design file of a patched copy with its sources led to the copy.

The specification stays the project's own, which describes the patched
design.

    design_file.py DESIGN_JSON COPY_FOLDER    the design file for the sign-off
    design_file.py --files DESIGN_JSON        the RTL list, as written
"""

import json
import sys

# ----------------------------------------------------------------------------
# Paths of the design file
# ----------------------------------------------------------------------------
PATH_LISTS = [("files",), ("inc",), ("bench", "files"), ("bench", "inc"), ("bench", "data")]
PATH_KEYS = ["model"]


def lead(design, folder):
    for keys in PATH_LISTS:
        holder = design
        for key in keys[:-1]:
            holder = holder.get(key, {})
        if keys[-1] in holder:
            holder[keys[-1]] = [f"{folder}/{path}" for path in holder[keys[-1]]]
    for key in PATH_KEYS:
        if design.get(key):
            design[key] = f"{folder}/{design[key]}"
    return design


def main(arguments):
    if arguments[:1] == ["--files"] and len(arguments) == 2:
        print(" ".join(json.load(open(arguments[1]))["files"]))
        return 0
    if len(arguments) != 2:
        sys.exit(__doc__)
    design = lead(json.load(open(arguments[0])), arguments[1].rstrip("/"))
    print(json.dumps(design, indent=2))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
