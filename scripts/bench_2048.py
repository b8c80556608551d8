import argparse
import difflib
import os
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
TARGETS = "tests/bench_2048"


def layout(column_bits, row_bits):
    """Bit ranges of the blob record, which the case files' record lines mirror."""
    row = 12 + 2 * column_bits
    sequence = row + row_bits
    return {
        "fields": f"[{row - 1}:0]",
        "minimum": f"[{11 + column_bits}:12]",
        "maximum": f"[{row - 1}:{12 + column_bits}]",
        "row": f"[{sequence - 1}:{row}]",
        "sequence": f"[63:{sequence}]",
        "width": f"{64 - sequence}",
        "unknown": f"{64 - sequence}'h{(1 << (64 - sequence)) - 1:x}",
    }


def bench_substitutions(top, cases, column_bits, row_bits):
    released = layout(10, 16)
    wanted = layout(column_bits, row_bits)

    def both(text):
        return text.format(**released), text.format(**wanted), 1

    return [
        ("module fbd_tb;", f"module {top}_tb;", 1),
        ("  fbd dut (", f"  {top} dut (", 1),
        ('"tests/cases/', f'"{cases}/', 5),
        ("blob_data{sequence}".format(**released), "blob_data{sequence}".format(**wanted), 2),
        both("{width}'(sequence_expected)"),
        both("wanted{fields} == got{fields}"),
        both("got{row} >= wanted{row} && got{row} <= wanted{sequence}"),
        both("record_mem[index]{sequence} == {unknown}"),
        both("record_mem[index]{minimum}, record_mem[index]{maximum}"),
        both("record_mem[index]{row}, record_mem[index]{sequence}"),
        both("received[other]{minimum}, received[other]{maximum}"),
        both("received[other]{row}, received[other]{sequence}"),
    ]


def scan_substitutions(top):
    return [
        ("module fbd_scan_tb;", f"module {top}_scan_tb;", 1),
        ("  fbd dut (", f"  {top} dut (", 1),
    ]


def xcheck_substitutions(top, beats):
    return [
        ("module fbd_xcheck_tb;", f"module {top}_xcheck_tb;", 1),
        ("  fbd dut (", f"  {top} dut (", 1),
        ("  localparam int BEATS = 512;", f"  localparam int BEATS = {beats};", 1),
    ]


def benches(options):
    """Source, generated file and substitutions of each bench."""
    return [
        ("tb/fbd_tb.sv", f"{TARGETS}/{options.top}_tb.sv",
         bench_substitutions(options.top, options.cases, options.column_bits, options.row_bits)),
        ("tb/scan/fbd_scan_tb.sv", f"{TARGETS}/{options.top}_scan_tb.sv", scan_substitutions(options.top)),
        ("tb/xcheck/fbd_xcheck_tb.sv", f"{TARGETS}/{options.top}_xcheck_tb.sv",
         xcheck_substitutions(options.top, 2 ** (options.column_bits - 1))),
    ]


def generate(source_name, substitutions, script):
    with open(os.path.join(ROOT, source_name)) as source:
        text = source.read()
    for old, new, count in substitutions:
        found = text.count(old)
        if found != count:
            raise SystemExit(f"{source_name}: '{old}' found {found} times, expected {count}")
        text = text.replace(old, new)
    return f"// Generated from {source_name} by {script}\n" + text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true", help="fail when a committed bench differs")
    parser.add_argument("--top", default="fbd_2048")
    parser.add_argument("--cases", default="tests/cases_2048")
    parser.add_argument("--column-bits", type=int, default=11)
    parser.add_argument("--row-bits", type=int, default=15)
    parser.add_argument("--out", default=ROOT, help="folder that the benches' paths start from")
    options = parser.parse_args()

    differing = 0
    for source, target, substitutions in benches(options):
        text = generate(source, substitutions, "scripts/bench_2048.py")
        path = os.path.join(options.out, target)

        if not options.check:
            os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
            with open(path, "w") as out:
                out.write(text)
            continue

        if not os.path.exists(path):
            print(f"{path}: missing")
            differing += 1
            continue
        with open(path) as committed:
            present = committed.read()
        if present != text:
            difference = difflib.unified_diff(present.splitlines(), text.splitlines(), path, "generated", lineterm="")
            print("\n".join(list(difference)[:40]))
            print(f"{path}: differs from the generator's output")
            differing += 1
        else:
            print(f"{path}: as generated")

    if differing:
        raise SystemExit(f"{differing} bench file(s) missing or not as generated")


if __name__ == "__main__":
    main()
