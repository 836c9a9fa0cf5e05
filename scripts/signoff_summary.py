#!/usr/bin/env python3
import argparse
import fnmatch
import json
import re
import sys
from pathlib import Path

PASSING_STATUSES = ("pass", "n/a")
FAILURE_COUNT = re.compile(r": \d+ failures?$")


def fail(message):
    print(f"ERROR: {message}", file=sys.stderr)
    sys.exit(1)


def read_pending(paths):
    rows = {}
    for path in paths:
        try:
            lines = Path(path).read_text().splitlines()
        except OSError as error:
            fail(f"cannot read the pending list {path}: {error.strerror}")
        for line in lines:
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            fields = line.split(None, 1)
            if len(fields) < 2:
                fail(f"{path}: the row {fields[0]} gives no reason")
            rows[fields[0]] = fields[1]
    return rows


# A check passes when each of its parts passes, and fails on pending rows alone when each failed part is covered.
class Check:
    def __init__(self, name):
        self.name = name
        self.parts = []                  # what was read, passed, text, pending rows that cover it

    def add(self, what, passed, text, rows=frozenset()):
        self.parts.append((what, passed, text, frozenset(rows)))

    def passed(self):
        return all(passed for _, passed, _, _ in self.parts)

    def pending(self):
        failed = [rows for _, passed, _, rows in self.parts if not passed]
        return bool(failed) and all(failed)

    def pending_rows(self):
        return set().union(*(rows for _, passed, _, rows in self.parts if not passed))


# SIGN-OFF RUNS
def signoff_key_covers(key, name, check, item=None):
    fields = key.split(":")
    if len(fields) < 2 or not fnmatch.fnmatchcase(name, fields[0]) or fields[1] != check:
        return False
    return len(fields) == 2 or (item is not None and fnmatch.fnmatchcase(item, fields[2]))


def judge_signoff(check, level, path, pending):
    try:
        report = json.loads(Path(path).read_text())
        verdict = report["verdict"]
        checks = report["checks"]
    except OSError as error:
        check.add(path, False, f"cannot read the sign-off report: {error.strerror}, so the run did not start or did not end")
        return
    except (ValueError, KeyError, TypeError):
        check.add(path, False, "the sign-off report holds no verdict")
        return
    name = report.get("name", "")
    if name != level:
        check.add(path, False, f"the sign-off report is of {name!r}, not of {level}")
        return

    failed = []
    for check_name, result in checks.items():
        if result.get("status") in PASSING_STATUSES:
            continue
        items = [item.get("name", "") for item in result.get("items", []) if item.get("status") not in PASSING_STATUSES]
        rows = {key for key in pending if signoff_key_covers(key, name, check_name)}
        if items:
            for item in items:
                item_rows = {key for key in pending if signoff_key_covers(key, name, check_name, item)}
                if not item_rows:
                    rows = set()
                    break
                rows |= item_rows
        failed.append((check_name, rows))
    if verdict == "PASS" and not failed:
        passed = sum(result.get("status") == "pass" for result in checks.values())
        check.add(path, True, f"SIGNOFF PASS, {passed} checks passed, {len(checks) - passed} with nothing to judge")
        return
    if not failed:
        check.add(path, False, f"SIGNOFF {verdict}, {', '.join(report.get('not_run', [])) or 'some checks'} not run")
    for check_name, rows in failed:
        status = checks[check_name].get("status")
        check.add(path, False, f"SIGNOFF {verdict}, {check_name} {status}", rows)


# PROJECT CHECK LOGS
# A log that the check kept has passed and must end in its PASS line. A failed check leaves its log with the
# suffix .part, and the failures that a pending row covers are named by a pattern of their FAIL lines.
def last_line(lines, notes):
    for line in reversed(lines):
        if line.strip() and not notes.search(line):
            return line.strip()
    return ""


