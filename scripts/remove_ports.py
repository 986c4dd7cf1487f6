#!/usr/bin/env python3
import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: remove_ports.py IN.v OUT.v PORT..")
    source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    text = open(source).read()
    header_end = text.index(");")
    header, body = text[:header_end], text[header_end:]
    for port in ports:
        header, found = re.subn(r"\s*\b%s\b,?" % re.escape(port), "", header)
        if not found:
            sys.exit("port %s is not in the module header" % port)
        declared = re.search(r"^\s*wire\s[^;\n]*\b%s;" % re.escape(port), body, flags=re.M)
        replacement = "" if declared else r"\1wire\2\n"
        body, found = re.subn(r"^(\s*)output(\s[^;\n]*\b%s;)\n" % re.escape(port), replacement, body,
                              count=1, flags=re.M)
        if not found:
            sys.exit("port %s has no output declaration" % port)
    header = re.sub(r",(\s*)$", r"\1", header)
    open(target, "w").write(header + body)


if __name__ == "__main__":
    main()
