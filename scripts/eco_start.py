"""Checks that the ECO starts from release 1.1 as taped out.

Usage: eco_start.py DEF CHECKSUM_FILE [--write]

The checksum is SHA-256 over the DEF's lines, its DATE line left out. With --write the file is (re)generated
from the DEF; without it the check fails unless the DEF gives the committed checksum.
"""
import hashlib
import sys


def digest(path):
    sha = hashlib.sha256()
    lines = 0
    with open(path, "rb") as handle:
        for line in handle:
            if line.startswith(b"DATE "):
                continue
            sha.update(line)
            lines += 1
    if lines == 0:
        sys.exit(f"ECO START FAIL: {path} is empty")
    return sha.hexdigest()


def main():
    args = [a for a in sys.argv[1:] if a != "--write"]
    if len(args) != 2:
        sys.exit(__doc__)
    def_path, checksum_path = args
    found = digest(def_path)
    if "--write" in sys.argv:
        with open(checksum_path, "w") as handle:
            handle.write(f"{found}  release 1.1 final DEF (R19), written by scripts/eco_start.py --write\n")
        print(f"ECO START: wrote {found} to {checksum_path}")
        return
    with open(checksum_path) as handle:
        expected = handle.read().split()[0]
    if found != expected:
        print(f"ECO START FAIL: {def_path} gives {found}, release 1.1 (R19) gave {expected}")
        sys.exit(1)
    print(f"ECO START PASS: {def_path} is release 1.1's final DEF ({found[:16]})")


if __name__ == "__main__":
    main()
