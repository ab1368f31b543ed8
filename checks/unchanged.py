#!/usr/bin/env python3
import filecmp
import json
import os
import sys

# A level whose every source in the revised copy equals the base's has no functional change, and its
# revised database is the base's. Sources are build/rev2/rtl/NAME against rtl/NAME.
REVISED = "build/rev2/"


def compare(design):
    with open(design) as text:
        files = json.load(text)["files"]
    if not files:
        return ["no source files"]
    differences = []
    for path in files:
        if not path.startswith(REVISED):
            differences.append(f"{path} is not in {REVISED}")
            continue
        base = path[len(REVISED):]
        if not os.path.isfile(path) or not os.path.isfile(base):
            differences.append(f"{path} or {base} does not exist")
        elif not filecmp.cmp(path, base, shallow=False):
            differences.append(f"{path} differs from {base}")
    return differences


def main():
    expect_change = "--expect-change" in sys.argv[1:]
    designs = [argument for argument in sys.argv[1:] if not argument.startswith("--")]
    if len(designs) != 1:
        sys.exit("usage: unchanged.py DESIGN.json [--expect-change]")
    try:
        differences = compare(designs[0])
    except (OSError, ValueError, KeyError) as error:
        print(f"check unchanged: FAIL could not run: {error}")
        sys.exit(1)
    name = os.path.basename(designs[0])
    if expect_change:
        passed = bool(differences)
        print(f"case unchanged {name}: {'fails as expected' if passed else 'NOT AS EXPECTED'}, "
              f"{len(differences)} sources differ")
    else:
        passed = not differences
        print(f"check unchanged {name}: {'PASS' if passed else 'FAIL'}, "
              f"{len(differences)} of its sources differ from the base")
        for line in differences:
            print(f"  {line}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
