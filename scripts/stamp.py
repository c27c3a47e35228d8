#!/usr/bin/env python3
"""Write a stamp holding the content hash of a stage's inputs, and touch it only when that hash changes.

Arguments after the stamp are input files, settings written as NAME=VALUE, or @LIST for the files that
a list names, one a line.
"""
import hashlib
import sys
from pathlib import Path


def main():
    stamp = Path(sys.argv[1])
    digest = hashlib.sha256()
    items = []
    for item in sys.argv[2:]:
        items.append(item)
        if item.startswith("@"):
            items += Path(item[1:]).read_text().split()
    for item in items:
        path = Path(item.lstrip("@"))
        digest.update(item.encode() + b"\0")
        if "=" in item:
            continue
        digest.update(path.read_bytes() if path.is_file() else b"missing\0")
    text = digest.hexdigest() + "\n"
    if not stamp.exists() or stamp.read_text() != text:
        stamp.parent.mkdir(parents=True, exist_ok=True)
        stamp.write_text(text)


if __name__ == "__main__":
    main()
