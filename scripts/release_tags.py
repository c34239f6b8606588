#!/usr/bin/env python3
# =====================================================================
# release_tags.py   create release tags from the README's table
# =====================================================================

import argparse
import pathlib
import re
import subprocess
import sys

ROW = re.compile(r"^\S[^`]*?\s+``(v[0-9][0-9.]*)``\s+``([0-9a-f]{40})``")
RECORD = re.compile(r"^release_([0-9][0-9.]*)\.rst$")


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def git(*arguments):
    return subprocess.run(["git", *arguments], capture_output=True, text=True)


parser = argparse.ArgumentParser()
parser.add_argument("--readme", default="README.rst")
parser.add_argument("--records", default="runs")
parser.add_argument("--check", action="store_true", help="check only, create no tag")
options = parser.parse_args()

# Release table
readme = pathlib.Path(options.readme)
if not readme.is_file():
    fail(f"cannot read {readme}")
releases = {}
for line in readme.read_text().splitlines():
    match = ROW.match(line)
    if match:
        tag, commit = match.groups()
        if tag in releases and releases[tag] != commit:
            fail(f"{readme} gives {tag} two commits")
        releases[tag] = commit
if not releases:
    fail(f"no release rows with a tag and a full commit id in {readme}")

# Each release record names its table commit
records = sorted(pathlib.Path(options.records).glob("release_[0-9]*.rst"))
if not records:
    fail(f"no release records in {options.records}")
for record in records:
    version = RECORD.match(record.name)
    if not version:
        fail(f"cannot read a release number from {record.name}")
    tag = "v" + version.group(1)
    if tag not in releases:
        fail(f"{record} has no row in the release table of {readme}")
    if releases[tag] not in record.read_text():
        fail(f"{record} does not give the full commit id {releases[tag]} of {tag}")

# Tags
if git("rev-parse", "--is-inside-work-tree").returncode != 0:
    fail("not inside a git checkout")
for tag, commit in sorted(releases.items()):
    if git("cat-file", "-e", f"{commit}^{{commit}}").returncode != 0:
        fail(f"{tag}: commit {commit} is not in this clone's history")
    if git("merge-base", "--is-ancestor", commit, "HEAD").returncode != 0:
        fail(f"{tag}: commit {commit} is not an ancestor of HEAD")
    existing = git("rev-parse", "-q", "--verify", f"refs/tags/{tag}^{{commit}}")
    if existing.returncode == 0:
        if existing.stdout.strip() != commit:
            fail(f"{tag} already names {existing.stdout.strip()}, not {commit}")
        print(f"kept     {tag}  {commit}")
    elif options.check:
        print(f"missing  {tag}  {commit}")
    else:
        created = git("tag", tag, commit)
        if created.returncode != 0:
            fail(f"cannot tag {commit} as {tag}: {created.stderr.strip()}")
        print(f"created  {tag}  {commit}")

print(f"pass  {len(releases)} release tags, {len(records)} release records")
