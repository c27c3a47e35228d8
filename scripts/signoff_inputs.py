#!/usr/bin/env python3
"""List the files that a whole sign-off run of one configuration reads, for the run's stamp.

The list is a superset: every file under the source folders, and every path that the configuration or
the files it includes name, present or not. The pending list is left out, because the Makefile stamps
only its rows with a sign-off key; the others are the project's own and change no verdict.
"""
import glob
import os
import sys
import tomllib
from pathlib import Path

SOURCE_FOLDERS = ("rtl", "tb", "model", "designs", "constraints", "signoff")
PENDING = "signoff/pending"


def strings(value):
    if isinstance(value, str):
        yield value
    elif isinstance(value, dict):
        for item in value.values():
            yield from strings(item)
    elif isinstance(value, list):
        for item in value:
            yield from strings(item)


def main():
    files = set()
    for folder in SOURCE_FOLDERS:
        files.update(str(path) for path in Path(folder).rglob("*") if path.is_file())
    files.discard(PENDING)

    configs = [sys.argv[1]]
    while configs:
        config = configs.pop()
        files.add(config)
        data = tomllib.loads(Path(config).read_text())
        for text in strings(data):
            if not text or any(character.isspace() for character in text):
                continue
            path = os.path.expandvars(text)
            if "/" not in path:
                continue
            if "*" in path:
                files.update(match for match in glob.glob(path) if Path(match).is_file())
            elif path.startswith("build/") or Path(path).is_file():
                files.add(path)
        include = data.get("include", [])
        configs += [include] if isinstance(include, str) else include

    print("\n".join(sorted(files)))


if __name__ == "__main__":
    main()
