#!/usr/bin/env python3
"""Manifest of a hand-off folder: every file with its sha256, size, run and commit."""
import argparse
import hashlib
import os
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("folder")
parser.add_argument("--run", required=True, help="name of the run that made the files")
parser.add_argument("--expect", help="file of paths, one a line, that the folder must hold")
parser.add_argument("--output", help="manifest file, by default MANIFEST.txt in the folder")
parser.add_argument("--repository", default=".", help="checkout whose HEAD made the files")
args = parser.parse_args()

output = os.path.abspath(args.output or os.path.join(args.folder, "MANIFEST.txt"))
if not os.path.isdir(args.folder):
    sys.exit("FAIL manifest: no folder %s" % args.folder)

# Commit
# A modified working tree is named in the manifest, since HEAD alone does not then make the files.
git = ["git", "-C", args.repository]
try:
    commit = subprocess.run(git + ["rev-parse", "HEAD"], check=True, capture_output=True, text=True).stdout.strip()
    changes = subprocess.run(git + ["status", "--porcelain", "--untracked-files=no"], check=True,
                             capture_output=True, text=True).stdout
except (OSError, subprocess.CalledProcessError) as error:
    sys.exit("FAIL manifest: cannot read the commit of %s: %s" % (args.repository, error))
if changes.strip():
    commit += "+modified"

# Files
paths = []
for root, folders, files in os.walk(args.folder):
    folders.sort()
    for name in files:
        path = os.path.join(root, name)
        if os.path.abspath(path) != output:
            paths.append(os.path.relpath(path, args.folder))
paths.sort()

failures = []
if args.expect:
    with open(args.expect) as f:
        expected = [line.strip() for line in f if line.strip() and not line.startswith("#")]
    if not expected:
        failures.append("%s lists no file" % args.expect)
    for path in expected:
        full = os.path.join(args.folder, path)
        if not os.path.isfile(full):
            failures.append("missing %s" % path)
        elif os.path.getsize(full) == 0:
            failures.append("empty %s" % path)

lines = []
for path in paths:
    digest = hashlib.sha256()
    with open(os.path.join(args.folder, path), "rb") as f:
        for block in iter(lambda: f.read(1 << 20), b""):
            digest.update(block)
    size = os.path.getsize(os.path.join(args.folder, path))
    lines.append("%s  %12d  %s  %s  %s" % (digest.hexdigest(), size, args.run, commit, path))

if failures:
    for failure in failures:
        print("FAIL manifest: %s" % failure)
    sys.exit(1)

with open(output, "w") as f:
    f.write("# sha256, bytes, run, commit, path\n")
    f.write("\n".join(lines) + "\n")
print("manifest: %d files of run %s at %s, written %s" % (len(lines), args.run, commit, output))
