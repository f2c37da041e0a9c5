#!/usr/bin/env python3
# ============================================================================
# kit_update_check.py  Variant platform held against the kit
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
import tempfile

TOLERANCE = 1e-6
SHOWN = 4

problems = {}


def problem(group, text):
    problems.setdefault(group, []).append(text)


def ratio(value, base):
    return value / base if base else float("nan")


def matches(value, expected):
    return abs(value - expected) <= TOLERANCE * max(abs(expected), abs(value))


# ----------------------------------------------------------------------------
# OpenROAD sessions
# ----------------------------------------------------------------------------
# One session reads the kit's setRC.tcl, the other the variant's, since the
# command changes the database's layers as well. Each prints the RC that the
# estimators hold per layer, and the variant's also reads its Liberty copies.

SESSION = r"""
set platform $::env(CHECK_PLATFORM)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

# Liberty copies, each found by the library that it adds
set libraries {}
foreach file $::env(CHECK_LIBERTY) {
  set before [lmap library [get_libs -quiet *] {get_name $library}]
  read_liberty $file
  foreach library [get_libs *] {
    if {[get_name $library] ni $before} {
      lappend libraries [list $file [get_name $library]]
    }
  }
}
if {$libraries eq {}} {
  read_liberty $::env(CHECK_LINK_LIBERTY)
}
read_verilog $::env(CHECK_PROBE)
link_design probe
source $platform/setRC.tcl

set scene [sta::cmd_scene]
foreach layer [[ord::get_db_tech] getLayers] {
  set name [$layer getName]
  if {[$layer getRoutingLevel] > 0} {
    lassign [est::dblayer_wire_rc $layer] db_res db_cap
    puts "check layer $name [$layer getRoutingLevel] [ord::dbu_to_microns [$layer getWidth]]\
      [est::layer_resistance $layer $scene] [est::layer_capacitance $layer $scene] $db_res $db_cap"
  } elseif {[$layer getType] eq "CUT"} {
    puts "check via $name [est::layer_resistance $layer $scene]"
  }
}
puts "check wire signal [est::wire_signal_resistance $scene] [est::wire_signal_capacitance $scene]"
puts "check wire clock [est::wire_clk_resistance $scene] [est::wire_clk_capacitance $scene]"

foreach entry $libraries {
  lassign $entry file name
  set found {}
  foreach cell $::env(CHECK_BANNED) {
    if {[llength [get_lib_cells -quiet $name/$cell]] > 0} {
      lappend found $cell
    }
  }
  puts "check liberty [file tail $file] [llength [get_lib_cells $name/*]] $found"
}
puts "check end"
"""


def session(platform, link_liberty, liberty, banned, work, label):
    probe = os.path.join(work, "probe.v")
    with open(probe, "w") as handle:
        handle.write("module probe (input a, output y);\n"
                     "  sg13g2_buf_2 u_buffer (.A(a), .X(y));\nendmodule\n")
    script = os.path.join(work, "session.tcl")
    with open(script, "w") as handle:
        handle.write(SESSION)
    environment = dict(os.environ, CHECK_PLATFORM=platform, CHECK_LINK_LIBERTY=link_liberty,
                       CHECK_PROBE=probe, CHECK_LIBERTY=" ".join(liberty),
                       CHECK_BANNED=" ".join(banned))
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script],
                                env=environment, capture_output=True, text=True, timeout=300)
    except (OSError, subprocess.TimeoutExpired) as error:
        problem("openroad", f"openroad ({label}): {error}")
        return None
    lines = [line.split()[1:] for line in result.stdout.splitlines() if line.startswith("check ")]
    if result.returncode != 0 or not lines or lines[-1] != ["end"]:
        tail = (result.stdout + result.stderr).strip().splitlines()[-5:]
        problem("openroad", f"openroad ({label}) stopped, exit {result.returncode}: " + " | ".join(tail))
        return None
    data = {"layer": [], "via": {}, "wire": {}, "liberty": {}}
    for words in lines[:-1]:
        if words[0] == "layer":
            name, level, width = words[1], int(words[2]), float(words[3])
            data["layer"].append((name, level, width, *map(float, words[4:8])))
        elif words[0] == "via":
            data["via"][words[1]] = float(words[2])
        elif words[0] == "wire":
            data["wire"][words[1]] = (float(words[2]), float(words[3]))
        elif words[0] == "liberty":
            data["liberty"][words[1]] = (int(words[2]), words[3:])
    return data


