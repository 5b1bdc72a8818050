#!/usr/bin/env python3

import argparse
import hashlib
import pathlib
import shutil
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True)
        state = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                               text=True, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        sys.exit(f"gather_views: no commit to name: {error}")
    return head.stdout.strip() + (" with uncommitted changes" if state.stdout.strip() else "")


def main():
    parser = argparse.ArgumentParser(description="Copies the hand-off views of both levels into one folder, with a manifest")
    parser.add_argument("--out", required=True, help="views folder")
    parser.add_argument("--manifest", required=True)
    parser.add_argument("view", nargs="+", help="LEVEL|VIEW|CORNER_OR_MODE|SOURCE|NAME|TARGET")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    rows = []
    failed = False
    for entry in args.view:
        fields = entry.split("|")
        if len(fields) != 6:
            sys.exit(f"gather_views: unread entry '{entry}'")
        level, view, scope, source, name, target = fields
        source = pathlib.Path(source)
        if not source.is_file() or source.stat().st_size == 0:
            print(f"FAIL views {level} {view} {scope}: {source} is missing or empty")
            failed = True
            continue
        destination = out / level / name
        destination.parent.mkdir(parents=True, exist_ok=True)
        if source.resolve() != destination.resolve():
            shutil.copyfile(source, destination)
        rows.append((level, view, scope or "-", f"{level}/{name}", destination.stat().st_size, sha256(destination),
                     str(source), target))
    if failed:
        sys.exit(1)

    manifest = pathlib.Path(args.manifest)
    with open(manifest, "w") as stream:
        stream.write(f"# Hand-off views, gathered by scripts/gather_views.py at commit {commit()}\n")
        stream.write("# level\tview\tcorner_or_mode\tfile\tbytes\tsha256\tsource\tmake_target\n")
        for row in rows:
            stream.write("\t".join(str(field) for field in row) + "\n")
    print(f"VIEWS {len(rows)} files in {out}, manifest {manifest}")


if __name__ == "__main__":
    main()
