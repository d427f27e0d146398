#!/usr/bin/env python3
# Planted fault runner
import argparse
import concurrent.futures
import csv
import difflib
import io
import os
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE_PATH = "tests/faults/table.csv"
TABLE = os.path.join(ROOT, TABLE_PATH)
FIELDS = ["id", "path", "line", "operator", "original", "planted", "check", "state"]

# Areas that can receive a fault, and the make target that must catch it
AREAS = [
    ("rtl/ingest/", "ingest-faults-check"),
    ("rtl/grid/", "grid-faults-check"),
    ("rtl/fft/", "fft-faults-check"),
    ("rtl/eth/", "eth-faults-check"),
    ("rtl/sdram/", "sdram-faults-check"),
    ("rtl/top/", "top-faults-check"),
    ("rtl/grid/grid_readout.v", "top-faults-check"),
    ("rtl/common/us_timer.v", "top-faults-check"),
    ("rtl/eth/corr_packet_engine.v", "top264-faults-check"),
    ("constraints/castle_img.lpf", "lpf-check"),
    ("scripts/ooc/", "flow-faults-check"),
]

# Fixed operator list: name, pattern, replacement
OPERATORS = [
    ("equal-to-unequal", r"==", "!="),
    ("unequal-to-equal", r"!=", "=="),
    ("less-to-less-equal", r"(?<![<=])<(?![<=])", "<="),
    ("and-to-or", r"&&", "||"),
    ("plus-to-minus", r"(?<![+])\+(?![+:])", "-"),
    ("minus-to-plus", r"(?<![-])-(?![->:])", "+"),
    ("shift-right-by-one-more", r">>>\s*(\d+)", lambda m: ">>> " + str(int(m.group(1)) + 1)),
    ("constant-plus-one", r"(?<![\w'])(\d+)'d(\d+)", lambda m: f"{m.group(1)}'d{int(m.group(2)) + 1}"),
    ("invert-condition", r"if\s*\((.*)\)\s*(begin)?\s*$", lambda m: f"if (!({m.group(1)})) {m.group(2) or ''}".rstrip()),
    ("frequency-halved", r"FREQUENCY PORT \"(\w+)\" (\d+(\.\d+)?) MHZ", lambda m: f"FREQUENCY PORT \"{m.group(1)}\" {float(m.group(2)) / 2:g} MHZ"),
    ("io-type-swapped", r"IO_TYPE=LVCMOS25", "IO_TYPE=LVCMOS33"),
]


def read_table():
    if not os.path.exists(TABLE):
        return []
    with open(TABLE, newline="") as handle:
        return list(csv.DictReader(handle))


