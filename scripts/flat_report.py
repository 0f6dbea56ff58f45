#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import statistics
import sys
from pathlib import Path

CORNERS = ("slow", "fast")
MODES = ("func", "shift")
INSERTION_LIMIT = 6.0
SKEW_LIMIT = 0.8
OFFSET_LIMIT = 1.5
SRAM_TARGET = 1.0

# Registers with a scheduled offset, early positive. The OUT_CLK divider is clocked early so
# that the result data registers behind it are clocked with the core registers.
REGISTER_TARGETS = {
    "u_core.u_transmitter.u_out_divider.clk_out*/CLK": 1.0,
}


class Missing(Exception):
    pass


def read_summary(folder, mode, corner):
    path = folder / f"timing_{mode}_{corner}.txt"
    if not path.exists():
        raise Missing(f"{path} is missing")
    values = {}
    for line in path.read_text().splitlines():
        key, _, value = line.partition(" ")
        values[key] = value
    for key in ("setup_wns", "setup_tns", "hold_wns", "hold_tns"):
        try:
            values[key] = float(values[key])
        except (KeyError, ValueError):
            raise Missing(f"{path} has no figure {key}")
    return values


def read_arrivals(folder, corner):
    path = folder / f"arrivals_{corner}.csv"
    if not path.exists():
        raise Missing(f"{path} is missing")
    rows = {}
    with path.open() as source:
        for row in csv.DictReader(source):
            if row["kind"] != "unclocked":
                try:
                    row["arrival"] = float(row["arrival"])
                except ValueError:
                    raise Missing(f"{path}: unreadable arrival for {row['pin']}")
            rows[row["pin"]] = row
    if not rows:
        raise Missing(f"{path} lists no clock pin")
    return rows


def judge(results):
    failed = [name for name, ok, _ in results if not ok]
    for name, ok, text in results:
        print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")
    return 1 if failed else 0


def check_timing(folder):
    results = []
    for mode in MODES:
        for corner in CORNERS:
            summary = read_summary(folder, mode, corner)
            text = (f"setup WNS {summary['setup_wns']:.3f} ns, TNS {summary['setup_tns']:.3f} ns, "
                    f"hold WNS {summary['hold_wns']:.3f} ns, TNS {summary['hold_tns']:.3f} ns")
            # setup is signed off at the slow corner, hold at both
            ok = summary["hold_wns"] >= 0 and (corner != "slow" or summary["setup_wns"] >= 0)
            results.append((f"flat {mode} {corner}", ok, text))
    return judge(results)


def scheduled_offset(row):
    if row["kind"] == "sram":
        return SRAM_TARGET
    for pattern, offset in REGISTER_TARGETS.items():
        if fnmatch.fnmatchcase(row["pin"], pattern):
            return offset
    return 0.0


def core_registers(rows):
    return [row for row in rows.values() if row["kind"] == "register" and row["clock"] == "CORE_CLK"]


# insertion over every register, skew over those without a scheduled offset
def check_clock(folder):
    results = []
    for corner in CORNERS:
        rows = read_arrivals(folder, corner)
        registers = core_registers(rows)
        if not registers:
            raise Missing(f"no CORE_CLK register in arrivals_{corner}.csv")
        unscheduled = [row for row in registers if scheduled_offset(row) == 0.0]
        latest = max(registers, key=lambda row: row["arrival"])
        insertion = latest["arrival"]
        latest_unscheduled = max(unscheduled, key=lambda row: row["arrival"])
        earliest = min(unscheduled, key=lambda row: row["arrival"])
        skew = latest_unscheduled["arrival"] - earliest["arrival"]
        results.append((f"CORE_CLK insertion {corner}", insertion <= INSERTION_LIMIT,
                        f"{insertion:.3f} ns at {latest['pin']} (limit {INSERTION_LIMIT} ns, "
                        f"{len(registers)} registers)"))
        results.append((f"CORE_CLK skew {corner}", skew <= SKEW_LIMIT,
                        f"{skew:.3f} ns from {earliest['pin']} to {latest_unscheduled['pin']} "
                        f"(limit {SKEW_LIMIT} ns, scheduled registers aside: {len(registers) - len(unscheduled)})"))
    return judge(results)


