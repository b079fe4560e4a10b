#!/usr/bin/env python3
"""usage: pending_gate.py PREFIX [--pending FILE] -- COMMAND ...

Runs one of the project's own checks and passes only if it passed, or if every item it printed as
'FAIL NAME ...' stands in signoff/pending (or FILE) as the key PREFIX.NAME, exactly (a row: key, then
the reason; a key is never a pattern). A check that exits non-zero without naming a failed item, or
that stops on an uncaught error, fails here too."""

import subprocess
import sys

PENDING = "signoff/pending"


def pending_keys(path):
    keys = set()
    with open(path) as rows:
        for row in rows:
            row = row.strip()
            if row and not row.startswith("#"):
                keys.add(row.split()[0])
    return keys


def main():
    arguments = sys.argv[1:]
    if "--" not in arguments:
        print(__doc__)
        return 2
    split = arguments.index("--")
    head, command = arguments[:split], arguments[split + 1:]
    pending = PENDING
    if len(head) == 3 and head[1] == "--pending":
        pending = head[2]
    elif len(head) != 1:
        print(__doc__)
        return 2
    prefix = head[0]
    if not command:
        print(__doc__)
        return 2
    run = subprocess.run(command, capture_output=True, text=True)
    sys.stdout.write(run.stdout)
    sys.stderr.write(run.stderr)
    failed = [line.split()[1] for line in run.stdout.splitlines() if line.startswith("FAIL ") and len(line.split()) > 1]
    if "Traceback (most recent call last)" in run.stderr:
        print(f"gate {prefix}: FAIL, the check stopped on an uncaught error (exit {run.returncode})")
        return 1
    if run.returncode == 0 and not failed:
        print(f"gate {prefix}: PASS")
        return 0
    if not failed:
        print(f"gate {prefix}: FAIL, exit {run.returncode} with no failed item named")
        return 1
    try:
        keys = pending_keys(pending)
    except OSError as error:
        print(f"gate {prefix}: FAIL, {pending} unreadable: {error}")
        return 1
    unlisted = [name for name in failed if f"{prefix}.{name}" not in keys]
    if unlisted:
        print(f"gate {prefix}: FAIL, not in {pending}: " + " ".join(f"{prefix}.{name}" for name in unlisted))
        return 1
    print(f"gate {prefix}: OPEN, {len(failed)} items failed, each listed in {pending}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
