#!/usr/bin/env python3
"""Writes MANIFEST.tsv of a hand-off folder: each file with its SHA-256, the commit and the sign-off run."""

import hashlib
import os
import subprocess
import sys


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"handoff_manifest: git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: handoff_manifest.py FOLDER SIGNOFF_RUN FILE...")
    folder, run, names = sys.argv[1], sys.argv[2], sys.argv[3:]

    present = sorted(name for name in os.listdir(folder) if name != "MANIFEST.tsv")
    missing = sorted(set(names) - set(present))
    extra = sorted(set(present) - set(names))
    if missing or extra:
        sys.exit(f"handoff_manifest: missing {missing or 'none'}, not expected {extra or 'none'}")
    empty = [name for name in names if os.path.getsize(os.path.join(folder, name)) == 0]
    if empty:
        sys.exit(f"handoff_manifest: empty files {empty}")

    commit = git("rev-parse", "HEAD").strip()
    changes = git("status", "--porcelain")
    tree = "clean" if not changes.strip() else "modified"

    lines = [
        "# Hand-off of the routed block, written by make handoff (scripts/handoff_manifest.py)",
        f"commit\t{commit}",
        f"tree\t{tree}",
        f"signoff_run\t{run}",
        "file\tbytes\tsha256",
    ]
    for name in sorted(names):
        path = os.path.join(folder, name)
        lines.append(f"{name}\t{os.path.getsize(path)}\t{sha256(path)}")
    with open(os.path.join(folder, "MANIFEST.tsv"), "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"Hand-off: {len(names)} files of commit {commit[:12]} ({tree}), sign-off run {run}")


if __name__ == "__main__":
    main()
