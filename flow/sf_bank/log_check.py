#!/usr/bin/env python3
import re
import sys

failures = []
for path in sys.argv[1:]:
    block = None
    seen = set()
    ended = set()
    for line in open(path, errors="replace"):
        if re.search(r"\[ERROR|^Error", line):
            failures.append(f"{path}: {line.strip()}")
        start = re.match(r"^begin (.+)$", line.strip())
        if start:
            block = start.group(1)
            seen.add(block)
            continue
        if re.match(r"^end ", line.strip()):
            ended.add(block)
            block = None
            continue
        if block and re.search(r"warning|error", line, re.I):
            failures.append(f"{path}: {block}: {line.strip()}")
    if not seen or seen - ended:
        failures.append(f"{path}: a check did not run to its end")

for failure in failures:
    print(failure)
print(f"{len(failures)} problems in the constraint and grid checks")
sys.exit(1 if failures else 0)