# ----------------------------------------------------------------------------
# Flow estimates
# ----------------------------------------------------------------------------
# Placement, repair and the ECO rounds estimate wires with the project's
# layer_rc.tcl on top of the platform's file. It may override a layer per
# corner, so it is read as the ECO rounds read it, with both corners loaded.

FLOW_SESSION = r"""
set platform $::env(CHECK_PLATFORM)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
define_corners slow fast
read_liberty -corner slow $::env(CHECK_SLOW)
read_liberty -corner fast $::env(CHECK_FAST)
read_verilog $::env(CHECK_PROBE)
link_design probe
set ::env(PLATFORM_DIR) $platform
source $::env(CHECK_LAYER_RC)
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getRoutingLevel] > 0} {
      puts "check estimate $corner [$layer getName] [est::layer_capacitance $layer $scene]"
    }
  }
}
puts "check end"
"""


def flow_session(platform, corners, layer_rc, flow, work, label):
    liberty = {}
    for corner in ("slow", "fast"):
        names = [name for name in corners if name.startswith(corner)]
        liberty[corner] = os.path.join(platform, "lib", f"sg13g2_stdcell_{names[0]}.lib") if names else ""
    script = os.path.join(work, "flow_session.tcl")
    with open(script, "w") as handle:
        handle.write(FLOW_SESSION)
    environment = dict(os.environ, CHECK_PLATFORM=platform, CHECK_SLOW=liberty["slow"],
                       CHECK_FAST=liberty["fast"], CHECK_PROBE=os.path.join(work, "probe.v"),
                       CHECK_LAYER_RC=layer_rc, TOP_FLOW=flow)
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script],
                                env=environment, capture_output=True, text=True, timeout=300)
    except (OSError, subprocess.TimeoutExpired) as error:
        problem("estimates", f"openroad (flow {label}): {error}")
        return None
    lines = [line.split()[1:] for line in result.stdout.splitlines() if line.startswith("check ")]
    if result.returncode != 0 or not lines or lines[-1] != ["end"]:
        tail = (result.stdout + result.stderr).strip().splitlines()[-5:]
        problem("estimates", f"openroad (flow {label}) stopped, exit {result.returncode}: " + " | ".join(tail))
        return None
    return {(words[1], words[2]): float(words[3]) for words in lines[:-1] if words[0] == "estimate"}


def check_estimates(kit_values, values, factors, layer_rc, flow):
    print(f"Flow estimates ({os.path.relpath(layer_rc)}, TOP_FLOW={flow}, per um as OpenROAD holds it)")
    print(f"  {'corner':6} {'layer':11} {'kit pF/um':>11} {'variant':>11} {'ratio':>7} {'factor':>6}  result")
    for (corner, name), base in sorted(kit_values.items()):
        value = values.get((corner, name))
        if value is None:
            problem("estimates", f"estimates {corner} {name}: missing in the variant's session")
            continue
        good = base > 0 and matches(value, base * factors[name])
        if not good:
            problem("estimates", f"estimates {corner} {name}: {value * 1e6:.6g} pF/um is"
                                 f" {ratio(value, base):.4f} times the kit's, expected {factors[name]:g}")
        print(f"  {corner:6} {name:11} {base * 1e6:11.5e} {value * 1e6:11.5e} {ratio(value, base):7.4f}"
              f" {factors[name]:6.2f}  {'ok' if good else 'FAIL'}")


# ----------------------------------------------------------------------------
# Liberty and flow settings
# ----------------------------------------------------------------------------

