#!/usr/bin/env python3
"""Checks a metal-only patch table against the base DEF and writes the nets it touches."""
import argparse
import csv
import re
import sys

ALLOWED_LAYERS = {"Metal1", "Metal2", "Metal3"}
ALLOWED_VIA = re.compile(r"^Via[12]_")


def read_table(path):
    with open(path) as f:
        lines = [line for line in f if not line.startswith("#") and line.strip()]
    rows = list(csv.DictReader(lines))
    need = ["row", "kind", "instance", "cell", "pin", "net", "was", "function"]
    if not rows or any(key not in rows[0] for key in need):
        raise SystemExit(f"FAIL {path}: no table with the columns {','.join(need)}")
    return rows


def read_def_nets(path):
    """net name (unescaped) -> (set of (instance, pin), set of layers, set of vias)"""
    nets = {}
    components = {}
    section = None
    current = None
    with open(path) as f:
        for line in f:
            if line.startswith("COMPONENTS "):
                section = "components"
                continue
            if line.startswith("END COMPONENTS"):
                section = None
                continue
            if line.startswith("NETS "):
                section = "nets"
                continue
            if line.startswith("END NETS"):
                break
            if section == "components":
                m = re.match(r"\s+- (\S+) (\S+)", line)
                if m:
                    components[m.group(1).replace("\\", "")] = m.group(2)
                continue
            if section != "nets":
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1].replace("\\", "")
                current = nets.setdefault(name, [set(), set(), set()])
                routing = False
            if current is None:
                continue
            if "+ ROUTED" in stripped or stripped.startswith("NEW"):
                routing = True
            if not routing:
                for inst, pin in re.findall(r"\( (\S+) (\S+) \)", stripped):
                    current[0].add((inst.replace("\\", ""), pin))
            else:
                current[1].update(re.findall(r"\b(Metal\d|TopMetal\d)\b", stripped))
                current[2].update(re.findall(r"\b(Via\w+)", stripped))
    return nets, components


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table")
    parser.add_argument("--def", dest="def_file", required=True, help="base DEF")
    parser.add_argument("--touched", required=True, help="file to write the touched nets to")
    args = parser.parse_args()

    rows = read_table(args.table)
    nets, components = read_def_nets(args.def_file)
    faults = []
    touched = []
    for row in rows:
        inst, pin, was, net = row["instance"], row["pin"], row["was"], row["net"]
        where = f"row {row['row']} {inst}/{pin}"
        if inst not in components:
            faults.append(f"{where}: no such instance in the base")
            continue
        if components[inst] != row["cell"]:
            faults.append(f"{where}: the base has a {components[inst]}, the table a {row['cell']}")
        if was != "-":
            if was not in nets:
                faults.append(f"{where}: no net {was} in the base")
            elif (inst, pin) not in nets[was][0]:
                faults.append(f"{where}: not on {was} in the base")
        else:
            on = [name for name, entry in nets.items() if (inst, pin) in entry[0]]
            if on:
                faults.append(f"{where}: the table says open, the base has it on {on[0]}")
        if net.startswith("eco_"):
            if net in nets:
                faults.append(f"{where}: new net {net} already in the base")
        elif net not in nets:
            faults.append(f"{where}: no net {net} in the base")
        for name in (was, net):
            if name != "-" and name not in touched:
                touched.append(name)
    for name in touched:
        if name not in nets:
            continue
        layers, vias = nets[name][1], nets[name][2]
        high = sorted(layers - ALLOWED_LAYERS) + sorted(v for v in vias if not ALLOWED_VIA.match(v))
        if high:
            faults.append(f"net {name}: routed on {', '.join(high)} in the base, a mask that must stay")
    for fault in faults:
        print(f"FAIL {args.table}: {fault}")
    with open(args.touched, "w") as f:
        for name in touched:
            f.write(name + "\n")
    print(f"{args.table}: {len(rows)} rows, {len(touched)} touched nets, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
