#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drop_reset.py : RTL copy with one register's reset removed
# ----------------------------------------------------------------------------
"""Copy an RTL file without the reset assignment of one register.

The first assignment to REGISTER inside an 'if (!rst...)' branch is deleted,
so the register keeps whatever it held through the reset.
"""

import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("register")
    parser.add_argument("out")
    args = parser.parse_args()

    lines = pathlib.Path(args.source).read_text().splitlines(keepends=True)
    assignment = re.compile(rf"^\s*{re.escape(args.register)}\s*<=")
    in_reset = False
    for index, line in enumerate(lines):
        if re.search(r"\bif\s*\(\s*!\s*rst\w*\s*\)", line):
            in_reset = True
        elif re.search(r"\bend\b", line):
            in_reset = False
        elif in_reset and assignment.match(line):
            del lines[index]
            break
    else:
        sys.exit(f"{args.source}: no reset assignment of {args.register}")

    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("".join(lines))
    print(f"{out}: reset of {args.register} removed (line {index + 1} of {args.source})")


if __name__ == "__main__":
    main()