def judge_log(check, path, covers, notes):
    log = Path(path)
    part = Path(path + ".part")
    if log.exists():
        lines = log.read_text(errors="replace").splitlines()
        last = last_line(lines, notes)
        if last.startswith("PASS"):
            check.add(path, True, last)
        elif last.startswith("FAIL"):
            check.add(path, False, last)
        else:
            check.add(path, False, f"does not end in a verdict, last line: {last[:100]!r}")
        return
    if not part.exists():
        check.add(path, False, "no log, so the check did not run or a step before it failed")
        return
    failures = [line.strip() for line in part.read_text(errors="replace").splitlines() if line.startswith("FAIL")]
    if not failures:
        check.add(str(part), False, "failed with no FAIL line")
        return
    stated = [line for line in failures if not FAILURE_COUNT.search(line)]
    rows = {row for row, pattern in covers.get(path, []) if stated and all(pattern.search(line) for line in stated)}
    check.add(str(part), False, failures[-1], rows)


def main():
    parser = argparse.ArgumentParser(description="One verdict for the sign-off runs and the project checks.")
    parser.add_argument("--pending", action="append", default=[], help="a pending list")
    parser.add_argument("--signoff", nargs=2, action="append", default=[], metavar=("LEVEL", "REPORT"),
                        help="a level and its sign-off report")
    parser.add_argument("--check", nargs=2, action="append", default=[], metavar=("NAME", "LOG"),
                        help="a project check and one of its logs")
    parser.add_argument("--covers", nargs=3, action="append", default=[], metavar=("ROW", "LOG", "PATTERN"),
                        help="a project row of the pending list, a log, and the FAIL lines of it that the row covers")
    parser.add_argument("--notes", default=r"^$", help="lines of the tools' own that may follow a verdict")
    options = parser.parse_args()
    if not options.pending or not options.signoff or not options.check:
        fail("give the pending list, the sign-off reports and the check logs")

    pending = read_pending(options.pending)
    notes = re.compile(options.notes)
    covers = {}
    for row, log, pattern in options.covers:
        if row not in pending:
            fail(f"{row} is not a row of the pending list")
        covers.setdefault(log, []).append((row, re.compile(pattern)))

    checks = {}
    for level, report in options.signoff:
        checks[f"signoff-{level}"] = Check(f"signoff-{level}")
        judge_signoff(checks[f"signoff-{level}"], level, report, pending)
    for name, log in options.check:
        checks.setdefault(name, Check(name))
        judge_log(checks[name], log, covers, notes)

    print("SIGN-OFF SUMMARY")
    for check in checks.values():
        verdict = "PASS" if check.passed() else "FAIL"
        done = sum(passed for _, passed, _, _ in check.parts)
        print(f"{verdict} {check.name}: {done} of {len(check.parts)} passed"
              + (f", pending: {', '.join(sorted(check.pending_rows()))}" if check.pending() else ""))
        for what, passed, text, rows in check.parts:
            if not passed or len(check.parts) == 1:
                print(f"    {what}: {text}" + (f" (pending: {', '.join(sorted(rows))})" if rows else ""))

    print("PENDING ROWS")
    covered = {row for entries in covers.values() for row, _ in entries}
    for row, reason in pending.items():
        failing = [check.name for check in checks.values() if row in check.pending_rows()]
        if failing:
            where = f"fails in {', '.join(failing)}"
        elif ":" in row or row in covered:
            where = "nothing of this run fails under it"
        else:
            where = "no check of this run judges it"
        print(f"    {row}: {where}; {reason[:100]}{'...' if len(reason) > 100 else ''}")

    passed = [check.name for check in checks.values() if check.passed()]
    failed = [check.name for check in checks.values() if not check.passed()]
    pending_checks = [check.name for check in checks.values() if not check.passed() and check.pending()]
    print(f"passed: {' '.join(passed) or 'none'}")
    print(f"failed: {' '.join(failed) or 'none'}")
    print(f"failed on pending rows alone: {' '.join(pending_checks) or 'none'}")
    print(f"{len(passed)} passed, {len(failed)} failed, {len(pending_checks)} of them pending")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
