#!/usr/bin/env python3
import argparse
import re
import sys

COPY = re.compile(r"^(?P<source>.+?)(?:_copy\d+|_dup\d+)$")


def read_report(path):
    """Register timing as the flow dumps it: one line per register, name, fanout and worst slack in ns."""
    registers = {}
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3:
            sys.exit(f"duplication_table: {path}:{number}: expected register, fanout and slack, got '{line}'")
        try:
            registers[fields[0]] = (int(fields[1]), float(fields[2]))
        except ValueError:
            sys.exit(f"duplication_table: {path}:{number}: fanout or slack is not a number in '{line}'")
    if not registers:
        sys.exit(f"duplication_table: {path} lists no registers")
    return registers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="register timing after placement, before duplication")
    parser.add_argument("after", help="register timing after duplication")
    parser.add_argument("--out", help="reStructuredText table; printed when not given")
    args = parser.parse_args()

    before = read_report(args.before)
    after = read_report(args.after)

    copies = {}
    for name in after:
        match = COPY.match(name)
        if match and name not in before:
            copies.setdefault(match.group("source"), []).append(name)
    missing = [source for source in copies if source not in before or source not in after]
    if missing:
        sys.exit(f"duplication_table: copies without their source register: {' '.join(sorted(missing))}")

    rows = []
    for source in sorted(copies):
        fanout, slack = before[source]
        worst_after = min([after[source][1]] + [after[c][1] for c in copies[source]])
        rows.append((source, str(len(copies[source])), str(fanout), f"{slack:.3f}", f"{worst_after:.3f}"))

    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [("Register", "Copies", "Fanout before", "Slack before (ns)", "Slack after (ns)")] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    text = "\n".join(lines) + "\n"
    if args.out:
        open(args.out, "w").write(text)
    else:
        print(text, end="")
    if not rows:
        print("duplication_table: no duplicated registers found", file=sys.stderr)


if __name__ == "__main__":
    main()
