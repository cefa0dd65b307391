#!/usr/bin/env python3
# =============================================================================
# view_manifest.py: sizes, checksums and origin of the hand-off views
# =============================================================================

import argparse
import hashlib
import os
import subprocess
import sys


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    if result.returncode > 1:
        sys.exit("view_manifest: git %s failed: %s" % (" ".join(words), result.stderr.strip()))
    return result


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Manifest of the hand-off views")
    parser.add_argument("--design", required=True)
    parser.add_argument("--database", required=True, help="stage whose database the views come from")
    parser.add_argument("--output", required=True)
    parser.add_argument("views", nargs="+")
    args = parser.parse_args()

    head = git("rev-parse", "HEAD")
    if head.returncode != 0:
        sys.exit("view_manifest: no commit: %s" % head.stderr.strip())
    commit = head.stdout.strip()

    # Exit status 1 means the tracked files differ from the commit
    if git("diff", "--quiet", "HEAD", "--").returncode == 1:
        commit += " (modified)"

    rows = []
    for path in args.views:
        try:
            rows.append((os.path.basename(path), os.path.getsize(path), sha256(path)))
        except OSError as error:
            sys.exit("view_manifest: %s: %s" % (path, error.strerror))

    width = max(len(name) for name, _, _ in rows)
    lines = [
        "Hand-off views of %s" % args.design,
        "",
        "database  %s" % args.database,
        "commit    %s" % commit,
        "",
        "%-*s %12s  %-64s  %s" % (width, "file", "bytes", "sha256", "database"),
    ]
    for name, size, digest in rows:
        lines.append("%-*s %12d  %s  %s" % (width, name, size, digest, args.database))

    with open(args.output + ".new", "w") as stream:
        stream.write("\n".join(lines) + "\n")
    os.replace(args.output + ".new", args.output)


if __name__ == "__main__":
    main()
