#!/usr/bin/env python3
# Where each revision keeps its files

import argparse
import os
import sys

TOP = "struma_bev"
PARTITIONS = ["bev_lane", "bev_grid"]
LEVELS = PARTITIONS + [TOP]

# Database folder of each level under BUILD/LEVEL. A level that a revision
# takes unchanged from another revision names that revision's folder.
FOLDERS = {
    "base": {"bev_lane": "layout", "bev_grid": "layout", TOP: "layout"},
    "eco": {"bev_lane": "eco", "bev_grid": "eco", TOP: "eco"},
    "fix": {"bev_lane": "fix", "bev_grid": "layout", TOP: "fix"},
    "fix_eco": {"bev_lane": "fix_eco", "bev_grid": "eco", TOP: "fix_eco"},
}
REVISIONS = list(FOLDERS)
SDC_DIRS = {"base": "constraints", "eco": "eco", "fix": "constraints", "fix_eco": "eco"}

# Revision that each ECO starts from, and its limit on cells added, resized
# or moved, as a share of the start's cells
STARTS = {"eco": ("base", 3.0), "fix": ("base", 0.5), "fix_eco": ("fix", 3.0)}


def folder_revision(folder):
    return "base" if folder == "layout" else folder


def database(build, revision, level):
    return os.path.join(build, level, FOLDERS[revision][level])


def run(revision, level):
    """Name of the sign-off run of a level's database"""
    folder = FOLDERS[revision][level]
    return level if folder == "layout" else f"{level}_{folder}"


def start(revision, level):
    """Revision whose database of this level the level's ECO starts from, and the limit, or None"""
    # The fix top is a copy of the base top's files, with no ECO of its own
    if revision == "fix" and level == TOP:
        return None
    own = folder_revision(FOLDERS[revision][level])
    return STARTS.get(own)


def main():
    parser = argparse.ArgumentParser(description="Print where a revision keeps a level's files.")
    parser.add_argument("revision", choices=REVISIONS)
    parser.add_argument("item", choices=["database", "run", "sdc"])
    parser.add_argument("level", nargs="?", choices=LEVELS)
    parser.add_argument("--build-dir", default="build")
    arguments = parser.parse_args()
    if arguments.item == "sdc":
        print(SDC_DIRS[arguments.revision])
        return 0
    if arguments.level is None:
        parser.error(f"{arguments.item} needs a level")
    if arguments.item == "database":
        print(database(arguments.build_dir, arguments.revision, arguments.level))
    else:
        print(run(arguments.revision, arguments.level))
    return 0


if __name__ == "__main__":
    sys.exit(main())
