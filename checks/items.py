# Check items and the closing count

import sys

counts = {"passed": 0, "failed": 0}


def item(name, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}", flush=True)
    counts["passed" if ok else "failed"] += 1
    return ok


def finish():
    print(f"{counts['passed']} passed, {counts['failed']} failed", flush=True)
    sys.exit(1 if counts["failed"] or not counts["passed"] else 0)
