#!/usr/bin/env python3
# ============================================================================
# eco_timing_note.py  Timing note of the kit-update ECO builds
# ============================================================================

import argparse
import json
import re
import subprocess
import sys
import textwrap
from pathlib import Path

MODES = ["func", "shift"]
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
SETUP_TYPES = {"setup", "output setup", "recovery"}
HOLD_TYPES = {"hold", "output hold", "removal"}
BANNED = "sg13g2_mux4_1 sg13g2_a221oi_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_buf_1 sg13g2_inv_1"


class NoteError(Exception):
    pass


def read_text(path):
    if not path.is_file():
        raise NoteError(f"missing {path}")
    return path.read_text()


# Slack of every endpoint from sign-off's timing tables
def slacks(signoff, mode, corner):
    table = signoff / "timing" / mode / corner / "sta.tsv"
    setup, hold = [], []
    for line in read_text(table).splitlines():
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) < 5:
            raise NoteError(f"{table}: short slack line: {line}")
        value = float(fields[4])
        if fields[2] in SETUP_TYPES:
            setup.append(value)
        elif fields[2] in HOLD_TYPES:
            hold.append(value)
        else:
            raise NoteError(f"{table}: unknown check type {fields[2]!r}")
    if not setup or not hold:
        raise NoteError(f"{table}: no setup or no hold slacks")
    return setup, hold


def worst_total(values):
    return min(values), sum(value for value in values if value < 0)


def report(signoff):
    data = json.loads(read_text(signoff / "report.json"))
    return data


# Pins over a limit from sign-off's electrical items
def electrical(data):
    check = data["checks"].get("electrical")
    if not check or not check.get("items"):
        raise NoteError(f"{data['name']}: no electrical check in the report")
    worst = {}
    for item in check["items"]:
        kind = item["name"].split("/")[0]
        if kind not in ("slew", "capacitance", "fanout"):
            worst["other"] = worst.get("other", 0) + (item["status"] != "pass")
            continue
        match = re.match(r"(\d+) pins? over", item["text"])
        if not match:
            raise NoteError(f"{data['name']}: unparsed electrical item {item['text']!r}")
        worst[kind] = max(worst.get(kind, 0), int(match.group(1)))
    return worst


def banned_count(netlist):
    result = subprocess.run([sys.executable, str(Path(__file__).with_name("banned_cells.py")),
                             "--cells", BANNED, str(netlist)], capture_output=True, text=True)
    counts = re.findall(r"^\s+sg13g2_\S+\s+(\d+)$", result.stdout, re.M)
    if len(counts) != len(BANNED.split()):
        raise NoteError(f"banned_cells.py gave no count table for {netlist}:\n{result.stdout}{result.stderr}")
    return sum(int(count) for count in counts)


# Cell and net counts of the swap and repair stages
def eco_counts(build):
    swap = read_text(build / "swap.log")
    repair = read_text(build / "eco_repair.log")
    swapped = re.search(r"^eco: swap (\d+) cells replaced", swap, re.M)
    swap_nets = re.search(r"^eco: swap (\d+) nets rerouted", swap, re.M)
    cells = re.search(r"^eco: cells (\d+) added, (\d+) removed, (\d+) resized, (\d+) moved", repair, re.M)
    nets = re.search(r"^eco: nets (\d+) rerouted", repair, re.M)
    violations = re.search(r"^eco: route violations (\S+), antenna nets (\S+)", repair, re.M)
    if not (swapped and swap_nets and cells and nets and violations):
        raise NoteError(f"{build}: swap or repair log lacks its eco: summary lines")
    return {
        "swapped": int(swapped.group(1)),
        "added": int(cells.group(1)),
        "removed": int(cells.group(2)),
        "resized": int(cells.group(3)),
        "moved": int(cells.group(4)),
        "rerouted": int(swap_nets.group(1)) + int(nets.group(1)),
        "route_violations": violations.group(1),
    }


