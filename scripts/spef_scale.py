#!/usr/bin/env python3
"""Write a copy of a nominal SPEF with every capacitance (each net's total, ground and coupling)
multiplied by a factor. Resistances and all other lines are copied byte for byte. The copy is
read back and compared with the input, line by line and in total, before it takes the output's name."""

import argparse
import math
import os
import re
import sys

CAPACITANCE_UNITS = ("PF", "FF")
NET_SECTIONS = ("*CONN", "*CAP", "*RES", "*INDUC")
UNHANDLED = ("*R_NET", "*D_PNET", "*R_PNET")
TOKEN = re.compile(r"\S+")

# Values are written to six significant digits, as the extractor writes them.
DIGITS = 6
ROUNDING = 0.5 * 10 ** (1 - DIGITS) * (1 + 1e-9)


class Spef:
    def __init__(self, path):
        self.path = path
        self.lines = []
        self.values = {}
        self.faults = []
        self.unit = None
        self.nets = 0
        self.ground = 0
        self.coupling = 0
        self.resistances = 0
        self.net_total = 0.0
        self.capacitance = 0.0
        self.resistance = 0.0

    def fault(self, number, text):
        self.faults.append(f"line {number}: {text}")

    def number(self, number, token, what):
        try:
            value = float(token)
        except ValueError:
            value = math.nan
        if not math.isfinite(value):
            self.fault(number, f"malformed {what}: {token!r} is not a number")
            return None
        return value

    def keep_value(self, index, line, token, value):
        self.values[index] = (line[:token.start()], value, line[token.end():])

    def read_unit(self, number, words):
        scale = None
        if len(words) == 3:
            try:
                scale = float(words[1])
            except ValueError:
                pass
        if scale is None or words[2].upper() not in CAPACITANCE_UNITS or scale <= 0:
            self.fault(number, f"unknown *C_UNIT {' '.join(words[1:])} (a number and PF or FF)")
            return
        # A unit other than a power of ten is how a corner is scaled in the header alone,
        # so the file is no nominal extraction and must not be scaled again.
        if abs(math.log10(scale) - round(math.log10(scale))) > 1e-9:
            self.fault(number, f"*C_UNIT {' '.join(words[1:])} is a scaled unit, not a nominal one")
            return
        self.unit = f"{words[1]} {words[2]}"

    def read(self):
        with open(self.path, encoding="utf-8", newline="") as file:
            self.lines = file.read().splitlines(keepends=True)

        net_line = None
        section = None
        unit_seen = False
        for index, line in enumerate(self.lines):
            number = index + 1
            tokens = list(TOKEN.finditer(line))
            words = [token.group() for token in tokens]
            if not words or words[0].startswith("//"):
                continue
            keyword = words[0]

            if keyword in UNHANDLED:
                self.fault(number, f"{keyword} nets are not handled")
            elif keyword == "*C_UNIT":
                self.read_unit(number, words)
                unit_seen = True
            elif keyword == "*D_NET":
                if net_line is not None:
                    self.fault(number, f"*D_NET inside the net of line {net_line}")
                if not unit_seen:
                    self.fault(number, "*D_NET before *C_UNIT")
                    unit_seen = True
                if len(words) not in (3, 5):
                    self.fault(number, f"malformed *D_NET line: {line.strip()!r}")
                    continue
                value = self.number(number, words[2], "*D_NET line")
                if value is not None:
                    self.keep_value(index, line, tokens[2], value)
                    self.net_total += value
                self.nets += 1
                net_line, section = number, None
            elif net_line is None:
                if "*L" in words:
                    self.fault(number, "port load capacitance (*L) is not handled")
            elif keyword in NET_SECTIONS:
                section = keyword
            elif keyword == "*END":
                net_line = None
            elif section == "*CONN":
                if "*L" in words:
                    self.fault(number, "pin load capacitance (*L) is not handled")
            elif section == "*CAP":
                if len(words) not in (3, 4) or not keyword.isdigit():
                    self.fault(number, f"malformed *CAP line: {line.strip()!r}")
                    continue
                value = self.number(number, words[-1], "*CAP line")
                if value is not None:
                    self.keep_value(index, line, tokens[-1], value)
                    self.capacitance += value
                if len(words) == 3:
                    self.ground += 1
                else:
                    self.coupling += 1
            elif section == "*RES":
                if len(words) != 4 or not keyword.isdigit():
                    self.fault(number, f"malformed *RES line: {line.strip()!r}")
                    continue
                value = self.number(number, words[3], "*RES line")
                if value is not None:
                    self.resistances += 1
                    self.resistance += value
            elif section is None:
                self.fault(number, f"{keyword} before the net's first section")

        if net_line is not None:
            self.fault(len(self.lines), f"the file ends inside the net of line {net_line}")
        if not unit_seen:
            self.fault(len(self.lines), "no *C_UNIT")
        if not self.nets and not self.faults:
            self.fault(len(self.lines), "no *D_NET")
        return not self.faults


