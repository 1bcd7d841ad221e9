#!/usr/bin/env python3
# Hand-off views and manifest

import argparse
import datetime
import hashlib
import json
import os
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "flow", "scripts"))
from stamp import digest  # noqa: E402

TOOL = "handoff"
MANIFEST = "manifest.json"
CHECKSUMS = "SHA256SUMS"


class HandoffError(Exception):
    pass


def say(text):
    print(f"{TOOL}: {text}", flush=True)


def sha256(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        raise HandoffError(f"git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout


def checkout_state():
    """Commit of the checkout and the paths that differ from it."""
    commit = git("rev-parse", "HEAD").strip()
    changes = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    return commit, changes


def stale_stages(stamp):
    """Stages under a view stamp whose inputs no longer hash as recorded.

    Each stamp holds the hash of its inputs and lists them, and a stage's inputs
    include the stamp of the stage before, so the walk covers every stage down
    to synthesis.
    """
    stale = []
    seen = set()
    waiting = [stamp]
    while waiting:
        path = waiting.pop()
        if path in seen:
            continue
        seen.add(path)
        if not os.path.isfile(path):
            stale.append(f"{path} (no stamp)")
            continue
        with open(path) as handle:
            lines = [line.strip() for line in handle if line.strip()]
        recorded, inputs = lines[0], lines[1:]
        missing = [name for name in inputs if not os.path.isfile(name)]
        if missing:
            stale.append(f"{path} (missing {missing[0]})")
            continue
        if digest(inputs) != recorded:
            stale.append(path)
        waiting += [name for name in inputs if os.sep + "stamps" + os.sep in name]
    return sorted(stale)


def utc(seconds):
    return datetime.datetime.fromtimestamp(seconds, datetime.timezone.utc).isoformat(timespec="seconds")


def check_level(name, database, views):
    """Every view exists and is no older than the level's final database."""
    if not os.path.isfile(database):
        raise HandoffError(f"{name}: missing final database {database}")
    built = os.path.getmtime(database)
    problems = []
    for view in views:
        if not os.path.isfile(view):
            problems.append(f"missing view {view}")
        elif os.path.getmtime(view) < built:
            problems.append(f"view {view} is older than {database}")
    for problem in problems:
        say(f"{name}: {problem}")
    if problems:
        raise HandoffError(f"{name}: {len(problems)} of {len(views)} views missing or stale")
    say(f"{name}: {len(views)} views, none older than {database}")


def prepare(out):
    """Empty the hand-off folder, which must be one that this script wrote."""
    if os.path.isdir(out) and os.listdir(out):
        if not os.path.isfile(os.path.join(out, MANIFEST)):
            raise HandoffError(f"{out} holds files but no {MANIFEST}; remove it by hand")
        shutil.rmtree(out)
    os.makedirs(out, exist_ok=True)


def main():
    parser = argparse.ArgumentParser(
        description="Gather each level's views into one folder with a manifest. "
                    "Give --level, --run, --database and --views once for each level, in that order.")
    parser.add_argument("--out", required=True, help="hand-off folder, emptied first")
    parser.add_argument("--level", action="append", default=[], help="level (module) name")
    parser.add_argument("--run", action="append", default=[], help="name of the run that built the level")
    parser.add_argument("--database", action="append", default=[], help="the level's final database")
    parser.add_argument("--stamp", action="append", default=[],
                        help="the level's views stamp, whose stages are compared with the checkout")
    parser.add_argument("--views", action="append", nargs="+", default=[], help="the level's views")
    args = parser.parse_args()

    try:
        counts = {len(args.level), len(args.run), len(args.database), len(args.stamp), len(args.views)}
        if not args.level or len(counts) != 1:
            raise HandoffError("give --level, --run, --database, --stamp and --views once for each level")
        for name, run in zip(args.level, args.run):
            if not run.strip():
                raise HandoffError(f"{name}: no run name (make handoff RUN_{name}=NAME)")

        # Views present and current
        for name, database, views in zip(args.level, args.database, args.views):
            check_level(name, database, views)

        # Checkout and stage stamps
        commit, changes = checkout_state()
        say(f"commit {commit}, working tree {'clean' if not changes else f'{len(changes)} paths changed'}")
        for change in changes:
            say(f"  changed: {change}")

        # Copy and hash
        prepare(args.out)
        levels = []
        files = []
        for name, run, database, stamp, views in zip(args.level, args.run, args.database, args.stamp,
                                                     args.views):
            stale = stale_stages(stamp)
            if stale:
                say(f"{name}: WARNING, stages built from other inputs than this checkout's ({len(stale)}):")
                for path in stale:
                    say(f"  {path}")
            else:
                say(f"{name}: every stage's inputs hash as this checkout's")
            os.makedirs(os.path.join(args.out, name), exist_ok=True)
            for view in views:
                target = os.path.join(name, os.path.basename(view))
                shutil.copy2(view, os.path.join(args.out, target))
                files.append({"level": name, "file": target, "bytes": os.path.getsize(view),
                              "sha256": sha256(os.path.join(args.out, target)), "source": view})
                say(f"  {target}: {files[-1]['bytes']} bytes")
            levels.append({"level": name, "run": run, "database": database,
                           "database_time": utc(os.path.getmtime(database)),
                           "stages_match_checkout": not stale, "stale_stages": stale})

        # Manifest and checksums
        manifest = {"commit": commit, "working_tree_clean": not changes, "changed_paths": changes,
                    "written": utc(datetime.datetime.now().timestamp()),
                    "levels": levels, "files": files}
        with open(os.path.join(args.out, MANIFEST), "w") as handle:
            json.dump(manifest, handle, indent=2)
            handle.write("\n")
        with open(os.path.join(args.out, CHECKSUMS), "w") as handle:
            for entry in files:
                handle.write(f"{entry['sha256']}  {entry['file']}\n")
    except (HandoffError, OSError) as error:
        say(f"FAIL, {error}")
        return 1

    say(f"PASS, {len(files)} files of {', '.join(args.level)} in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
