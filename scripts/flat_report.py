#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import statistics
import sys
from pathlib import Path

CORNERS = ("slow", "fast")
MODES = ("func", "shift", "capture")
INSERTION_LIMIT = 6.0
SKEW_LIMIT = 0.8
OFFSET_LIMIT = 1.5
SRAM_TARGET = 1.0
# A branch can be moved by one or two tree buffers, 0.15 to 0.25 ns at the slow corner.
TOLERANCE = 0.3
STEP = 0.005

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


# The project's own rows of signoff/pending for flat timing, keyed flat-bpm_chip:ITEM.
PENDING = Path("signoff/pending")
PENDING_PREFIX = "flat-bpm_chip:"


def pending_items():
    items = {}
    if PENDING.exists():
        for line in PENDING.read_text().splitlines():
            key, _, reason = line.strip().partition(" ")
            if key.startswith(PENDING_PREFIX):
                items[key[len(PENDING_PREFIX):]] = reason.strip()
    return items


# results are (name, ok, text) or (name, ok, text, pending item)
def judge(results):
    listed = pending_items()
    failed = 0
    for result in results:
        name, ok, text = result[:3]
        item = result[3] if len(result) > 3 else None
        if not ok and item in listed:
            print(f"pending {name}: {text}, listed in signoff/pending as {PENDING_PREFIX}{item}")
        elif ok and item in listed:
            print(f"FAIL {name}: {text}, passes but signoff/pending still lists {PENDING_PREFIX}{item}")
            failed += 1
        else:
            print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")
            failed += not ok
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
    for corner in CORNERS:
        restart = read_restart(folder, corner)
        text = (f"ADC restart through the read side's clears: setup WNS {restart['setup_wns']:.3f} ns over "
                f"{restart['setup_endpoints']:.0f} endpoints, hold WNS {restart['hold_wns']:.3f} ns over "
                f"{restart['hold_endpoints']:.0f}")
        ok = restart["setup_wns"] >= 0 and restart["hold_wns"] >= 0
        results.append((f"flat func restart {corner}", ok, text, f"restart:{corner}"))
    return judge(results)


# Four launch registers and four read reset synchronizers, one of each for every partition, and
# paths through them at both checks; a report without them has timed nothing.
def read_restart(folder, corner):
    path = folder / f"restart_{corner}.txt"
    if not path.exists():
        raise Missing(f"{path} is missing")
    values = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        key, _, value = line.partition(" ")
        try:
            values[key] = float(value)
        except ValueError:
            raise Missing(f"{path}:{number}: unparsed line: {line}")
    for key in ("launch_registers", "synchronizer_outputs", "setup_endpoints", "setup_wns", "hold_endpoints",
                "hold_wns"):
        if key not in values:
            raise Missing(f"{path} has no figure {key}")
    if values["launch_registers"] != 4 or values["synchronizer_outputs"] != 4:
        raise Missing(f"{path}: {values['launch_registers']:.0f} launch registers and "
                      f"{values['synchronizer_outputs']:.0f} synchronizer outputs, not 4 and 4")
    if values["setup_endpoints"] == 0 or values["hold_endpoints"] == 0:
        raise Missing(f"{path}: no path from the launch registers through the synchronizers")
    return values


def scheduled_offset(row):
    if row["kind"] == "sram":
        return SRAM_TARGET
    for pattern, offset in REGISTER_TARGETS.items():
        if fnmatch.fnmatchcase(row["pin"], pattern):
            return offset
    return 0.0


def slack(value, pin, name):
    try:
        return float(value)
    except ValueError:
        raise Missing(f"{pin} has no {name} slack")


# A pin's paths need no more lead than gives the worst of its setup and hold slacks, into and out
# of it at both corners, this margin. More lead costs insertion and hold out of the pin.
MARGIN = 0.5