def scaled(nominal, factor):
    for index, line in enumerate(nominal.lines):
        if index in nominal.values:
            before, value, after = nominal.values[index]
            yield f"{before}{value * factor:.{DIGITS}g}{after}"
        else:
            yield line


def close(value, target):
    return abs(value - target) <= ROUNDING * abs(target)


def compare(nominal, copy, factor):
    faults = []
    if len(copy.lines) != len(nominal.lines):
        faults.append(f"{len(copy.lines)} lines, the input has {len(nominal.lines)}")
    for index, (line, written) in enumerate(zip(nominal.lines, copy.lines)):
        if index not in nominal.values:
            if written != line:
                faults.append(f"line {index + 1} differs from the input")
            continue
        before, value, after = nominal.values[index]
        if index not in copy.values:
            faults.append(f"line {index + 1} lost its value")
            continue
        written_before, written_value, written_after = copy.values[index]
        if (written_before, written_after) != (before, after) or not close(written_value, value * factor):
            faults.append(f"line {index + 1} is not the input's line with its value times {factor}")
        if len(faults) >= 10:
            break

    counts = ("nets", "ground", "coupling", "resistances")
    for count in counts:
        if getattr(copy, count) != getattr(nominal, count):
            faults.append(f"{getattr(copy, count)} {count}, the input has {getattr(nominal, count)}")
    for total in ("net_total", "capacitance"):
        if not close(getattr(copy, total), getattr(nominal, total) * factor):
            faults.append(f"total {total} {getattr(copy, total):.6g} is not {factor} times {getattr(nominal, total):.6g}")
    if copy.resistance != nominal.resistance:
        faults.append(f"total resistance {copy.resistance:.6g}, the input has {nominal.resistance:.6g}")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("nominal")
    parser.add_argument("output")
    parser.add_argument("--capacitance", type=float, required=True, help="factor on every capacitance")
    args = parser.parse_args()

    if not math.isfinite(args.capacitance) or args.capacitance <= 0:
        print(f"FAIL --capacitance {args.capacitance} must be a positive number")
        return 1

    nominal = Spef(args.nominal)
    if not nominal.read():
        for fault in nominal.faults[:10]:
            print(f"FAIL {args.nominal}: {fault}")
        return 1

    partial = f"{args.output}.partial"
    with open(partial, "w", encoding="utf-8", newline="") as file:
        file.writelines(scaled(nominal, args.capacitance))

    copy = Spef(partial)
    faults = [f"{fault} (read back)" for fault in copy.faults] if not copy.read() else compare(nominal, copy, args.capacitance)
    if faults:
        for fault in faults[:10]:
            print(f"FAIL {args.output}: {fault}")
        os.remove(partial)
        return 1
    os.replace(partial, args.output)

    print(f"{args.output}: {copy.nets} nets, {copy.ground} ground and {copy.coupling} coupling capacitances "
          f"times {args.capacitance} (net totals {nominal.net_total:.4f} to {copy.net_total:.4f}, unit {copy.unit}), "
          f"{copy.resistances} resistances unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