def write_table(rows):
    os.makedirs(os.path.dirname(TABLE), exist_ok=True)
    with open(TABLE, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def area_files(area):
    path = os.path.join(ROOT, area)
    if os.path.isfile(path):
        return [area]
    found = []
    for directory, _, names in os.walk(path):
        for name in sorted(names):
            if name.endswith((".v", ".lpf", ".sh", ".tcl")):
                found.append(os.path.relpath(os.path.join(directory, name), ROOT))
    return sorted(found)


def candidates(path):
    # Skip comments, declarations and blank lines
    result = []
    with open(os.path.join(ROOT, path)) as handle:
        lines = handle.read().split("\n")
    for number, text in enumerate(lines, 1):
        code = text.split("//")[0]
        if not code.strip() or code.lstrip().startswith(("#", "input", "output", "wire", "reg", "parameter", "localparam", "module")):
            continue
        for name, pattern, replacement in OPERATORS:
            if re.search(pattern, code):
                result.append((number, name))
    return result, lines


def lines_added_by(path, commit):
    """Numbers of the lines of path that commit wrote and no later commit changed."""
    full = git("rev-parse", "--verify", commit + "^{commit}").strip()
    blame = git("blame", "--line-porcelain", "HEAD", "--", path)
    numbers = set()
    for match in re.finditer(r"^([0-9a-f]{40}) \d+ (\d+)", blame, re.M):
        if match.group(1) == full:
            numbers.add(int(match.group(2)))
    return numbers


def draw(count, seed, areas, added_by=None):
    rows = read_table()
    random.seed(seed)
    next_id = 1 + max([int(row["id"]) for row in rows] or [0])
    drawn = 0

    # Keep only the lines that the named commit added, and stop when an area has none
    usable = {}
    for area, _ in areas:
        for path in area_files(area):
            options, lines = candidates(path)
            if added_by:
                added = lines_added_by(path, added_by)
                options = [option for option in options if option[0] in added]
            usable[path] = (options, lines)
    if not any(options for options, _ in usable.values()):
        print("draw: no line to draw in " + ", ".join(area for area, _ in areas)
              + (f" that {added_by} added" if added_by else ""))
        return 1
    while drawn < count:
        area, check = random.choice(areas)
        files = area_files(area)
        if not files:
            print(f"draw: no files in {area}")
            return 1
        path = random.choice(files)
        options, lines = usable[path]
        if not options:
            continue
        number, name = random.choice(options)
        pattern, replacement = [(p, r) for n, p, r in OPERATORS if n == name][0]
        original = lines[number - 1]
        planted = re.sub(pattern, replacement, original, count=1)
        if planted == original:
            continue
        if any(row["path"] == path and row["line"] == str(number) for row in rows):
            continue
        rows.append({"id": str(next_id), "path": path, "line": str(number), "operator": name,
                     "original": original.strip(), "planted": planted.strip(), "check": check, "state": "drawn"})
        print(f"draw: fault {next_id} {path}:{number} {name}")
        next_id += 1
        drawn += 1
    write_table(rows)
    return 0


class Unlocated(Exception):
    pass


def git(*args):
    result = subprocess.run(["git", "-C", ROOT] + list(args), stdout=subprocess.PIPE, stderr=subprocess.PIPE)
    if result.returncode != 0:
        raise Unlocated(f"git {' '.join(args)} failed: {result.stderr.decode(errors='replace').strip()}")
    return result.stdout.decode(errors="replace")


def same_row(one, other):
    return all(one[field] == other[field] for field in ("id", "path", "line", "original", "planted"))


def added_commit(row):
    # Find the oldest commit whose table holds the row as it stands
    for commit in git("log", "--format=%H", "--reverse", "--", TABLE_PATH).split():
        if any(same_row(row, other) for other in csv.DictReader(io.StringIO(git("show", f"{commit}:{TABLE_PATH}")))):
            return commit
    raise Unlocated("the row is in no committed table, so it cannot be run")


def drawn_version(row, commit):
    # Walk back from that commit to the newest version of the file with the text at the recorded line
    number = int(row["line"])
    for version in git("log", "--format=%H", commit, "--", row["path"]).split():
        lines = git("show", f"{version}:{row['path']}").split("\n")
        if number <= len(lines) and lines[number - 1].strip() == row["original"]:
            return version, lines
    raise Unlocated(f"no version of {row['path']} up to {commit[:7]} has the row's text at line {number}")


def map_line(old_lines, new_lines, number):
    # Carry a line number through the edits between two versions of a file
    index = number - 1
    matcher = difflib.SequenceMatcher(None, old_lines, new_lines, autojunk=False)
    for tag, old_first, old_last, new_first, new_last in matcher.get_opcodes():
        if old_first <= index < old_last:
            if tag == "equal":
                return new_first + index - old_first + 1
            return new_first + min(index - old_first, max(new_last - new_first - 1, 0)) + 1
    return len(new_lines)


def locate(row, lines):
    """Line of the working file that the row names, None when its text is gone.

    The recorded line is carried through every edit since the row was drawn, and the occurrence of
    the row's text nearest that line is taken. Two occurrences at the same distance are refused.
    """
    places = [index + 1 for index, line in enumerate(lines) if line.strip() == row["original"]]
    if not places:
        return None, "its text is gone"
    commit = added_commit(row)
    version, drawn = drawn_version(row, commit)
    mapped = map_line(drawn, lines, int(row["line"]))
    distance = min(abs(place - mapped) for place in places)
    nearest = [place for place in places if abs(place - mapped) == distance]
    note = (f"table commit {commit[:7]}, drawn on {version[:7]}, line {row['line']} maps to {mapped}, "
            f"text at {', '.join(map(str, places))}")
    if len(nearest) > 1:
        raise Unlocated(f"{note}: lines {nearest[0]} and {nearest[1]} are equally near")
    return nearest[0], note


def working_lines(row):
    path = os.path.join(ROOT, row["path"])
    if not os.path.exists(path):
        return []
    with open(path) as handle:
        return handle.read().split("\n")


def copy_tree(destination):
    if os.path.exists(destination):
        shutil.rmtree(destination)
    ignore = shutil.ignore_patterns("build", ".git", "__pycache__")
    shutil.copytree(ROOT, destination, ignore=ignore, symlinks=True)
    os.makedirs(os.path.join(destination, "build"), exist_ok=True)


LISTED = ("gone", "no-build", "equivalent")


def find_line(row):
    # Print where the row lands in the working tree
    where = f"fault {row['id']}: {row['path']}:{row['line']}"
    try:
        number, note = locate(row, working_lines(row))
    except Unlocated as error:
        print(f"{where} cannot be located, {error}")
        return "unlocated", None
    if number is None:
        print(f"{where} is GONE ({note}), neither caught nor passed")
        return "gone", None
    print(f"{where} is line {number} ({note})")
    return "located", number


def locate_rows(rows):
    outcomes = [find_line(row)[0] for row in rows if row["state"] not in LISTED]
    failed = sum(outcome != "located" for outcome in outcomes)
    print(f"{len(outcomes) - failed} located, {failed} not located, {len(rows) - len(outcomes)} listed only")
    return 1 if failed else 0


def run_check(work, check, timeout):
    """Run one check in a copy, keep its output beside the copy, and return whether it failed,
    its time and the lines that tell why."""
    started = time.time()
    try:
        result = subprocess.run(["make", "-C", work, check], stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, timeout=timeout, env=dict(os.environ, TMPDIR="/tmp"))
        failed = result.returncode != 0
        output = result.stdout.decode(errors="replace")
    except subprocess.TimeoutExpired as error:
        failed = True
        output = (error.stdout or b"").decode(errors="replace") + "\ntime-out\n"
    with open(work + ".log", "w") as handle:
        handle.write(output)
    lines = output.strip().split("\n")
    reasons = [line for line in lines if "FAIL" in line or "MISSED" in line][:3]
    return failed, time.time() - started, reasons + lines[-1:] + [f"log {work}.log"]


def baseline(checks, timeout, jobs=1):
    """Time-out of each check that passes on an unfaulted copy.

    A check that fails without a fault catches nothing, and one that runs close to the time-out
    would count a slow run as a catch, so its rows get twice its own time.
    """
    limits = {}

    def unfaulted(check):
        work = os.path.join(ROOT, "build", "faults", f"baseline-{check}")
        copy_tree(work)
        print(f"baseline: running make {check} on an unfaulted copy", flush=True)
        return check, run_check(work, check, timeout)

    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, jobs)) as pool:
        for check, (failed, elapsed, tail) in pool.map(unfaulted, checks):
            if failed:
                print(f"baseline: make {check} FAILED in {elapsed:.0f} s without a fault: {' | '.join(tail)}")
                continue
            limits[check] = max(timeout, 2 * elapsed)
            print(f"baseline: make {check} passed in {elapsed:.0f} s, its rows time out after {limits[check]:.0f} s")
    return limits


