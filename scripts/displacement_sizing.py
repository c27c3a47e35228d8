#!/usr/bin/env python3
"""Place random sets of 256 stream keys with the hash-and-displace index and count the sets that fit."""
import random
import sys

P1 = 0x04C11DB7
P2 = 0x1EDC6F41


def crc_msb_first(value, bits, poly):
    crc = 0
    for position in range(bits - 1, -1, -1):
        feedback = ((crc >> 31) & 1) ^ ((value >> position) & 1)
        crc = (crc << 1) & 0xFFFFFFFF
        if feedback:
            crc ^= poly
    return crc


def indices(key):
    c1 = crc_msb_first(key, 64, P1)
    c2 = crc_msb_first(key, 64, P2)
    group = c2 & 0x7F
    return group, [(c1 >> (8 * s)) & 0xFF for s in range(4)]


def place(keys, groups_used, selectors):
    buckets = {}
    for key in keys:
        group, hashes = indices(key)
        buckets.setdefault(group % groups_used, []).append(hashes)
    taken = [False] * 256
    for members in sorted(buckets.values(), key=len, reverse=True):
        placed = False
        for selector in range(selectors):
            for value in range(256):
                slots = [hashes[selector] ^ value for hashes in members]
                if len(set(slots)) == len(slots) and not any(taken[slot] for slot in slots):
                    for slot in slots:
                        taken[slot] = True
                    placed = True
                    break
            if placed:
                break
        if not placed:
            return False
    return True


def main():
    trials = int(sys.argv[1]) if len(sys.argv) > 1 else 100
    generator = random.Random(1)
    for groups_used, selectors in ((64, 1), (64, 4), (128, 1), (128, 4)):
        fits = 0
        for _ in range(trials):
            keys = set()
            while len(keys) < 256:
                keys.add(generator.getrandbits(63))
            fits += place(sorted(keys), groups_used, selectors)
        print(f"groups {groups_used:4d}  hashes {selectors}  sets placed {fits}/{trials}")


if __name__ == "__main__":
    main()
