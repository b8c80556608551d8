#!/usr/bin/env python3
import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: netlist_without_ports.py NETLIST OUT PORT...")
    text = open(sys.argv[1]).read()
    header_end = text.index(");")
    header, body = text[:header_end], text[header_end:]
    for port in sys.argv[3:]:
        header, count = re.subn(r",\s*\b%s\b" % re.escape(port), "", header)
        if count != 1:
            header, count = re.subn(r"\b%s\b\s*,\s*" % re.escape(port), "", header)
        if count != 1:
            sys.exit(f"netlist_without_ports: {port} is not in the port list")
        # The port's drivers stay and drive a plain wire
        body, count = re.subn(r"\boutput(\s+\[\d+:\d+\])?\s+%s\s*;" % re.escape(port), r"wire\1 %s;" % port, body, count=1)
        if count != 1:
            sys.exit(f"netlist_without_ports: {port} is not declared as an output")
    open(sys.argv[2], "w").write(header + body)


if __name__ == "__main__":
    main()