def check_schedule(folder):
    corners = {corner: read_arrivals(folder, corner) for corner in CORNERS}
    means = {}
    for corner, rows in corners.items():
        by_clock = {}
        for row in rows.values():
            if row["kind"] == "register" and scheduled_offset(row) == 0.0:
                by_clock.setdefault(row["clock"], []).append(row["arrival"])
        means[corner] = {clock: statistics.mean(values) for clock, values in by_clock.items()}

    pins = sorted(set(corners["slow"]) | set(corners["fast"]))
    header = ["pin", "clock", "target"]
    for corner in CORNERS:
        header += [f"arrival_{corner}", f"offset_{corner}"]
    for corner in CORNERS:
        header += [f"setup_in_{corner}", f"setup_out_{corner}", f"hold_in_{corner}", f"hold_out_{corner}"]

    unclocked = []
    offsets = {corner: [] for corner in CORNERS}
    scheduled = {corner: [] for corner in CORNERS}
    with (folder / "schedule.csv").open("w", newline="") as target:
        writer = csv.writer(target)
        writer.writerow(header)
        for pin in pins:
            entries = {corner: corners[corner].get(pin) for corner in CORNERS}
            if any(entry is None or entry["kind"] == "unclocked" for entry in entries.values()):
                unclocked.append(pin)
                continue
            kind = entries["slow"]["kind"]
            clock = entries["slow"]["clock"]
            pin_target = scheduled_offset(entries["slow"])
            line = [pin, clock, f"{pin_target:.3f}"]
            for corner in CORNERS:
                arrival = entries[corner]["arrival"]
                mean = means[corner].get(clock)
                offset = "" if mean is None else f"{mean - arrival:.3f}"
                if kind == "sram" and offset:
                    offsets[corner].append((float(offset), pin))
                elif pin_target != 0.0 and offset:
                    scheduled[corner].append((float(offset), pin))
                line += [f"{arrival:.3f}", offset]
            for corner in CORNERS:
                entry = entries[corner]
                line += [entry["setup_in"], entry["setup_out"], entry["hold_in"], entry["hold_out"]]
            writer.writerow(line)

    results = [("schedule pins", not unclocked,
                f"{len(pins) - len(unclocked)} clock pins scheduled, {len(unclocked)} without a clock arrival"
                + (f" (first {unclocked[0]})" if unclocked else ""))]
    summary = [f"clock pins: {len(pins) - len(unclocked)} scheduled, {len(unclocked)} without a clock arrival"]
    for corner in CORNERS:
        if not offsets[corner]:
            results.append((f"SRAM offsets {corner}", False, "no SRAM clock pin with an offset"))
            continue
        largest = max(offsets[corner])
        smallest = min(offsets[corner])
        farthest = max(offsets[corner], key=lambda entry: abs(entry[0]))
        ok = abs(farthest[0]) <= OFFSET_LIMIT
        text = (f"{len(offsets[corner])} SRAM clock pins, offsets {smallest[0]:.3f} to {largest[0]:.3f} ns "
                f"against a target of {SRAM_TARGET} ns (limit {OFFSET_LIMIT} ns either way, farthest at {farthest[1]})")
        results.append((f"SRAM offsets {corner}", ok, text))
        summary.append(f"{corner}: {text}")
        for offset, pin in scheduled[corner]:
            text = f"{pin} offset {offset:.3f} ns (limit {OFFSET_LIMIT} ns either way)"
            results.append((f"register offset {corner}", abs(offset) <= OFFSET_LIMIT, text))
            summary.append(f"{corner}: {text}")
        for clock, mean in sorted(means[corner].items()):
            summary.append(f"{corner}: mean register arrival of {clock} {mean:.3f} ns")
    (folder / "schedule_summary.txt").write_text("\n".join(summary) + "\n")
    return judge(results)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=("timing", "clock", "schedule"))
    parser.add_argument("folder", type=Path)
    args = parser.parse_args()
    try:
        status = {"timing": check_timing, "clock": check_clock, "schedule": check_schedule}[args.check](args.folder)
    except Missing as fault:
        print(f"FAIL {args.check}: {fault}")
        status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()
