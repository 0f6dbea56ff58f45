#!/usr/bin/env python3
"""Power of a level by cell class and by register group, from sign-off's power/instances.tsv.

Writes reStructuredText tables: classes before and after, and each register group of the
level's list with its flip-flops, load condition, load rate, the plan's expected power
(release power times the load rate) and the measured power after.
"""

import argparse
import csv
import re
import sys
from collections import defaultdict

# name, pattern of the register (indices and suffixes removed), load condition, load rate in the
# workload, and the rates that the plan expects the gated group to run at (None: not gated)
GROUPS = {
    "bpm_chip": [
        ("SPI held command", r"u_core\.u_spi\.(held_write|held_addr|request_toggle)", "issue of a read or a write (SCK)", "below 0.01", (0.01,)),
        ("SPI held write data", r"u_core\.u_spi\.held_wdata", "issue of a write (SCK)", "below 0.01", (0.01,)),
        ("register bus request", r"u_core\.u_register_bus\.(bus_we|bus_addr|unit|bus_wdata)", "start of a request", "below 0.01", (0.01,)),
        ("register bus read data", r"u_core\.u_register_bus\.read_data", "read answer", "below 0.01", (0.01,)),
        ("gains", r"u_core\.u_registers\.gain", "write of that GAIN register", "below 0.01", (0.01,)),
        ("slot configuration", r"u_core\.u_registers\.(last_bucket|turn_offset)", "write of SLOT_CFG", "below 0.01", (0.01,)),
        ("overrange count", r"u_core\.u_registers\.overrange_count", "write, or an overrange below saturation", "below 1/6", (1 / 6,)),
        ("next-bucket candidates", r"u_core\.u_slot_timer\.(count_bucket|offset_bucket)", "phase 0", "1/6", (1 / 6,)),
        ("slot registers", r"u_core\.u_slot_timer\.(bucket|word|slot_run)", "phase 5", "1/6", (1 / 6,)),
        ("gate table read data", r"u_core\.u_slot_timer\.u_gate_table\.rdata", "phase 4 of an access", "below 0.01", (0.01,)),
        ("slot tags", r"u_core\.u_tags_(capture|frame)\.stage", "phase 5", "1/6", (1 / 6,)),
        ("combiner samples", r"u_core\.u_combiner\.sample", "phase 5", "1/6", (1 / 6,)),
        ("frame", r"u_core\.u_frame_builder\.frame_[a-z_]+", "phase 4", "1/6", (1 / 6,)),
        ("averager old sums", r"u_core\.u_averager\.(pos_old|int_old)", "phases 1 and 4", "1/3", (1 / 3,)),
        ("divider", r"u_core\.u_divider\..*", "every cycle", "1", None),
        ("combiner pipeline", r"u_core\.u_combiner\.(product_high|product_low|electrode|sum_[0-9]+|sigma|delta_x|delta_y)", "every cycle", "1", None),
        ("SPI shift registers", r"u_core\.u_spi\.(shift_in|shift_out|bit_count|frame_read|spi_miso)", "SCK edges of a transfer", "most edges", None),
        ("landing and read registers", r"u_core\.(u_register_bus\.answer_data_landed|u_registers\.local_rdata)", "every cycle", "1", None),
    ],
    "electrode": [
        ("tap delay", r"u_taps\.(tap_delay|g_delay\.g_stage\.tap_stage)", "tag adapt bit of the word entering the stage", "0.25 (U), 0.375 (D)", (0.25, 0.375)),
        ("step delay", r"u_taps\.(step_delay|g_delay\.g_stage\.step_stage)", "as the tap delay", "0.25, 0.375", (0.25, 0.375)),
        ("candidate sums", r"u_taps\.(tap_keep|tap_plus|tap_minus|g_delay\.(keep|plus|minus)_word)", "tag[9] adapt bit", "0.25, 0.375", (0.25, 0.375)),
        ("sample history", r"u_taps\.history_[ud]", "slot pulse 4 with a corrected sample", "1/6", (1 / 6,)),
        ("port B write data", r"u_taps\.(port_b_wdata|port_b_address|g_port_b\.write_(data|address))", "update or access of the filter", "0.25 (U), 0.375 (D)", (0.25, 0.375)),
        ("port B read data", r"u_taps\.port_b_rdata_held", "access read data (was every cycle)", "below 0.01", (0.01,)),
        ("tap access", r"u_taps\.access_(write|address|wdata)_held", "register request", "below 0.01", (0.01,)),
        ("baseline step", r"u_baseline\.(corrected_[ud]|corrected_present|step_[ud]_held|base_[ud]_held|update_held|bucket_held)", "slot pulse 3", "1/6", (1 / 6,)),
        ("baseline update", r"u_baseline\.(write_address|write_data|peak_magnitude|peak_bucket)", "slot pulse 4", "1/6", (1 / 6,)),
        ("baseline access", r"u_baseline\.access_(write|address|wdata)_held", "register request", "below 0.01", (0.01,)),
        ("slot registers", r"slot_(bucket|fill|set|run)_held", "slot pulse 1", "1/6", (1 / 6,)),
        ("sample", r"(sample|sample_present|sample_output|sample_status|history_count)", "slot pulse 2", "1/6", (1 / 6,)),
        ("filter outputs", r"u_taps\.filtered_[ud]", "window cycle 10", "1/6", (1 / 6,)),
        ("peak", r"u_regs\.largest_(magnitude|bucket)", "larger peak or clear", "below 0.05", (0.05,)),
        ("multiplier", r"u_taps\.g_filter\.u_word\.(stage_word|code|word_sum)", "every cycle", "1", None),
        ("tap read and samples", r"u_taps\.(read_word|sample_word|tag|accumulator)", "every cycle", "1", None),
        ("FIFO entries", r"u_capture\.entry", "ADC falling edge, one entry a pair", "1/8", None),
        ("pin registers", r"(reg_(req|we|addr|wdata)_q|slot_(start|bucket|fill|set|run)_q|reg_ack|reg_rdata|smp_(valid|u|d|status))", "every cycle, or slot pulse 18 at the outputs", "1, or 1/6", None),
        ("baseline read data", r"u_baseline\.read_data", "every cycle", "1", None),
        ("FIFO pair", r"u_fifo_read\.pair", "strobe with a pair, a load enable", "1/6", None),
    ],
}