# The target is the least offset at which the pin's worst slack reaches MARGIN, or where it is
# largest if it never does. The ceiling is the largest offset that still keeps MARGIN, within the
# limit. A lead moved by delta at the slow corner moves by ratio * delta at the fast corner, the
# ratio of the pin's own offsets. Paths into the pin lose setup and gain hold, paths out of it the
# reverse.
def derive_target(pin, entries, offsets):
    ratio = {"slow": 1.0}
    ratio["fast"] = min(1.0, max(0.2, offsets["fast"] / offsets["slow"])) if offsets["slow"] > 0.05 else 1.0
    terms = []
    for corner in CORNERS:
        entry = entries[corner]
        terms.append((slack(entry["setup_in"], pin, f"setup in {corner}"), -ratio[corner]))
        terms.append((slack(entry["hold_out"], pin, f"hold out {corner}"), -ratio[corner]))
        terms.append((slack(entry["setup_out"], pin, f"setup out {corner}"), ratio[corner]))
        terms.append((slack(entry["hold_in"], pin, f"hold in {corner}"), ratio[corner]))
    low = -offsets["slow"]
    steps = int(round((OFFSET_LIMIT - offsets["slow"] - low) / STEP))
    worst = [(low + step * STEP, min(value + sign * (low + step * STEP) for value, sign in terms))
             for step in range(steps + 1)]
    enough = [delta for delta, value in worst if value >= MARGIN - 1e-9]
    if enough:
        delta, ceiling = min(enough), max(enough)
    else:
        delta = max(worst, key=lambda item: item[1])[0]
        ceiling = delta
    best = dict(worst)[delta]
    targets = {corner: offsets[corner] + ratio[corner] * delta for corner in CORNERS}
    ceilings = {corner: offsets[corner] + ratio[corner] * ceiling for corner in CORNERS}
    return targets, ceilings, best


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
    header = ["pin", "clock", "plan_target"]
    for corner in CORNERS:
        header += [f"arrival_{corner}", f"offset_{corner}", f"target_{corner}", f"ceiling_{corner}"]
    for corner in CORNERS:
        header += [f"setup_in_{corner}", f"setup_out_{corner}", f"hold_in_{corner}", f"hold_out_{corner}"]
    header.append("worst_slack_at_target")

    unclocked = []
    scheduled = []
    with (folder / "schedule.csv").open("w", newline="") as target:
        writer = csv.writer(target)
        writer.writerow(header)
        for pin in pins:
            entries = {corner: corners[corner].get(pin) for corner in CORNERS}
            if any(entry is None or entry["kind"] == "unclocked" for entry in entries.values()):
                unclocked.append(pin)
                continue
            clock = entries["slow"]["clock"]
            plan_target = scheduled_offset(entries["slow"])
            offsets = {}
            for corner in CORNERS:
                mean = means[corner].get(clock)
                offsets[corner] = None if mean is None else mean - entries[corner]["arrival"]
            targets = {corner: 0.0 for corner in CORNERS}
            ceilings = {corner: 0.0 for corner in CORNERS}
            worst = ""
            if plan_target != 0.0:
                if None in offsets.values():
                    raise Missing(f"{pin}: clock {clock} has no register mean")
                targets, ceilings, worst = derive_target(pin, entries, offsets)
                scheduled.append((pin, offsets, targets, ceilings, worst))
                worst = f"{worst:.3f}"
            line = [pin, clock, f"{plan_target:.3f}"]
            for corner in CORNERS:
                offset = "" if offsets[corner] is None else f"{offsets[corner]:.3f}"
                line += [f"{entries[corner]['arrival']:.3f}", offset, f"{targets[corner]:.3f}", f"{ceilings[corner]:.3f}"]
            for corner in CORNERS:
                entry = entries[corner]
                line += [entry["setup_in"], entry["setup_out"], entry["hold_in"], entry["hold_out"]]
            line.append(worst)
            writer.writerow(line)

    results = [("schedule pins", not unclocked,
                f"{len(pins) - len(unclocked)} clock pins scheduled, {len(unclocked)} without a clock arrival"
                + (f" (first {unclocked[0]})" if unclocked else ""))]
    summary = [f"clock pins: {len(pins) - len(unclocked)} scheduled, {len(unclocked)} without a clock arrival"]
    if not any(corners["slow"][item[0]]["kind"] == "sram" for item in scheduled):
        results.append(("SRAM offsets", False, "no SRAM clock pin with an offset"))
    for corner in CORNERS:
        misses = []
        for pin, offsets, targets, ceilings, worst in scheduled:
            short = targets[corner] - offsets[corner]
            over = offsets[corner] - ceilings[corner]
            if short > TOLERANCE or over > TOLERANCE or abs(offsets[corner]) > OFFSET_LIMIT:
                misses.append((max(short, over), pin, offsets[corner], targets[corner], ceilings[corner]))
            summary.append(f"{corner}: {pin} offset {offsets[corner]:.3f} ns, target {targets[corner]:.3f} ns, "
                           f"ceiling {ceilings[corner]:.3f} ns, worst slack at the target {worst:.3f} ns")
        shortest = max(scheduled, key=lambda item: item[2][corner] - item[1][corner])
        text = (f"{len(scheduled)} scheduled clock pins, {len(misses)} outside target - {TOLERANCE} ns to ceiling + "
                f"{TOLERANCE} ns or beyond {OFFSET_LIMIT} ns; furthest short {shortest[0]} at {shortest[1][corner]:.3f} ns "
                f"against {shortest[2][corner]:.3f} ns")
        results.append((f"schedule {corner}", not misses, text))
        for error, pin, offset, pin_target, ceiling in sorted(misses, reverse=True)[:10]:
            print(f"  miss {corner}: {pin} offset {offset:.3f} ns, target {pin_target:.3f} ns, ceiling {ceiling:.3f} ns")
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
