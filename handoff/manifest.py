#!/usr/bin/env python3
"""Hand-off manifest"""
import argparse
import hashlib
import json
import os
import subprocess
import sys


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*args):
    return subprocess.run(["git", *args], check=True, capture_output=True, text=True).stdout.strip()


parser = argparse.ArgumentParser()
parser.add_argument("--revision", required=True)
parser.add_argument("--dir", required=True)
parser.add_argument("--judged", action="append", default=[], help="LEVEL=REPORT:FILE[:FILE...]")
options = parser.parse_args()

# Name the commit
commit = git("rev-parse", "HEAD")
changed = git("status", "--porcelain", "--untracked-files=no")
tree = "clean" if not changed else "with uncommitted changes, so not a release"
lines = [f"# PARAGONITE-L2RE hand-off, revision {options.revision}",
         f"commit: {commit} ({tree})"]

# Find the sign-off report that judged each level's database
failures = 0
for entry in options.judged:
    level, _, rest = entry.partition("=")
    report_path, *files = rest.split(":")
    if not os.path.isfile(report_path):
        print(f"manifest: FAIL no sign-off report {report_path} for {level}")
        failures += 1
        continue
    with open(report_path) as stream:
        report = json.load(stream)
    inputs = report.get("inputs", {})
    for path in files:
        if path not in inputs:
            print(f"manifest: FAIL {report_path} did not read {path}")
            failures += 1
        elif inputs[path] != checksum(path):
            print(f"manifest: FAIL {path} changed after {report_path} judged it")
            failures += 1
    lines.append(f"signoff: {level} judged by {report_path} (sign-off {report.get('version')}, run "
                 f"{report.get('name')}, verdict {report.get('verdict')}, release {report.get('release')}), "
                 f"report sha256 {checksum(report_path)}")
    print(f"manifest: {level} judged by {report_path}, verdict {report.get('verdict')}")

# List every file with its size and checksum
lines.append("files: sha256, bytes, path")
count = 0
for root, folders, names in os.walk(options.dir):
    folders.sort()
    for name in sorted(names):
        path = os.path.join(root, name)
        relative = os.path.relpath(path, options.dir)
        if relative == "manifest.txt":
            continue
        lines.append(f"{checksum(path)}  {os.path.getsize(path):>12}  {relative}")
        count += 1
if not count:
    print(f"manifest: FAIL no files in {options.dir}")
    failures += 1

if failures:
    sys.exit(1)
with open(os.path.join(options.dir, "manifest.txt"), "w") as stream:
    stream.write("\n".join(lines) + "\n")
print(f"manifest: {count} files of revision {options.revision}, commit {commit} ({tree})")