def table(header, rows, intro):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = textwrap.wrap(intro, 100) + ["", rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines += [rule, ""]
    return lines


def main():
    parser = argparse.ArgumentParser(description="Writes the timing note of the kit-update ECO builds.")
    parser.add_argument("--signoff", required=True, type=Path, help="sign-off output folder (build/signoff)")
    parser.add_argument("--build", required=True, type=Path, help="build folder (build)")
    parser.add_argument("--run", required=True, help="the run that made the builds, for the note")
    parser.add_argument("--output", required=True, type=Path)
    args = parser.parse_args()

    levels = [("das_group", "das_group", "das_group-eco", "das_group_eco"),
              ("das_top", "das_top", "das_top-eco", "das_top_eco")]
    timing_rows, electrical_rows, cell_rows = [], [], []
    for level, frozen, eco, eco_build in levels:
        reports = {}
        for build, name in (("frozen", frozen), ("ECO", eco)):
            reports[build] = report(args.signoff / name)
            for mode in MODES:
                for corner in CORNERS:
                    setup, hold = slacks(args.signoff / name, mode, corner)
                    setup_wns, setup_tns = worst_total(setup)
                    hold_wns, hold_tns = worst_total(hold)
                    timing_rows.append([level, build, mode, corner, f"{setup_wns:+.3f}", f"{setup_tns:.3f}",
                                        f"{hold_wns:+.3f}", f"{hold_tns:.3f}"])
            over = electrical(reports[build])
            netlist = args.signoff / name / "layout" / "final.v"
            electrical_rows.append([level, build, over.get("slew", 0), over.get("capacitance", 0),
                                    over.get("fanout", 0), over.get("other", 0), banned_count(netlist),
                                    reports[build]["verdict"]])
        counts = eco_counts(args.build / eco_build)
        cell_rows.append([level, counts["swapped"], counts["resized"], counts["added"], counts["removed"],
                          counts["moved"], counts["rerouted"], counts["route_violations"]])

    lines = [
        "==========================",
        "Kit-update ECO timing note",
        "==========================",
        "",
        ".. sectnum::",
        "",
        f".. This file is generated by scripts/eco_timing_note.py from {args.run}; do not edit it.",
        "",
        "The kit update bans six cells and raises the wire capacitance by 10% on Metal1 to Metal5 and",
        "by 5% on TopMetal1 and TopMetal2. The ECO build of each level starts from its frozen routed",
        "database, swaps every banned cell for a legal equivalent, reroutes the swapped nets, and runs",
        "the repair round at the raised capacitance. The figures below come from sign-off's runs on the",
        f"frozen and the ECO builds of {args.run}. The frozen builds are timed on the installed kit,",
        "the ECO builds on the updated one.",
        "",
        "Timing",
        "======",
        "",
    ]
    lines += table(["Level", "Build", "Mode", "Corner", "Setup WNS", "Setup TNS", "Hold WNS", "Hold TNS"],
                   timing_rows,
                   "Worst and total negative slack (ns) of every mode and corner are listed below. Setup counts "
                   "register, output and recovery checks, hold counts register, output and removal checks.")
    lines += ["Electrical and cells", "====================", ""]
    lines += table(["Level", "Build", "Slew misses", "Load misses", "Fanout misses", "Other misses", "Banned cells", "Verdict"],
                   electrical_rows,
                   "Pins over a limit (the worst mode and corner of each kind), other electrical items that failed (port buffers), banned cells in the final netlist and "
                   "sign-off's verdict of each build are listed below.")
    lines += ["ECO changes", "===========", ""]
    lines += table(["Level", "Swapped", "Resized", "Added", "Removed", "Moved", "Nets rerouted", "Route violations"],
                   cell_rows,
                   "The changes of each ECO build are listed below. Swapped cells come from the swap stage, the "
                   "others from the repair round, and rerouted nets count both.")
    args.output.write_text("\n".join(lines).rstrip() + "\n")
    print(f"eco_timing_note: wrote {args.output}")


if __name__ == "__main__":
    try:
        main()
    except (NoteError, KeyError, ValueError) as error:
        print(f"eco_timing_note: FAIL, {error}", file=sys.stderr)
        sys.exit(1)
