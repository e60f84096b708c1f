#!/usr/bin/env python3
# ============================================================================
# manifest.py : manifest of the hand-off folder
# ============================================================================

import argparse
import hashlib
import json
import os
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*args):
    return subprocess.run(["git", *args], capture_output=True, text=True, check=True).stdout.strip()


def main():
    parser = argparse.ArgumentParser(description="Write MANIFEST for a hand-off folder.")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--level", action="append", required=True, help="LEVEL=REPORT_JSON")
    parser.add_argument("--source", action="append", default=[], help="HANDOFF_PATH=BUILD_PATH")
    parser.add_argument("--run", default="", help="run record that signs this build off")
    args = parser.parse_args()

    commit = git("rev-parse", "HEAD")
    changed = git("status", "--porcelain", "--untracked-files=no")

    # Sign-off verdict of each level
    reports = {}
    for entry in args.level:
        level, path = entry.split("=", 1)
        if not os.path.exists(path):
            sys.exit(f"manifest: no sign-off report {path} for {level}")
        with open(path) as report_file:
            report = json.load(report_file)
        reports[level] = (path, report)

    # Each handed-off file against the file that its level's sign-off read
    sources = dict(entry.split("=", 1) for entry in args.source)
    rows = []
    for root, _, names in os.walk(args.folder):
        for name in names:
            path = os.path.join(root, name)
            relative = os.path.relpath(path, args.folder)
            if relative == "MANIFEST":
                continue
            digest = sha256(path)
            readers = []
            built = sources.get(relative)
            if built:
                for level, (_, report) in sorted(reports.items()):
                    if built in report.get("inputs", {}):
                        readers.append(level if report["inputs"][built] == digest else f"{level}:DIFFERS")
            rows.append((relative, os.path.getsize(path), digest, ",".join(readers) or "-"))
    rows.sort()

    mismatched = [row[0] for row in rows if ":DIFFERS" in row[3]]
    lines = [
        "# Slioch-CPR hand-off manifest",
        f"# commit      {commit}{' (with uncommitted changes)' if changed else ''}",
        f"# run record  {args.run or 'none given'}",
    ]
    for level, (path, report) in sorted(reports.items()):
        lines.append(f"# sign-off    {level}: SIGNOFF {report.get('verdict')}"
                     f"{' (release)' if report.get('release') else ''}, signoff {report.get('version')},"
                     f" {path} sha256 {sha256(path)}")
    lines.append("# signed      levels whose sign-off read this exact file, or - for a file that it did not read")
    lines.append("# file\tbytes\tsha256\tsigned")
    lines += [f"{name}\t{size}\t{digest}\t{signed}" for name, size, digest, signed in rows]

    with open(os.path.join(args.folder, "MANIFEST"), "w") as manifest:
        manifest.write("\n".join(lines) + "\n")
    print(f"manifest: {len(rows)} files, commit {commit[:7]}, {args.folder}/MANIFEST")
    if mismatched:
        sys.exit("manifest: differs from the signed-off file: " + " ".join(mismatched))
    failed = [level for level, (_, report) in reports.items() if report.get("verdict") != "PASS"]
    if failed:
        sys.exit("manifest: sign-off did not pass at " + " ".join(failed))


if __name__ == "__main__":
    main()
