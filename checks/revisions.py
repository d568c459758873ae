#!/usr/bin/env python3
# Where each revision keeps its files

import argparse
import os
import sys

TOP = "struma_bev"
PARTITIONS = ["bev_lane", "bev_grid"]
LEVELS = PARTITIONS + [TOP]

# Revision whose database each level of a revision is. A level that a
# revision takes unchanged from another revision names that revision.
LEVEL_REVISIONS = {
    "base": dict.fromkeys(LEVELS, "base"),
    "eco": dict.fromkeys(LEVELS, "eco"),
    "fix": {"bev_lane": "fix", "bev_grid": "base", TOP: "fix"},
    "fix_eco": {"bev_lane": "fix_eco", "bev_grid": "eco", TOP: "fix_eco"},
    "lp": dict.fromkeys(LEVELS, "lp"),
    "lp_eco": dict.fromkeys(LEVELS, "lp_eco"),
    "area": dict.fromkeys(LEVELS, "area"),
    "area_eco": dict.fromkeys(LEVELS, "area_eco"),
    "speed": dict.fromkeys(LEVELS, "speed"),
    "speed_eco": dict.fromkeys(LEVELS, "speed_eco"),
}
REVISIONS = list(LEVEL_REVISIONS)

# Folder of a revision's own databases under BUILD/LEVEL, and the project
# folder under BUILD whose build holds them. The lp, area and speed revisions
# are laid out in project folders of their own, so their levels sit under
# BUILD/lp/build, BUILD/area/build and BUILD/speed/build.
OWN_FOLDERS = {"base": "layout", "eco": "eco", "fix": "fix", "fix_eco": "fix_eco", "lp": "layout", "lp_eco": "eco",
               "area": "layout", "area_eco": "eco", "speed": "layout", "speed_eco": "eco"}
ROOTS = {"lp": os.path.join("lp", "build"), "lp_eco": os.path.join("lp", "build"),
         "area": os.path.join("area", "build"), "area_eco": os.path.join("area", "build"),
         "speed": os.path.join("speed", "build"), "speed_eco": os.path.join("speed", "build")}
FOLDERS = {revision: {level: OWN_FOLDERS[owner] for level, owner in owners.items()}
           for revision, owners in LEVEL_REVISIONS.items()}
SDC_DIRS = {"base": "constraints", "eco": "eco", "fix": "constraints", "fix_eco": "eco", "lp": "constraints",
            "lp_eco": "eco", "area": "constraints", "area_eco": "eco", "speed": os.path.join("speed", "constraints"),
            "speed_eco": os.path.join("speed", "constraints", "eco")}

# Revisions after the hold and transition ECO, which run with its aging
# margin and are held to its limits
HOLD_ECOS = {"eco", "fix_eco", "lp_eco", "area_eco", "speed_eco"}

# Revision that each ECO starts from, and its limit on cells added, resized
# or moved, as a share of the start's cells
STARTS = {"eco": ("base", 3.0), "fix": ("base", 0.5), "fix_eco": ("fix", 3.0), "lp_eco": ("lp", 3.0),
          "area_eco": ("area", 3.0), "speed_eco": ("speed", 3.0)}

# Revisions in which every macro clock pin has a clock gate of its own
GATED_MACRO_CLOCKS = {"lp", "lp_eco", "area", "area_eco", "speed", "speed_eco"}


def project_build(build, revision):
    """Build folder of the project that laid out a revision: synthesis and placement are there"""
    return os.path.join(build, ROOTS[revision]) if revision in ROOTS else build


def database(build, revision, level):
    owner = LEVEL_REVISIONS[revision][level]
    return os.path.join(project_build(build, owner), level, OWN_FOLDERS[owner])


def run(revision, level):
    """Name of the sign-off run of a level's database"""
    owner = LEVEL_REVISIONS[revision][level]
    return level if owner == "base" else f"{level}_{owner}"


def start(revision, level):
    """Revision whose database of this level the level's ECO starts from, and the limit, or None"""
    # The fix top is a copy of the base top's files, with no ECO of its own
    if revision == "fix" and level == TOP:
        return None
    return STARTS.get(LEVEL_REVISIONS[revision][level])


def main():
    parser = argparse.ArgumentParser(description="Print where a revision keeps a level's files.")
    parser.add_argument("revision", choices=REVISIONS)
    parser.add_argument("item", choices=["database", "run", "sdc", "start", "build", "gated-macro-clocks"])
    parser.add_argument("level", nargs="?", choices=LEVELS)
    parser.add_argument("--build-dir", default="build")
    arguments = parser.parse_args()
    if arguments.item == "sdc":
        print(SDC_DIRS[arguments.revision])
        return 0
    if arguments.item == "build":
        print(project_build(arguments.build_dir, arguments.revision))
        return 0
    if arguments.item == "gated-macro-clocks":
        print("yes" if arguments.revision in GATED_MACRO_CLOCKS else "no")
        return 0
    if arguments.level is None:
        parser.error(f"{arguments.item} needs a level")
    if arguments.item == "database":
        print(database(arguments.build_dir, arguments.revision, arguments.level))
    elif arguments.item == "start":
        found = start(arguments.revision, arguments.level)
        if found is not None:
            print(f"{found[0]} {found[1]:g}")
    else:
        print(run(arguments.revision, arguments.level))
    return 0


if __name__ == "__main__":
    sys.exit(main())