CELL = re.compile(r'^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', re.M)


def check_liberty(kit, variant, corners, banned, tool):
    print("Liberty")
    if not os.path.isdir(os.path.join(variant, "lib")):
        problem("liberty", f"liberty: {variant}/lib is missing")
        return
    print(f"  {'file':44} {'cells':>5} {'read':>5} {'kit':>5}  banned left  result")
    checked = 0
    for name in sorted(os.listdir(os.path.join(variant, "lib"))):
        if name.endswith(".lib"):
            checked += 1
            left = sorted(set(CELL.findall(open(os.path.join(variant, "lib", name)).read())) & banned)
            if left:
                problem("liberty", f"liberty {name}: still has {' '.join(left)}")

    for corner in corners:
        name = f"sg13g2_stdcell_{corner}.lib"
        path = os.path.join(variant, "lib", name)
        kit_path = os.path.join(kit, "lib", name)
        if not os.path.isfile(path):
            problem("liberty", f"liberty {corner}: {path} is missing")
            continue
        if os.path.realpath(path) == os.path.realpath(kit_path):
            problem("liberty", f"liberty {corner}: {name} is the kit's own file, not a copy")
        cells = set(CELL.findall(open(path).read()))
        kit_cells = set(CELL.findall(open(kit_path).read()))
        left = sorted(cells & banned)
        lost = sorted(kit_cells - banned - cells)
        added = sorted(cells - kit_cells)
        if lost:
            problem("liberty", f"liberty {corner}: lost {' '.join(lost)}, which are not banned")
        if added:
            problem("liberty", f"liberty {corner}: has {' '.join(added)}, which the kit lacks")
        seen = tool.get(name) if tool else None
        if seen is None:
            problem("liberty", f"liberty {corner}: OpenROAD did not read {name}")
        elif seen[1]:
            problem("liberty", f"liberty {corner}: OpenROAD finds {' '.join(seen[1])}")
        elif seen[0] != len(cells):
            problem("liberty", f"liberty {corner}: OpenROAD reads {seen[0]} cells, the file has {len(cells)}")
        state = "ok" if not (left or lost or added or seen is None or seen[1]) else "FAIL"
        read = str(seen[0]) if seen else "-"
        print(f"  {name:44} {len(cells):5} {read:>5} {len(kit_cells):5}  {' '.join(left) or 'none':11}  {state}")
    print(f"  every Liberty of the variant's lib/: {checked} files read")


def check_dont_use(variant, banned):
    path = os.path.join(variant, "dont_use.txt")
    if not os.path.isfile(path):
        problem("dont_use", f"dont_use: {path} is missing")
        return
    listed = set(open(path).read().split())
    missing = sorted(banned - listed)
    if missing:
        problem("dont_use", f"dont_use: dont_use.txt lacks {' '.join(missing)}")
    print(f"dont_use.txt: {len(listed)} cells, banned missing: {' '.join(missing) or 'none'}")


SETTINGS = ("DONT_USE_CELLS", "MIN_BUF_CELL_AND_PORTS", "ABC_DRIVER_CELL", "TIEHI_CELL_AND_PORT",
            "TIELO_CELL_AND_PORT", "RCX_RULES", "SLOW_LIB_FILES", "FAST_LIB_FILES", "TYP_LIB_FILES")


