#!/usr/bin/env python3
# ============================================================================
# check_kept.py  Layout files equal to their start or to recorded digests
# ============================================================================

import argparse
import hashlib
import os
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def read_digests(path):
    digests = {}
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 2 or len(fields[0]) != 64:
            raise SystemExit(f"FAIL {path}:{number}: not a digest line: {line.strip()}")
        digests[fields[1]] = fields[0]
    if not digests:
        raise SystemExit(f"FAIL {path}: no digests")
    return digests


def check_digests(path):
    failed = 0
    digests = read_digests(path)
    for name, recorded in digests.items():
        if not os.path.isfile(name) or not os.path.getsize(name):
            print(f"FAIL {name}: missing or empty")
            failed += 1
        elif digest(name) != recorded:
            print(f"FAIL {name}: differs from the digest in {path}")
            failed += 1
        else:
            print(f"PASS {name}: sha256 {recorded[:16]}")
    print(f"{len(digests) - failed} of {len(digests)} files as recorded")
    return 1 if failed else 0


def write_digests(path, files, header):
    with open(path, "w") as out:
        for line in header:
            out.write(f"# {line}\n")
        for name in files:
            out.write(f"{digest(name)}  {name}\n")


def main():
    parser = argparse.ArgumentParser(description="Each named file of the final folder must equal the start's")
    parser.add_argument("--start", help="folder of the start layout")
    parser.add_argument("--final", help="folder of the final layout")
    parser.add_argument("--digests", help="check the files that this list names against their digests")
    parser.add_argument("--write", metavar="HEADER", action="append",
                        help="write the digests of the files to --digests, under these comment lines")
    parser.add_argument("files", nargs="*")
    args = parser.parse_args()
    if args.digests and args.write:
        write_digests(args.digests, args.files, args.write)
        return 0
    if args.digests:
        return check_digests(args.digests)
    if not (args.start and args.final and args.files):
        parser.error("give --start, --final and files, or --digests")

    failed = 0
    for name in args.files:
        start = os.path.join(args.start, name)
        final = os.path.join(args.final, name)
        missing = [path for path in (start, final) if not os.path.isfile(path) or not os.path.getsize(path)]
        if missing:
            print(f"FAIL {name}: {', '.join(missing)} missing or empty")
            failed += 1
            continue
        start_digest = digest(start)
        final_digest = digest(final)
        if start_digest != final_digest:
            print(f"FAIL {name}: {final} differs from {start}")
            failed += 1
        else:
            print(f"PASS {name}: sha256 {final_digest[:16]}")
    print(f"{len(args.files) - failed} of {len(args.files)} files kept")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
