#!/usr/bin/env python3
"""Write the sources of a revision: a copy of rtl/, tb/, tests/ and design.json
with every eco/REVISION/*.patch applied in name order, and a design.json whose
RTL and bench paths point at the copy. A revision built on another gets that
one's patches first: cw100, the 100 MHz grade of cw, takes eco/cw/ and then
eco/cw100/.

Files are written only when their content changes, so that make reruns no
stage for an unchanged revision.
"""

import argparse
import json
import os
import pathlib
import shutil
import subprocess
import sys
import tempfile

COPIED = ["rtl", "tb", "tests", "design.json"]

# revisions whose patches apply on top of another revision's
BUILT_ON = {"cw100": "cw"}


def write_if_changed(path, data):
    if path.is_file() and path.read_bytes() == data:
        return False
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_bytes(data)
    return True


def files_under(top):
    return {path.relative_to(top) for path in top.rglob("*") if path.is_file()
            and "__pycache__" not in path.parts}


def apply_patches(stage, patches):
    for patch in patches:
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch",
                                 "-i", str(patch.resolve())],
                                cwd=stage, capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"revision source: {patch} does not apply\n{result.stdout}{result.stderr}")
        for name in stage.rglob("*.rej"):
            sys.exit(f"revision source: {patch} left {name.relative_to(stage)}")


def point_at(entries, prefix):
    moved = []
    for entry in entries:
        first = pathlib.PurePosixPath(entry).parts[0]
        moved.append(f"{prefix}/{entry}" if first in COPIED else entry)
    return moved


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True,
                        help="the revision's build folder, relative to the project root")
    args = parser.parse_args()

    root = pathlib.Path.cwd()
    chain = [args.revision]
    while chain[0] in BUILT_ON:
        chain.insert(0, BUILT_ON[chain[0]])
    patches = []
    for revision in chain:
        own = sorted((root / "eco" / revision).glob("*.patch"))
        if not own:
            sys.exit(f"revision source: no patch in eco/{revision}")
        patches += own
    source = args.out / "src"
    changed = 0

    scratch = root / args.out
    scratch.mkdir(parents=True, exist_ok=True)
    with tempfile.TemporaryDirectory(prefix="stage-", dir=scratch) as stage_name:
        stage = pathlib.Path(stage_name)
        for name in COPIED:
            if (root / name).is_dir():
                shutil.copytree(root / name, stage / name,
                                ignore=shutil.ignore_patterns("__pycache__", "*.pyc"))
            else:
                shutil.copy2(root / name, stage / name)
        apply_patches(stage, patches)

        wanted = files_under(stage)
        for name in sorted(wanted):
            if write_if_changed(root / source / name, (stage / name).read_bytes()):
                changed += 1
            mode = (stage / name).stat().st_mode & 0o777
            if (root / source / name).stat().st_mode & 0o777 != mode:
                os.chmod(root / source / name, mode)
        if (root / source).is_dir():
            for name in sorted(files_under(root / source) - wanted):
                (root / source / name).unlink()
                changed += 1

    design = json.loads((root / source / "design.json").read_text())
    prefix = source.as_posix()
    design["files"] = point_at(design["files"], prefix)
    design["inc"] = point_at(design["inc"], prefix)
    bench = design.get("bench")
    if bench:
        for key in ("files", "inc", "data"):
            if bench.get(key):
                bench[key] = point_at(bench[key], prefix)
    text = json.dumps(design, indent=2) + "\n"
    if write_if_changed(root / args.out / "design.json", text.encode()):
        changed += 1

    print(f"revision source: {' then '.join(chain)}, {len(patches)} patches, {changed} files written")


if __name__ == "__main__":
    main()