def check_settings(kit, variant, banned):
    makefile = "include $(PLATFORM_DIR)/config.mk\nshow:\n" + "".join(
        f"\t@echo '{name}=$({name})'\n" for name in SETTINGS)
    result = subprocess.run(["make", "--no-print-directory", "-f", "-", "show",
                             f"PLATFORM_DIR={variant}"], input=makefile, capture_output=True, text=True)
    values = dict(line.split("=", 1) for line in result.stdout.splitlines() if "=" in line)
    if result.returncode != 0 or set(values) != set(SETTINGS):
        problem("settings", f"settings: make could not read {variant}/config.mk: {result.stderr.strip()}")
        return
    missing = sorted(banned - set(values["DONT_USE_CELLS"].split()))
    if missing:
        problem("settings", f"settings: DONT_USE_CELLS lacks {' '.join(missing)}")
    for name in ("MIN_BUF_CELL_AND_PORTS", "ABC_DRIVER_CELL", "TIEHI_CELL_AND_PORT", "TIELO_CELL_AND_PORT"):
        cell = values[name].split()[0] if values[name].split() else ""
        if cell in banned:
            problem("settings", f"settings: {name} names the banned {cell}")
    rules = os.path.realpath(values["RCX_RULES"])
    if rules != os.path.realpath(os.path.join(variant, "rcx_patterns.rules")) \
            or os.path.islink(os.path.join(variant, "rcx_patterns.rules")):
        problem("settings", f"settings: RCX_RULES is {rules}, not the variant's own rules")
    for name in ("SLOW_LIB_FILES", "FAST_LIB_FILES", "TYP_LIB_FILES"):
        for path in values[name].split():
            if "stdcell" in os.path.basename(path) and os.path.realpath(path).startswith(kit + os.sep):
                problem("settings", f"settings: {name} reads the kit's {os.path.basename(path)}")
    print(f"flow settings: DONT_USE_CELLS {values['DONT_USE_CELLS']}")
    print(f"               MIN_BUF_CELL_AND_PORTS {values['MIN_BUF_CELL_AND_PORTS']}")


# ----------------------------------------------------------------------------
# Extraction rules
# ----------------------------------------------------------------------------
# Capacitance sits in the coupling and fringe columns of the OVER, UNDER and
# DIAGUNDER tables. RESOVER tables and every distance and resistance column
# must be the kit's.

def check_rules(kit, variant, layers, factors, name="rcx_patterns.rules"):
    kit_lines = open(os.path.join(kit, "rcx_patterns.rules")).read().splitlines()
    path = os.path.join(variant, name)
    if not os.path.isfile(path):
        problem("rcx", f"rcx: {path} is missing")
        return
    lines = open(path).read().splitlines()
    if len(lines) != len(kit_lines):
        problem("rcx", f"rcx: {len(lines)} lines against the kit's {len(kit_lines)}")
        return

    names = {level: name for name, level, *_ in layers}
    widths = {level: width for _, level, width, *_ in layers}
    summary = {}
    model = None
    level = kind = None
    in_table = False
    for number, (kit_line, line) in enumerate(zip(kit_lines, lines), 1):
        where = f"rcx line {number}"

        # Table rows
        if in_table and kit_line != "END DIST":
            kit_words, words = kit_line.split(), line.split()
            try:
                kit_values = [float(word) for word in kit_words]
                values = [float(word) for word in words]
            except ValueError:
                problem("rcx", f"{where}: unparsed row '{line}'")
                continue
            if len(kit_values) != 4 or len(values) != 4:
                problem("rcx", f"{where}: row '{line}' has not four columns")
                continue
            entry = summary.setdefault((model, level),
                                       {"cap": 0, "low": None, "high": None, "kept": 0, "bad": 0})
            columns = (1, 2) if kind != "RESOVER" else ()
            for column in range(4):
                base, value = kit_values[column], values[column]
                if column in columns:
                    expected = base * factors[names[level]]
                    if not matches(value, expected):
                        entry["bad"] += 1
                        problem(f"rcx {names[level]}",
                                f"{where} ({names[level]} {kind}): capacitance {value:g} is"
                                f" {ratio(value, base):.4f} times the kit's {base:g},"
                                f" expected {factors[names[level]]:g}")
                    if base:
                        entry["cap"] += 1
                        scale = value / base
                        entry["low"] = scale if entry["low"] is None else min(entry["low"], scale)
                        entry["high"] = scale if entry["high"] is None else max(entry["high"], scale)
                elif value != base:
                    entry["bad"] += 1
                    problem(f"rcx {names[level]}",
                            f"{where} ({names[level]} {kind}): column {column + 1} is {value:g},"
                            f" the kit's {base:g}, and must stay")
                else:
                    entry["kept"] += 1
            continue

        # Every other line is the kit's own
        if line != kit_line:
            problem("rcx", f"{where}: '{line}' differs from the kit's '{kit_line}'")
        in_table = kit_line.startswith("DIST count")
        header = re.match(r"^Metal (\d+) (\w+)", kit_line)
        if kit_line.startswith("DensityModel"):
            model = kit_line.split()[1]
        elif header:
            level, kind = int(header.group(1)), header.group(2)
            if level not in names:
                problem("rcx", f"{where}: layer {level} is no routing layer")
                return
        elif in_table and abs(float(kit_line.split()[-1]) - widths[level]) > 1e-6:
            problem("rcx", f"{where}: width {kit_line.split()[-1]} is not that of {names[level]}"
                           f" ({widths[level]})")

    print(f"Extraction rules ({name})")
    print(f"  {'model':5} {'layer':10} {'factor':>6} {'entries':>7} {'lowest':>8} {'highest':>8}"
          f" {'kept':>5}  result")
    for (model, level), entry in sorted(summary.items(), key=lambda item: (item[0][0], item[0][1])):
        factor = factors[names[level]]
        good = entry["cap"] > 0 and entry["bad"] == 0
        if entry["cap"] == 0:
            problem("rcx", f"rcx {names[level]}: no capacitance entry found")
        print(f"  {model:5} {names[level]:10} {factor:6.2f} {entry['cap']:7} {entry['low'] or 0:8.5f}"
              f" {entry['high'] or 0:8.5f} {entry['kept']:5}  {'ok' if good else 'FAIL'}")


