#!/usr/bin/env python3
import argparse
import re
import sys

INDEX = re.compile(r"\[\d+\]")
SUFFIX = re.compile(r"\$.*$")


def read_figures(path):
    """Register figures as the layout writes them: name, watched group, fanout, sink box width and height, slack, reset."""
    registers = {}
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 7 or fields[6] not in ("yes", "no"):
            sys.exit(f"duplication_table: {path}:{number}: expected seven fields, got '{line}'")
        try:
            registers[fields[0]] = {"group": fields[1], "fanout": int(fields[2]),
                                    "span": float(fields[3]) + float(fields[4]), "slack": float(fields[5]),
                                    "reset": fields[6]}
        except ValueError:
            sys.exit(f"duplication_table: {path}:{number}: a figure is not a number in '{line}'")
    if not registers:
        sys.exit(f"duplication_table: {path} lists no registers")
    return registers


def read_copies(path):
    """The stage's criterion, its copies by register and the registers that met the criterion but were not copied."""
    criterion = None
    copies = {}
    skipped = {}
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if line.startswith("# criterion:"):
            criterion = line.split(":", 1)[1].strip()
        elif line.startswith("# skipped:"):
            reason = line.split(":", 1)[1].strip()
            skipped[reason.split()[0]] = reason.split(None, 1)[1]
        elif line and not line.startswith("#"):
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"duplication_table: {path}:{number}: expected register, copy and two sink counts, got '{line}'")
            copies.setdefault(fields[0], []).append(fields[1])
    if criterion is None:
        sys.exit(f"duplication_table: {path} does not state the criterion")
    return criterion, copies, skipped


def count(names):
    return f"{len(names)} register" if len(names) == 1 else f"{len(names)} registers"


def word(name):
    return SUFFIX.sub("", INDEX.sub("", name))


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="register figures after placement")
    parser.add_argument("after", help="register figures after duplication")
    parser.add_argument("copies", help="copies made by the duplication stage")
    parser.add_argument("--out", help="reStructuredText file; printed when not given")
    parser.add_argument("--title", default="Register duplication", help="title of the table's page")
    args = parser.parse_args()

    before = read_figures(args.before)
    after = read_figures(args.after)
    criterion, copies, skipped = read_copies(args.copies)
    missing = [name for name in list(copies) + [c for group in copies.values() for c in group] if name not in after]
    missing += [name for name in copies if name not in before]
    if missing:
        sys.exit(f"duplication_table: copies or registers missing from the figures: {' '.join(sorted(set(missing)))}")

    def slack_after(name):
        return min([after[name]["slack"]] + [after[copy]["slack"] for copy in copies.get(name, [])])

    lines = [".. Written by scripts/duplication_table.py from the duplication stage's reports (make duplication-table).", ""]
    lines += [args.title, "=" * len(args.title), ""]
    lines += [f"Criterion of the run: {criterion}.", ""]

    met = sorted(set(copies) | set(skipped), key=lambda name: before[name]["slack"] if name in before else 0.0)
    if met:
        rows = []
        for name in met:
            figures = before[name]
            rows.append((f"``{name}``", str(figures["fanout"]), f"{figures['span']:.0f}", f"{figures['slack']:.3f}",
                         str(len(copies.get(name, []))), f"{slack_after(name):.3f}", skipped.get(name, "")))
        lines += table(("Register", "Logical fanout", "Sink span (um)", "Slack before (ns)", "Copies", "Slack after (ns)",
                        "Not copied because"), rows)
    else:
        lines += ["No register met the criterion, so no register was duplicated and the layout after the stage is the "
                  "placed layout."]
    lines.append("")

    # The registers nearest the criterion on either side
    limits = re.match(r"span over ([\d.]+) um, slack below ([\d.]+) ns", criterion)
    if not limits:
        sys.exit(f"duplication_table: the criterion '{criterion}' gives no span and slack")
    span, slack = float(limits.group(1)), float(limits.group(2))
    wide = [name for name in before if before[name]["span"] > span]
    late = [name for name in before if before[name]["slack"] < slack]
    if wide:
        name = min(wide, key=lambda n: before[n]["slack"])
        lines += [f"Sinks spanning more than {span:.0f} um: {count(wide)}, the lowest slack among them "
                  f"{before[name]['slack']:.3f} ns (``{name}``, fanout {before[name]['fanout']}, "
                  f"span {before[name]['span']:.0f} um).", ""]
    if late:
        name = max(late, key=lambda n: before[n]["span"])
        lines += [f"Slack under {slack:.3f} ns: {count(late)}, the widest span among them {before[name]['span']:.0f} um "
                  f"(``{name}``, fanout {before[name]['fanout']}, slack {before[name]['slack']:.3f} ns).", ""]

    # Watched registers, one row a register word, with its worst bit
    words = {}
    for name, figures in before.items():
        if figures["group"] != "-":
            words.setdefault((figures["group"], word(name)), []).append(name)
    if not words:
        sys.exit("duplication_table: the figures name no watched register")
    rows = []
    for (group, name), bits in sorted(words.items()):
        reset = {before[b]["reset"] for b in bits}
        rows.append((group, f"``{name}``", str(len(bits)), "/".join(sorted(reset, reverse=True)),
                     str(max(before[b]["fanout"] for b in bits)),
                     f"{max(before[b]['span'] for b in bits):.0f}", f"{min(before[b]['slack'] for b in bits):.3f}",
                     str(sum(len(copies.get(b, [])) for b in bits)), f"{min(slack_after(b) for b in bits):.3f}"))
    lines += ["Watched registers, with the largest fanout and span and the lowest slack of their bits:", ""]
    lines += table(("Group", "Register", "Bits", "Reset", "Logical fanout", "Sink span (um)", "Slack before (ns)", "Copies",
                    "Slack after (ns)"), rows)

    text = "\n".join(lines) + "\n"
    if args.out:
        open(args.out, "w").write(text)
    else:
        print(text, end="")


if __name__ == "__main__":
    main()
