#!/usr/bin/env python3
"""Turn one output port of a structural netlist's top module into a plain wire."""

import re
import sys


def main():
    port = sys.argv[1]
    text = sys.stdin.read()
    header_end = text.index(";") + 1
    header = text[:header_end]
    names = re.search(r"\((.*)\)\s*;", header, re.S)
    ports = [name.strip() for name in names.group(1).split(",")]
    if port not in ports:
        sys.exit(f"strip_port: {port} is not a port")
    kept = ",\n    ".join(name for name in ports if name != port)
    header = header[: names.start(1)] + kept + header[names.end(1):]
    body, count = re.subn(r"^(\s*)output(\s[^;]*?)\b" + re.escape(port) + r"\s*;",
                          r"\1wire\2" + port + ";", text[header_end:], count=1, flags=re.M)
    if count != 1:
        sys.exit(f"strip_port: no output declaration of {port}")
    sys.stdout.write(header + body)


if __name__ == "__main__":
    main()
