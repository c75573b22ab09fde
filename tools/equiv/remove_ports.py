#!/usr/bin/env python3
import argparse
import re
import sys


def remove_ports(text, top, ports):
    start = re.search(r"^module\s+" + re.escape(top) + r"\s*\(", text, re.M)
    if not start:
        sys.exit(f"no module {top} in the netlist")
    header_end = text.index(");", start.end())
    header = text[start.end():header_end]
    names = [name.strip() for name in header.split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit("no such port: " + " ".join(missing))
    kept = ",\n    ".join(name for name in names if name not in ports)
    body_end = text.index("endmodule", header_end)
    body = text[header_end:body_end]
    for port in ports:
        body, count = re.subn(r"^(\s*)output(\s+(\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                              r"\1wire\2" + port + ";", body, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"no output declaration of {port}")
    return text[:start.end()] + kept + body + text[body_end:]


def main():
    parser = argparse.ArgumentParser(description="a copy of a flat netlist with some output ports turned into wires")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()
    with open(args.netlist) as source:
        text = source.read()
    with open(args.output, "w") as target:
        target.write(remove_ports(text, args.top, args.port))


if __name__ == "__main__":
    main()
