#!/usr/bin/env python3
"""Manifest of the hand-off views"""

import argparse
import hashlib
import os
import sys


def main():
    parser = argparse.ArgumentParser(description="List each view of a folder with the stage that wrote it, "
                                     "its size and SHA-256. Fails if a view is missing or empty.")
    parser.add_argument("--dir", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("views", nargs="+", metavar="FILE=STAGE")
    args = parser.parse_args()

    rows = []
    faults = 0
    for entry in args.views:
        name, _, stage = entry.partition("=")
        if not stage:
            sys.exit(f"views-manifest: no stage given for {name}")
        path = os.path.join(args.dir, name)
        if not os.path.isfile(path):
            print(f"views-manifest: {path} is missing")
            faults += 1
            continue
        size = os.path.getsize(path)
        if size == 0:
            print(f"views-manifest: {path} is empty")
            faults += 1
            continue
        digest = hashlib.sha256()
        with open(path, "rb") as view:
            for block in iter(lambda: view.read(1 << 20), b""):
                digest.update(block)
        rows.append((name, stage, size, digest.hexdigest()))
    if faults:
        print(f"views-manifest: FAIL, {faults} of {len(args.views)} views missing or empty")
        return 1

    with open(args.out, "w") as manifest:
        manifest.write("# Hand-off views of kura_fcrx, written by flow/views_manifest.py\n")
        manifest.write("file\tstage\tbytes\tsha256\n")
        for row in rows:
            manifest.write("\t".join(str(value) for value in row) + "\n")
    print(f"views-manifest: {len(rows)} views listed in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
