#!/usr/bin/env python3
"""Lovell-PCC source tree of a release, staged from the project and its release folders"""

import argparse
import json
import os
import shutil
import sys
from pathlib import Path

# Parts of the project that every release builds and checks with
COMMON = ["Makefile", "mk", "tools", "scripts", "tests", "tb", "model", "signoff/pending"]

# The working release's own sources, under a release folder that holds only the files changed since
PROJECT = ["rtl", "flow", "constraints", "design.json", "views"]


def walk(root):
    root = Path(root)
    if root.is_file():
        yield root
        return
    for path in sorted(root.rglob("*")):
        if path.is_file() and "__pycache__" not in path.parts:
            yield path


def plan(releases, project=False):
    """Map each staged path to its source, each release over the one before"""
    files = {}
    for part in COMMON + (PROJECT if project else []):
        for path in walk(part):
            if part == "tools" and path.parts[1].startswith("release_"):
                continue
            files[path.as_posix()] = path
    for release in releases:
        for path in walk(release):
            files[path.relative_to(release).as_posix()] = path
        for path in walk(Path("tools") / release):
            files[(Path("tools") / path.relative_to(Path("tools") / release)).as_posix()] = path
    return files


def design_file(source, releases):
    """Design file of the release with its paths as they lie in the staged tree"""
    def strip(value):
        if isinstance(value, str):
            for release in releases:
                if value.startswith(release + "/"):
                    return value[len(release) + 1:]
            return value
        if isinstance(value, list):
            return [strip(item) for item in value]
        if isinstance(value, dict):
            return {key: strip(item) for key, item in value.items()}
        return value
    return (json.dumps(strip(json.loads(source.read_text())), indent=1) + "\n").encode()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tree", help="folder of the staged tree")
    parser.add_argument("releases", nargs="+", help="release folders, each laid over the one before")
    parser.add_argument("--link", action="append", default=[],
                        help="build folder that the tree reaches under the same path")
    parser.add_argument("--project", action="store_true",
                        help="start from the working release's RTL, flow, constraints, design file and views")
    args = parser.parse_args()
    releases = args.releases
    for release in releases:
        if not Path(release, "design.json").is_file():
            sys.exit(f"stage: FAIL {release} has no design.json")

    # Write each file whose content differs, with the current time
    # Unchanged files keep their dates, so the flow in the tree rebuilds by content, not by checkout.
    tree = Path(args.tree)
    files = plan(releases, args.project)
    written = 0
    for staged in sorted(files):
        source = files[staged]
        content = design_file(source, releases) if staged == "design.json" else source.read_bytes()
        target = tree / staged
        if target.is_file() and not target.is_symlink() and target.read_bytes() == content:
            continue
        target.parent.mkdir(parents=True, exist_ok=True)
        if target.is_symlink() or target.exists():
            target.unlink()
        target.write_bytes(content)
        shutil.copymode(source, target)
        written += 1

    # Remove what the release no longer holds
    removed = 0
    for folder, subfolders, names in os.walk(tree, topdown=False):
        folder = Path(folder)
        if folder.relative_to(tree).parts[:1] == ("build",):
            continue
        for name in names + [sub for sub in subfolders if (folder / sub).is_symlink()]:
            if (folder / name).relative_to(tree).as_posix() not in files:
                (folder / name).unlink()
                removed += 1
        if folder != tree and not any(folder.iterdir()):
            folder.rmdir()

    # Reach the project's build folders by the same relative paths
    for link in sorted(set(args.link)):
        Path(link).mkdir(parents=True, exist_ok=True)
        target = tree / link
        target.parent.mkdir(parents=True, exist_ok=True)
        pointer = os.path.relpath(Path(link).resolve(), target.parent.resolve())
        if target.is_symlink() and os.readlink(target) == pointer:
            continue
        if target.is_symlink():
            target.unlink()
        target.symlink_to(pointer)

    (tree / "build").mkdir(parents=True, exist_ok=True)
    layers = list(reversed(releases)) + (["the working release"] if args.project else [])
    print(f"stage: {tree} from {' over '.join(layers)}: {len(files)} files, {written} written, "
          f"{removed} removed")


if __name__ == "__main__":
    main()
