#!/usr/bin/env python3
# Netlist copy without some outputs

import re
import sys


def strip(text, ports):
    # Find the top module, the last one in the file
    start = text.rfind("\nmodule ")
    head, body = text[:start + 1], text[start + 1:]
    header_end = body.index(";")
    header, rest = body[:header_end], body[header_end:]
    for port in ports:
        # Drop the name from the port list
        header, count = re.subn(r"\s*,\s*\\?" + re.escape(port) + r"\b(?!\[)|\\?" + re.escape(port) + r"\b\s*,", "", header, count=1)
        if count == 0:
            sys.exit(f"strip_ports: {port} is not a port of the top module")
        # Declare it as a wire instead
        rest, count = re.subn(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)\\?" + re.escape(port) + r"\b", r"wire\1" + port, rest, count=1)
        if count == 0:
            sys.exit(f"strip_ports: {port} is not declared as an output")
    return head + header + rest


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: strip_ports.py NETLIST COPY [PORT..]")
    with open(sys.argv[1]) as netlist:
        text = netlist.read()
    ports = sys.argv[3:]
    with open(sys.argv[2], "w") as copy:
        copy.write(strip(text, ports) if ports else text)
    print(f"strip_ports: {sys.argv[2]} without {' '.join(ports) or 'nothing'}")


if __name__ == "__main__":
    main()
