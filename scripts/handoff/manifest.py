#!/usr/bin/env python3
"""Manifest of a hand-off folder"""

import argparse
import datetime
import hashlib
import os
import socket
import subprocess
import sys

NAME = "MANIFEST.tsv"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="List every file of a hand-off folder with its size and checksum")
    parser.add_argument("folder")
    parser.add_argument("--level", required=True, help="the level whose views the folder holds")
    parser.add_argument("--release", required=True, help="the release that the views belong to")
    parser.add_argument("--target", required=True, help="the make target that built the folder")
    args = parser.parse_args()

    # Commit of the checkout, marked dirty where tracked files differ from it
    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True, check=True).stdout
    if changed.strip():
        commit += " dirty"

    # Every file below the folder, the manifest aside
    files = []
    for root, _, names in os.walk(args.folder):
        for name in names:
            path = os.path.join(root, name)
            relative = os.path.relpath(path, args.folder)
            if relative != NAME:
                files.append(relative)
    if not files:
        print("manifest: %s holds no files" % args.folder)
        return 1

    out = os.path.join(args.folder, NAME)
    with open(out, "w") as file:
        file.write("# release\t%s\n" % args.release)
        file.write("# level\t%s\n" % args.level)
        file.write("# commit\t%s\n" % commit)
        file.write("# built\t%s\n" % datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M:%S UTC"))
        file.write("# host\t%s\n" % socket.gethostname())
        file.write("# target\t%s\n" % args.target)
        file.write("file\tbytes\tsha256\n")
        for relative in sorted(files):
            path = os.path.join(args.folder, relative)
            file.write("%s\t%d\t%s\n" % (relative, os.path.getsize(path), sha256(path)))
    print("manifest: wrote %s, %d files of %s in release %s, commit %s" % (out, len(files), args.level, args.release, commit))
    return 0


if __name__ == "__main__":
    sys.exit(main())
