#!/usr/bin/env python3
# Locator of the planted-fault runner
import importlib.util
import os
import shutil
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPT = os.path.join(HERE, "..", "..", "scripts", "plant_faults.py")
TEXT = "count <= 4'd0;"
FILE = "rtl/unit.v"
OTHER = "rtl/other.v"

spec = importlib.util.spec_from_file_location("plant_faults", SCRIPT)
faults = importlib.util.module_from_spec(spec)
spec.loader.exec_module(faults)


def body(marked):
    # Number the filler lines so that only the marked ones repeat
    return "\n".join(TEXT if number in marked else f"filler {number};" for number in range(1, 21)) + "\n"


def write(root, path, text):
    os.makedirs(os.path.dirname(os.path.join(root, path)), exist_ok=True)
    with open(os.path.join(root, path), "w") as handle:
        handle.write(text)


def commit(root, message):
    environment = dict(os.environ, GIT_AUTHOR_NAME="locate test", GIT_AUTHOR_EMAIL="locate@test",
                       GIT_COMMITTER_NAME="locate test", GIT_COMMITTER_EMAIL="locate@test")
    subprocess.run(["git", "-C", root, "add", "-A"], check=True)
    subprocess.run(["git", "-C", root, "commit", "-q", "-m", message], check=True, env=environment)


def table(rows):
    lines = [",".join(faults.FIELDS)]
    for number, line, path in rows:
        lines.append(f"{number},{path},{line},constant-plus-one,{TEXT},count <= 4'd1;,unit-check,drawn")
    return "\n".join(lines) + "\n"


def located(number, line, path=FILE):
    row = dict(id=str(number), path=path, line=str(line), original=TEXT, planted="count <= 4'd1;")
    lines = open(os.path.join(faults.ROOT, path)).read().split("\n")
    return faults.locate(row, lines)[0]


def main():
    root = tempfile.mkdtemp(prefix="locate-", dir=os.environ.get("TMPDIR", "/tmp"))
    faults.ROOT = root
    faults.TABLE = os.path.join(root, faults.TABLE_PATH)
    subprocess.run(["git", "init", "-q", root], check=True)
    passed = failed = 0

    def expect(condition, text):
        nonlocal passed, failed
        print(("  ok: " if condition else "  FAIL: ") + text, flush=True)
        passed += bool(condition)
        failed += not condition

    def refused(number, line, text, path=FILE):
        try:
            answer = located(number, line, path)
        except faults.Unlocated as error:
            expect(True, f"{text} is refused ({error})")
            return
        expect(False, f"{text} is refused, but line {answer} was taken")

    try:
        # Draw row 1 at line 5 of a file whose text also stands at line 9
        print("locate: row drawn at the first of two copies, lines inserted above", flush=True)
        write(root, FILE, body({5, 9}))
        write(root, OTHER, body({5}))
        commit(root, "files")
        write(root, faults.TABLE_PATH, table([(1, 5, FILE)]))
        commit(root, "row 1")
        write(root, FILE, "added;\n" * 3 + body({5, 9}))
        expect(located(1, 5) == 8, "row 1 follows its line to 8, not the copy at 12")

        print("locate: row committed after the file moved on", flush=True)
        write(root, FILE, "added;\n" * 2 + body({5, 9}))
        write(root, faults.TABLE_PATH, table([(1, 5, FILE), (2, 9, FILE), (3, 5, OTHER)]))
        commit(root, "rows 2 and 3, row 2 drawn on the older file")
        write(root, FILE, "added;\n" * 2 + body({5, 9}).replace("filler 1;\n", ""))
        expect(located(2, 9) == 10, "row 2 is taken from the version it was drawn on and lands on 10")

        # Replace the drawn line and put copies three lines either side of where it maps
        print("locate: bad inputs", flush=True)
        lines = body({5}).split("\n")
        lines[4] = "changed 5;"
        lines[2:2] = [TEXT]
        lines[8:8] = [TEXT]
        write(root, OTHER, "\n".join(lines))
        refused(3, 5, "a row between two copies at the same distance", OTHER)
        write(root, FILE, body(set()))
        expect(located(1, 5) is None, "a row whose text is gone is reported gone")
        write(root, FILE, body({5, 9}))
        write(root, faults.TABLE_PATH, table([(1, 5, FILE), (2, 9, FILE), (3, 5, OTHER), (4, 9, FILE)]))
        refused(4, 9, "a row that is not in a committed table")
        write(root, faults.TABLE_PATH, table([(1, 5, FILE), (2, 9, FILE), (3, 5, OTHER), (4, 6, FILE)]))
        commit(root, "row 4 at a line without its text")
        refused(4, 6, "a row whose line never held its text")
    finally:
        shutil.rmtree(root)

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
