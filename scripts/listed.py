#!/usr/bin/env python3
"""Exit 0 if a failed check's key stands in signoff/pending, else 1.

    listed.py KEY [PENDING]
"""
import sys
from pathlib import Path


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    key = sys.argv[1]
    pending = Path(sys.argv[2] if len(sys.argv) == 3 else "signoff/pending")
    keys = {line.split()[0] for line in pending.read_text().splitlines() if line.strip() and not line.startswith("#")}
    if key in keys:
        print(f"open {key}: failed, listed in {pending}")
        sys.exit(0)
    print(f"FAIL {key}: failed, not listed in {pending}")
    sys.exit(1)


if __name__ == "__main__":
    main()