FLOP = re.compile(r"sg13g2_(s?dfrbp|sdf|dfrbp|dllrq|dlhq|dlhr)")


def register_name(instance):
    name = re.sub(r"\$.*", "", instance)
    return re.sub(r"\[\d+\]", "", name)


def cell_class(instance, cell):
    if FLOP.match(cell):
        return "flip-flops and latches"
    if cell.startswith("sg13g2_slgcp") or cell.startswith("sg13g2_lgcp"):
        return "clock gates"
    if cell.startswith("RM_"):
        return "SRAMs"
    if "clkbuf" in instance or "clkload" in instance or "sram_clock" in instance:
        return "clock tree buffers"
    if cell.startswith("sg13g2_IOPad"):
        return "pads"
    if re.match(r"sg13g2_(fill|decap|antenna|tie)", cell):
        return "fill, ties and diodes"
    if cell.startswith("sg13g2_dlygate"):
        return "delay cells"
    return "logic and buffers"


def read(path, groups):
    classes = defaultdict(lambda: [0, 0.0])
    per_group = defaultdict(lambda: [0, 0.0])
    rows = 0
    with open(path) as table:
        reader = csv.DictReader(table, delimiter="\t")
        if reader.fieldnames is None or not {"instance", "cell", "total_w"} <= set(reader.fieldnames):
            sys.exit(f"FAIL {path}: no instance, cell and total_w columns")
        for row in reader:
            try:
                power = float(row["total_w"]) * 1e3
            except (TypeError, ValueError):
                sys.exit(f"FAIL {path}: line {reader.line_num}: unreadable power {row['total_w']!r}")
            rows += 1
            name_class = cell_class(row["instance"], row["cell"])
            classes[name_class][0] += 1
            classes[name_class][1] += power
            if name_class != "flip-flops and latches":
                continue
            register = register_name(row["instance"])
            for name, pattern, *_ in groups:
                if re.fullmatch(pattern, register):
                    per_group[name][0] += 1
                    per_group[name][1] += power
                    break
            else:
                per_group["other registers"][0] += 1
                per_group["other registers"][1] += power
    if rows == 0:
        sys.exit(f"FAIL {path}: no instances")
    return classes, per_group


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - " + row[0])
        lines += ["     - " + cell for cell in row[1:]]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(GROUPS))
    parser.add_argument("--before", required=True, help="instances.tsv of the release run")
    parser.add_argument("--after", required=True, help="instances.tsv of the new run")
    parser.add_argument("--runs", required=True, help="names of the two runs, as 'before,after'")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    groups = GROUPS[args.level]
    before_run, after_run = args.runs.split(",")
    classes_before, groups_before = read(args.before, groups)
    classes_after, groups_after = read(args.after, groups)

    total_before = sum(value[1] for value in classes_before.values())
    total_after = sum(value[1] for value in classes_after.values())
    class_rows = []
    for name in sorted(set(classes_before) | set(classes_after), key=lambda n: -classes_before.get(n, [0, 0])[1]):
        count_b, power_b = classes_before.get(name, [0, 0.0])
        count_a, power_a = classes_after.get(name, [0, 0.0])
        class_rows.append([name, f"{count_b:,}", f"{power_b:.2f}", f"{count_a:,}", f"{power_a:.2f}"])
    class_rows.append(["total", "", f"{total_before:.2f}", "", f"{total_after:.2f}"])

    group_rows = []
    for name, _, condition, rate, rates in groups + [("other registers", "", "various", "", None)]:
        count_b, power_b = groups_before.get(name, [0, 0.0])
        count_a, power_a = groups_after.get(name, [0, 0.0])
        if count_b == 0 and count_a == 0:
            sys.exit(f"FAIL group {name!r} matches no register in either run")
        expected = power_b * sum(rates) / len(rates) if rates else power_b
        group_rows.append([name, f"{count_b} / {count_a}", condition, rate, "yes" if rates else "no",
                           f"{power_b:.2f}", f"{expected:.2f}", f"{power_a:.2f}"])

    with open(args.output, "w") as out:
        out.write(f".. generated by scripts/power_breakdown.py from sign-off's power tables of runs {before_run} and {after_run}\n\n")
        out.write(table(["class", f"cells, {before_run}", f"mW, {before_run}", f"cells, {after_run}", f"mW, {after_run}"], class_rows))
        out.write("\n")
        out.write(table(["register group", "flip-flops before / after", "load condition", "load rate", "gated",
                         f"mW, {before_run}", "mW, plan", f"mW, {after_run}"], group_rows))
    print(f"{args.level}: {total_before:.2f} mW in {before_run}, {total_after:.2f} mW in {after_run}")


if __name__ == "__main__":
    main()