def plant(row, number):
    """Copy the tree and write the row's fault into its line, returning the copy."""
    work = os.path.join(ROOT, "build", "faults", f"fault{row['id']}")
    copy_tree(work)
    target = os.path.join(work, row["path"])
    with open(target) as handle:
        lines = handle.read().split("\n")
    indent = lines[number - 1][: len(lines[number - 1]) - len(lines[number - 1].lstrip())]
    lines[number - 1] = indent + row["planted"]
    with open(target, "w") as handle:
        handle.write("\n".join(lines))
    return work


def run(rows, timeout, check_first, jobs):
    caught = missed = broken = gone = 0
    runnable = [row for row in rows if row["state"] not in LISTED]
    limits = {}
    if check_first:
        limits = baseline(sorted({row["check"] for row in runnable}), timeout, jobs)

    # Locate and plant every row first, so that a row that cannot run is known at once
    planted = []
    for row in rows:
        if row["state"] in LISTED:
            print(f"fault {row['id']}: {row['state']}, listed and not run")
            continue
        if check_first and row["check"] not in limits:
            print(f"fault {row['id']}: not run, make {row['check']} fails without a fault")
            broken += 1
            continue
        outcome, number = find_line(row)
        if outcome == "unlocated":
            broken += 1
            continue
        if outcome == "gone":
            gone += 1
            continue
        planted.append((row, plant(row, number), number))

    # Run the checks, several rows at a time when asked
    def check(item):
        row, work, number = item
        print(f"fault {row['id']}: {row['path']}:{number} {row['operator']}, running make {row['check']}", flush=True)
        return row, run_check(work, row["check"], limits.get(row["check"], timeout))

    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, jobs)) as pool:
        for row, (failed, elapsed, tail) in pool.map(check, planted):
            if failed:
                caught += 1
                print(f"fault {row['id']}: caught in {elapsed:.0f} s: {' | '.join(tail)}", flush=True)
            else:
                missed += 1
                print(f"fault {row['id']}: MISSED in {elapsed:.0f} s", flush=True)
    print(f"{caught} caught, {missed} missed, {broken} not located, {gone} gone")
    print(f"{caught} passed, {missed + broken + gone} failed")
    return 0 if missed == 0 and broken == 0 and gone == 0 and caught > 0 else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["draw", "run", "list", "locate"])
    parser.add_argument("--count", type=int, default=1)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--area", action="append", help="limit the draw to these areas")
    parser.add_argument("--added-by", metavar="COMMIT", help="draw only lines that this commit added and that stand")
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--only", action="append", help="fault ids to run")
    parser.add_argument("--jobs", type=int, default=1, help="rows run at once")
    parser.add_argument("--baseline", action="store_true",
                        help="first run each check on an unfaulted copy, and time its rows out after twice that")
    args = parser.parse_args()

    if args.command == "draw":
        areas = [a for a in AREAS if not args.area or a[0] in args.area]
        return draw(args.count, args.seed, areas, args.added_by)

    rows = read_table()
    if not rows:
        print("no fault table")
        return 1
    if args.only:
        rows = [row for row in rows if row["id"] in args.only]
    if args.command == "list":
        for row in rows:
            print(",".join(row[field] for field in FIELDS))
        return 0
    if args.command == "locate":
        return locate_rows(rows)
    return run(rows, args.timeout, args.baseline, args.jobs)


if __name__ == "__main__":
    sys.exit(main())
