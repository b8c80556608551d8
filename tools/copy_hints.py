#!/usr/bin/env python3
import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("copies", help="register copies as the duplication stage lists them")
    parser.add_argument("out", help="hint file for the equivalence checker")
    args = parser.parse_args()

    pairs = []
    for number, line in enumerate(open(args.copies), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4:
            sys.exit(f"copy_hints: {args.copies}:{number}: expected register, copy and two sink counts, got '{line}'")
        pairs.append((fields[0], fields[1]))

    # The checker pairs registers by name, so a register that has copies needs a map of its own as well.
    lines = []
    mapped = set()
    for register, copy in pairs:
        for candidate in ([register] if register not in mapped else []) + [copy]:
            index = len(lines) // 3
            lines += [f"word c{index} = B:@q:{candidate}", f"word o{index} = A:@q:{register}", f"map c{index} = o{index}"]
        mapped.add(register)
    with open(args.out, "w") as out:
        out.write("# copies of the duplication stage\n")
        out.write("".join(line + "\n" for line in lines))
    print(f"copy_hints: {len(pairs)} copies of {len(mapped)} registers")


if __name__ == "__main__":
    main()
