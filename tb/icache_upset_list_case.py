# -----------------------------------------------------------------------------
# icache_upset_list_case.py : planted faults of the upset bench's target list
# -----------------------------------------------------------------------------
"""Writes the upset target list with one planted fault, for the list checks.

The fault is made on the line of one listed register (--name), of index i:
absent gives its path a suffix, so that the design does not hold it;
unlisted removes the line; twice gives it index i + 1, which the next target
holds too; order swaps its index with that of target i + 1.
"""

import argparse
import re
import sys
from pathlib import Path

TARGET_LINE = re.compile(r"^(`UPSET_(?:REG|SYNC|RESET)\(\s*)(\d+)(,\s*\d,\s*)([^)\s]+)(\s*\).*)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--targets", required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--case", required=True, choices=("absent", "unlisted", "twice", "order"))
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    lines = Path(arguments.targets).read_text().splitlines()
    parts = [TARGET_LINE.match(line) for line in lines]
    chosen = [number for number, match in enumerate(parts) if match and match.group(4) == arguments.name]
    if len(chosen) != 1:
        sys.exit(f"{arguments.name}: listed {len(chosen)} times in {arguments.targets}, expected once")
    line_number = chosen[0]
    index = int(parts[line_number].group(2))
    following = [number for number, match in enumerate(parts) if match and int(match.group(2)) == index + 1]
    if arguments.case in ("twice", "order") and len(following) != 1:
        sys.exit(f"{arguments.name}: no single target of index {index + 1} in {arguments.targets}")

    def with_index(number, new_index, suffix=""):
        match = parts[number]
        width = len(match.group(2))
        return f"{match.group(1)}{new_index:{width}d}{match.group(3)}{match.group(4)}{suffix}{match.group(5)}"

    if arguments.case == "absent":
        lines[line_number] = with_index(line_number, index, "_absent")
    elif arguments.case == "unlisted":
        del lines[line_number]
    elif arguments.case == "twice":
        lines[line_number] = with_index(line_number, index + 1)
    else:
        lines[line_number] = with_index(line_number, index + 1)
        lines[following[0]] = with_index(following[0], index)

    out = Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")
    print(f"upset list case {arguments.case}: {arguments.name} (index {index}), {out}")


if __name__ == "__main__":
    main()
