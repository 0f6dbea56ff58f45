#!/usr/bin/env python3
import argparse
import re
import sys


def remove_ports(text, top, ports):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"prepare_netlist: no module {top}")
    end = text.find("endmodule", header.end())
    body = text[header.end():end]
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"prepare_netlist: {top} has no port {port}")
        names.remove(port)
        declaration = re.compile(r"^(\s*)output(\s+(?:(?:reg|wire|logic)\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(r"\1wire\2" + port + ";", body)
        if count != 1:
            sys.exit(f"prepare_netlist: no single output declaration of {port}")
    module = f"module {top} (" + ",\n    ".join(names) + ");"
    return text[:header.start()] + module + body + text[end:]


def cells_as_wires(text, top, cell, source, target):
    """Each instance of cell becomes an assignment of its source pin's net to its target pin's net."""
    instance = re.compile(r"^[ \t]*" + re.escape(cell) + r"\s+(\\\S+\s|\w+)\s*\((.*?)\);[ \t]*\n", re.S | re.M)
    assignments = []

    def replace(match):
        pins = {name: net.strip() for name, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(2))}
        driver = pins.get(source, "")
        load = pins.get(target, "")
        if driver and load:
            assignments.append(f"  assign {load} = {driver} ;\n")
        return ""

    text = instance.sub(replace, text)

    # the assignments go last, after every declaration
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    end = text.find("endmodule", header.end())
    return text[:end] + "".join(assignments) + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--wire-cell", action="append", default=[], help="CELL:INPUT:OUTPUT")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    if args.remove_port:
        text = remove_ports(text, args.top, args.remove_port)
    for rule in args.wire_cell:
        cell, input_pin, output_pin = rule.split(":")
        text = cells_as_wires(text, args.top, cell, input_pin, output_pin)
    with open(args.output, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
