#!/usr/bin/env python3
"""Copy an RTL file with exact text replacements, each of which must occur exactly once.

    edit_rtl.py SOURCE OUTPUT OLD NEW [OLD NEW ...]
"""
import sys
from pathlib import Path


def main():
    if len(sys.argv) < 5 or len(sys.argv) % 2 != 1:
        sys.exit(__doc__)
    source = Path(sys.argv[1])
    output = Path(sys.argv[2])
    text = source.read_text()
    pairs = sys.argv[3:]
    for old, new in zip(pairs[0::2], pairs[1::2]):
        count = text.count(old)
        if count != 1:
            sys.exit(f"{source}: '{old}' found {count} times, expected once")
        text = text.replace(old, new)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(text)


if __name__ == "__main__":
    main()
