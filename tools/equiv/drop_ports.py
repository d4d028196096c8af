#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    start = re.search(r"^\s*module\s+%s\s*\(" % re.escape(args.top), text, re.M)
    if not start:
        sys.exit("no module %s in %s" % (args.top, args.netlist))
    header_end = text.index(");", start.end())
    body_end = text.index("endmodule", header_end)

    header = text[start.end():header_end]
    body = text[header_end:body_end]

    for port in args.port:
        names = [name.strip() for name in header.split(",")]
        if port not in names:
            sys.exit("port %s is not in the header of %s" % (port, args.top))
        header = ",".join(part for part in header.split(",") if part.strip() != port)

        declaration = re.compile(r"^(\s*)output\s+(?:wire\s+)?(\[[^\]]*\]\s*)?%s\s*;" % re.escape(port), re.M)
        body, count = declaration.subn(lambda match: "%swire %s%s;" % (match.group(1), match.group(2) or "", port),
                                       body, count=1)
        if count != 1:
            sys.exit("no output declaration of %s in %s" % (port, args.top))

    with open(args.output, "w") as result:
        result.write(text[:start.end()] + header + body + text[body_end:])


if __name__ == "__main__":
    main()
