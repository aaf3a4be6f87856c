#!/usr/bin/env python3
# ==============================================================================
# strip_netlist.py : netlist copy for eqcheck, scan outputs removed
# ==============================================================================
# The outputs named are turned into inner wires, and physical-only cells
# (fill, decap, antenna diodes), which have no function, are left out.

import argparse
import re
import sys

PHYSICAL = re.compile(r"^\s*(sg13g2_(fill|decap)_\d+|sg13g2_antennanp)\s")


def fail(message):
    print(f"strip_netlist: FAIL: {message}", file=sys.stderr)
    sys.exit(2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[], dest="ports")
    args = parser.parse_args()

    try:
        with open(args.netlist, encoding="utf-8") as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {args.netlist}: {error}")

    header = re.search(r"\bmodule\s+\\?%s\s*(\(.*?\))?\s*;" % re.escape(args.top), text, re.S)
    if not header:
        fail(f"module {args.top} not found in {args.netlist}")
    end = text.find("endmodule", header.end())
    if end < 0:
        fail(f"module {args.top} has no endmodule")
    head, body, tail = text[:header.start()], text[header.start():end], text[end:]

    for port in args.ports:
        port_list = re.search(r"\(.*?\)", body[:body.find(";") + 1], re.S)
        if not port_list or not re.search(r"\b%s\b" % re.escape(port), port_list.group(0)):
            fail(f"{args.top} has no port {port}")
        names = [name.strip() for name in port_list.group(0)[1:-1].split(",")]
        kept = [name for name in names if name != port]
        body = body[:port_list.start()] + "(" + ", ".join(kept) + ")" + body[port_list.end():]
        body, count = re.subn(r"\boutput\b(\s*(\[[^\]]*\])?\s*)%s\s*;" % re.escape(port),
                              r"wire\1%s;" % port, body)
        if count != 1:
            fail(f"cannot find the output declaration of {port}")

    lines = body.split("\n")
    kept_lines = []
    skipping = False
    dropped = 0
    for line in lines:
        if not skipping and PHYSICAL.match(line):
            skipping = True
            dropped += 1
        if skipping:
            if line.rstrip().endswith(";"):
                skipping = False
            continue
        kept_lines.append(line)
    if skipping:
        fail("unfinished physical cell instance")

    with open(args.output, "w", encoding="utf-8") as handle:
        handle.write(head + "\n".join(kept_lines) + tail)
    print(f"strip_netlist: {args.output}: removed ports {' '.join(args.ports) or 'none'}, "
          f"{dropped} physical cells")


if __name__ == "__main__":
    main()