# ----------------------------------------------------------------------------
# Layer RC
# ----------------------------------------------------------------------------
# The base is the RC that OpenROAD's database holds after the kit's setRC.tcl:
# the file's value, or the tech LEF's for a layer that the file leaves out.

def check_layer_rc(kit_data, data, factors, wire_factor):
    print("Layer RC (setRC.tcl, per um as OpenROAD holds it)")
    print(f"  {'layer':11} {'kit pF/um':>11} {'variant':>11} {'ratio':>7} {'factor':>6}"
          f" {'kit kohm/um':>11} {'variant':>11}  result")
    variant_layers = {name: rest for name, *rest in data["layer"]}
    unset = []
    for name, level, width, kit_res, kit_cap, base_res, base_cap in kit_data["layer"]:
        if name not in variant_layers:
            problem("setRC", f"setRC {name}: missing in the variant's session")
            continue
        _, _, res, cap, _, _ = variant_layers[name]
        expected = base_cap * factors[name]
        good = True
        if not matches(cap, expected) or cap <= 0:
            problem("setRC", f"setRC {name}: capacitance {cap * 1e6:.6g} pF/um is"
                             f" {ratio(cap, base_cap):.4f} times the kit's, expected {factors[name]:g}")
            good = False
        if not matches(res, base_res) or res <= 0:
            problem("setRC", f"setRC {name}: resistance {res * 1e-9:.6g} kohm/um, the kit's is"
                             f" {base_res * 1e-9:.6g}")
            good = False
        mark = " "
        if kit_cap == 0:
            unset.append(name)
            mark = "*"
        print(f"  {name:11} {base_cap * 1e6:10.5e}{mark} {cap * 1e6:11.5e} {ratio(cap, base_cap):7.4f}"
              f" {factors[name]:6.2f} {base_res * 1e-9:11.5e} {res * 1e-9:11.5e}  {'ok' if good else 'FAIL'}")
    if unset:
        print(f"  * the kit's setRC.tcl leaves out {' '.join(unset)}: its estimators take zero there,"
              " and the base is the tech LEF's value")

    for kind in ("signal", "clock"):
        kit_res, kit_cap = kit_data["wire"][kind]
        res, cap = data["wire"][kind]
        good = matches(cap, kit_cap * wire_factor) and matches(res, kit_res)
        if not good:
            problem("setRC", f"setRC set_wire_rc -{kind}: capacitance {ratio(cap, kit_cap):.4f} times the"
                             f" kit's, expected {wire_factor:g}, resistance {ratio(res, kit_res):.4f} times")
        print(f"  {kind + ' wire':11} {kit_cap * 1e6:10.5e}  {cap * 1e6:11.5e} {ratio(cap, kit_cap):7.4f}"
              f" {wire_factor:6.2f} {kit_res * 1e-9:11.5e} {res * 1e-9:11.5e}  {'ok' if good else 'FAIL'}")

    for name, kit_res in kit_data["via"].items():
        if not matches(data["via"].get(name, -1.0), kit_res):
            problem("setRC", f"setRC via {name}: resistance differs from the kit's")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True)
    parser.add_argument("--variant", required=True)
    parser.add_argument("--banned", required=True)
    parser.add_argument("--factors", required=True)
    parser.add_argument("--wire-factor", type=float, required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--layer-rc", default="flow/lib/layer_rc.tcl")
    parser.add_argument("--flow", default="1.1")
    parser.add_argument("--rc-corners", default="",
                        help="NAME=SCALE pairs: rcx_patterns_NAME.rules must be the kit's rules "
                             "with the factors times SCALE")
    arguments = parser.parse_args()

    kit = os.path.realpath(arguments.kit)
    variant = os.path.abspath(arguments.variant)
    banned = set(arguments.banned.split())
    factors = {}
    for item in arguments.factors.split():
        layer, _, value = item.partition("=")
        factors[layer] = float(value)
    corners = arguments.corners.split()
    print(f"kit_update_check: {variant} against {kit}")

    if not os.path.isdir(variant):
        problem("variant", f"variant: {variant} is missing")
    else:
        with tempfile.TemporaryDirectory() as work:
            link = os.path.join(kit, "lib", f"sg13g2_stdcell_{corners[0]}.lib")
            kit_data = session(kit, link, [], banned, work, "kit")
            liberty = [os.path.join(variant, "lib", f"sg13g2_stdcell_{corner}.lib") for corner in corners]
            data = session(variant, link, [path for path in liberty if os.path.isfile(path)],
                           banned, work, "variant")
            layer_rc = os.path.abspath(arguments.layer_rc)
            kit_estimates = flow_session(kit, corners, layer_rc, arguments.flow, work, "kit")
            estimates = flow_session(variant, corners, layer_rc, arguments.flow, work, "variant")

        missing = [name for name, *_ in (kit_data or {"layer": []})["layer"] if name not in factors]
        if missing:
            problem("factors", f"factors: none given for {' '.join(missing)}")

        check_liberty(kit, variant, corners, banned, data["liberty"] if data else None)
        check_dont_use(variant, banned)
        check_settings(kit, variant, banned)
        if kit_data and not missing:
            check_rules(kit, variant, kit_data["layer"], factors)
            for item in arguments.rc_corners.split():
                name, _, scale = item.partition("=")
                check_rules(kit, variant, kit_data["layer"],
                            {layer: factor * float(scale) for layer, factor in factors.items()},
                            f"rcx_patterns_{name}.rules")
            if data:
                check_layer_rc(kit_data, data, factors, arguments.wire_factor)
            if kit_estimates and estimates:
                check_estimates(kit_estimates, estimates, factors, layer_rc, arguments.flow)

    if problems:
        print("Problems")
        for group, texts in problems.items():
            for text in texts[:SHOWN]:
                print(f"FAIL {text}")
            if len(texts) > SHOWN:
                print(f"FAIL {group}: {len(texts) - SHOWN} more")
        count = sum(len(texts) for texts in problems.values())
        print(f"kit_update_check: FAIL, {count} problems")
        sys.exit(1)
    print("kit_update_check: PASS")


if __name__ == "__main__":
    main()
