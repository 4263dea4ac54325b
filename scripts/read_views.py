#!/usr/bin/env python3
"""Hand-off view read-back"""

import argparse
import hashlib
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
ROW = re.compile(r"^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+([0-9a-f]{64})\s*$")

# Kit views from the flow's settings, then the abstract and the DEF
PHYSICAL = r"""
source flow/settings/common.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
puts "@@ step abstract"
read_lef $view_dir/$view_abstract
puts "@@ step def"
read_def $view_dir/$view_def
puts "@@ step dump"
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $view_design]
if {$master eq "NULL"} {
  puts "@@ no_master"
} else {
  puts "@@ lef_size [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]"
  foreach mterm [$master getMTerms] {
    puts "@@ lef_pin [$mterm getName] [$mterm getSigType] [$mterm getIoType]"
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        puts "@@ lef_shape [$mterm getName] [[$box getTechLayer] getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
      }
    }
  }
}
set block [ord::get_db_block]
set die [$block getDieArea]
set x0 [$die xMin]
set y0 [$die yMin]
puts "@@ def_size [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]"
foreach bterm [$block getBTerms] {
  puts "@@ def_pin [$bterm getName] [$bterm getSigType] [$bterm getIoType]"
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts "@@ def_shape [$bterm getName] [[$box getTechLayer] getName] [expr {([$box xMin] - $x0) / double($dbu)}] [expr {([$box yMin] - $y0) / double($dbu)}] [expr {([$box xMax] - $x0) / double($dbu)}] [expr {([$box yMax] - $y0) / double($dbu)}]"
    }
  }
}
puts "@@ step end"
"""

# One corner's cells and macros, the netlist with its parasitics, each
# mode's constraints and the block's model of that corner
TIMING = r"""
source flow/settings/common.tcl
foreach {name kit_name} $corner_names {
  if {$kit_name eq $view_corner} { set libs [set ${name}_libs] }
}
if {![info exists libs]} { error "the flow settings give no corner $view_corner" }
foreach lib [concat $libs $macro_libs] { read_liberty $lib }

proc step {name script} {
  puts "@@ step $name"
  if {[catch {uplevel #0 $script} message]} { puts "@@ error $message" }
}

step netlist {
  read_verilog $view_dir/$view_netlist
  link_design $view_design
  puts "@@ cells [llength [get_cells *]]"
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set pins [llength [get_pins -quiet -of_objects [get_nets -quiet $name]]]
    puts "@@ port $name [get_property $port direction] $pins"
  }
}

step parasitics {
  read_spef $view_dir/$view_spef
  sta::with_output_to_variable report { report_parasitic_annotation -report_unannotated }
  set part ""
  foreach line [split $report \n] {
    if {[regexp {^Found (\d+) (partially )?unannotated} $line -> count partial]} {
      set part $partial
      puts "@@ found $count [expr {$partial eq "" ? "unannotated" : "partial"}]"
    } elseif {[regexp {^ (\S+)$} $line -> pin]} {
      # A driver whose net has no load needs no wires
      if {$part eq ""} {
        set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
        set loads 0
        if {$net ne ""} {
          set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
          incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
        }
        puts "@@ driver $pin $loads"
      } else {
        puts "@@ driver $pin partial"
      }
    }
  }
}

foreach {mode file} $view_sdcs {
  step sdc_$mode [list read_sdc -mode $mode $view_dir/$file]
}

step model {
  set known [lmap library [get_libs -quiet *] { get_name $library }]
  read_liberty $view_dir/$view_model
  set added [lmap library [get_libs -quiet *] { set name [get_name $library]; if {$name in $known} continue; set name }]
  puts "@@ library $added"
  set cell [get_lib_cells -quiet [lindex $added 0]/$view_design]
  if {$cell eq ""} { error "no cell $view_design in $view_model" }
  foreach pin [get_lib_pins [lindex $added 0]/$view_design/*] {
    puts "@@ lib_pin [get_name $pin] [get_property $pin direction] [get_property $pin is_clock]"
  }
  foreach arcs [$cell timing_arc_sets] {
    set from [$arcs from]
    set to [$arcs to]
    if {$from eq "NULL" || $to eq "NULL"} continue
    puts "@@ arc [get_name $from] [get_name $to] [$arcs role]"
  }
}
puts "@@ step end"
"""

# The powered netlist at one corner
POWERED = r"""
source flow/settings/common.tcl
foreach {name kit_name} $corner_names {
  if {$kit_name eq $view_corner} { set libs [set ${name}_libs] }
}
if {![info exists libs]} { error "the flow settings give no corner $view_corner" }
foreach lib [concat $libs $macro_libs] { read_liberty $lib }
puts "@@ step powered"
if {[catch {
  read_verilog $view_dir/$view_netlist
  link_design $view_design
  puts "@@ cells [llength [get_cells *]]"
  foreach port [get_ports *] { puts "@@ port [get_full_name $port] [get_property $port direction]" }
} message]} { puts "@@ error $message" }
puts "@@ step end"
"""


class Items:
    def __init__(self):
        self.items = []

    def add(self, name, ok, detail):
        self.items.append((name, ok))
        print(f"read_views: {'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)


def tcl_value(value):
    return "{" + value + "}"


def run_tool(command, script, values, log, timeout):
    """Run a Tcl script with some variables set, and return its steps: {step: [lines]}."""
    head = "".join(f"set {key} {tcl_value(str(value))}\n" for key, value in values.items())
    path = log.with_suffix(".tcl")
    path.write_text(head + script)
    print(f"read_views: running {command} on {path.name}", flush=True)
    try:
        result = subprocess.run([command, "-no_init", "-no_splash", "-exit", str(path)], cwd=ROOT, timeout=timeout,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, errors="replace")
        text, status = result.stdout, f"exit {result.returncode}"
    except subprocess.TimeoutExpired:
        text, status = "", f"time-out after {timeout} s"
    except OSError as error:
        text, status = "", f"not started: {error}"
    log.write_text(text)
    steps, current = {}, "start"
    for line in text.splitlines():
        found = re.match(r"@@ step (\S+)", line)
        if found:
            current = found[1]
            steps[current] = []
        else:
            steps.setdefault(current, []).append(line)
    if "end" not in steps:
        steps["stopped"] = [f"{command} ended before its last step ({status}); see {log}"]
    return steps


def problems(lines, allowed=()):
    """Warnings and errors in a step's output, less the allowed patterns."""
    found = []
    for line in lines:
        if re.match(r"(\[)?(Warning|Error|ERROR|WARNING)\b", line) or line.startswith("@@ error"):
            if not any(re.search(pattern, line) for pattern in allowed):
                found.append(line.strip())
    return found


def data(lines, key):
    return [line.split()[2:] for line in lines if line.startswith(f"@@ {key} ")]


def shorten(lines, count=3):
    return "; ".join(lines[:count]) + (f" and {len(lines) - count} more" if len(lines) > count else "")


def read_manifest(views, items):
    path = views / "manifest.txt"
    if not path.exists():
        items.add("manifest", False, f"no {path}")
        return []
    rows = [ROW.match(line) for line in path.read_text().splitlines()]
    rows = [row.groups() for row in rows if row]
    wrong = []
    for name, _, _, _, digest in rows:
        file = views / name
        if not file.exists():
            wrong.append(f"{name} missing")
            continue
        sha = hashlib.sha256()
        with open(file, "rb") as stream:
            for chunk in iter(lambda: stream.read(1 << 22), b""):
                sha.update(chunk)
        if sha.hexdigest() != digest:
            wrong.append(f"{name} differs from its SHA-256")
    items.add("manifest", bool(rows) and not wrong, shorten(wrong) if wrong else f"{len(rows)} files, each as its SHA-256")
    return rows


def check_physical(views, design, rows, work, items, timeout):
    abstract = [row[0] for row in rows if row[1] == "lef"]
    layout = [row[0] for row in rows if row[1] == "def"]
    if len(abstract) != 1 or len(layout) != 1:
        for name in ("outline", "pins", "pin shapes"):
            items.add(name, False, "the manifest names no single LEF and DEF")
        return {}
    steps = run_tool("openroad", PHYSICAL, {"view_dir": views, "view_design": design, "view_abstract": abstract[0], "view_def": layout[0]},
                     work / "physical.log", timeout)
    faults = problems(steps.get("abstract", []) + steps.get("def", []) + steps.get("stopped", []))
    dump = steps.get("dump", [])
    lef_size, def_size = data(dump, "lef_size"), data(dump, "def_size")
    if faults or not lef_size or not def_size:
        detail = shorten(faults) if faults else "the LEF has no macro " + design if "@@ no_master" in dump else "nothing read"
        for name in ("outline", "pins", "pin shapes"):
            items.add(name, False, detail)
        return {}
    lef_size, def_size = [tuple(round(float(v), 3) for v in size[0]) for size in (lef_size, def_size)]
    items.add("outline", lef_size == def_size, f"LEF {lef_size[0]} x {lef_size[1]} um, DEF {def_size[0]} x {def_size[1]} um")

    lef_pins = {name: (sig, io) for name, sig, io in data(dump, "lef_pin")}
    def_pins = {name: (sig, io) for name, sig, io in data(dump, "def_pin")}
    only_lef = sorted(lef_pins.keys() - def_pins.keys())
    only_def = sorted(def_pins.keys() - lef_pins.keys())
    kinds = sorted(name for name in lef_pins.keys() & def_pins.keys() if lef_pins[name] != def_pins[name])
    faults = [f"LEF alone: {shorten(only_lef)}"] * bool(only_lef) + [f"DEF alone: {shorten(only_def)}"] * bool(only_def) \
        + [f"use or direction differs: {shorten(kinds)}"] * bool(kinds)
    items.add("pins", not faults, "; ".join(faults) or f"{len(lef_pins)} pins, each of the same use and direction")

    def shapes(key):
        found = {}
        for name, layer, *box in data(dump, key):
            found.setdefault(name, set()).add((layer, *(round(float(v), 3) for v in box)))
        return found
    lef_shapes, def_shapes = shapes("lef_shape"), shapes("def_shape")
    moved = sorted(name for name in lef_pins.keys() & def_pins.keys() if lef_shapes.get(name) != def_shapes.get(name))
    supplies = [name for name, (sig, _) in lef_pins.items() if sig in ("POWER", "GROUND")]
    layers = sorted({layer for name in supplies for layer, *_ in lef_shapes.get(name, ())})
    items.add("pin shapes", not moved and bool(lef_shapes),
              f"layer or place differs: {shorten(moved)}" if moved else
              f"every pin on the same layer and place, supplies on {', '.join(layers) or 'no layer'}")
    return lef_pins


def check_corner(views, design, rows, model, work, items, timeout):
    corner = model[2]
    netlists = [row[0] for row in rows if row[1] == "netlist"]
    spefs = [row[0] for row in rows if row[1] == "spef" and corner in row[2].split(",")]
    sdcs = [(row[3], row[0]) for row in rows if row[1] == "sdc"]
    if len(netlists) != 1 or len(spefs) != 1:
        items.add(f"netlist at {corner}", False, "the manifest names no single netlist and SPEF for the corner")
        return
    values = {"view_dir": views, "view_design": design, "view_corner": corner, "view_netlist": netlists[0],
              "view_spef": spefs[0], "view_model": model[0], "view_sdcs": " ".join(f"{mode} {file}" for mode, file in sdcs)}
    steps = run_tool("sta", TIMING, values, work / f"timing_{corner}.log", timeout)
    stopped = steps.get("stopped", [])

    lines = steps.get("netlist", [])
    faults = problems(lines) + stopped
    cells = data(lines, "cells")
    items.add(f"netlist at {corner}", not faults and bool(cells),
              shorten(faults) if faults else f"{netlists[0]} links, {cells[0][0] if cells else 0} cells")
    ports = {name: (way, int(pins)) for name, way, pins in data(lines, "port")}

    lines = steps.get("parasitics", [])
    faults = problems(lines) + stopped
    drivers = data(lines, "driver")
    bare = [pin for pin, loads in drivers if loads == "partial" or loads != "0"]
    unloaded = len(drivers) - len(bare)
    items.add(f"parasitics at {corner}", not faults and not bare and "parasitics" in steps,
              shorten(faults) if faults else f"loaded nets without wires: {shorten(bare)}" if bare else
              f"{spefs[0]} annotates every loaded net ({unloaded} drivers without a load have none)")

    for mode, file in sdcs:
        lines = steps.get(f"sdc_{mode}", [])
        faults = problems(lines) + stopped
        items.add(f"constraints {mode} at {corner}", not faults and f"sdc_{mode}" in steps,
                  shorten(faults) if faults else f"{file} reads on the netlist")

    lines = steps.get("model", [])
    faults = problems(lines) + stopped
    library = data(lines, "library")
    items.add(f"model at {corner}", not faults and bool(library),
              shorten(faults) if faults else f"{model[0]} loads as library {' '.join(library[0])}")
    if faults or not library:
        items.add(f"model interface at {corner}", False, f"{model[0]} did not load")
        return

    # The model's ports are the netlist's, the mode's clocks are clock pins,
    # and every port that reaches a cell and is not held has an arc
    pins = {name: (way, clock == "1") for name, way, clock in data(lines, "lib_pin")}
    pins = {name: value for name, value in pins.items() if not any(other.startswith(name + "[") for other in pins)}
    arcs = set()
    for start, end, *_ in data(lines, "arc"):
        arcs.update((start, end))
    faults = []
    if pins.keys() != ports.keys():
        faults.append(f"ports unlike the netlist's: {shorten(sorted(pins.keys() ^ ports.keys()))}")
    mode_sdc = [file for mode, file in sdcs if mode == model[3]]
    text = (views / mode_sdc[0]).read_text() if mode_sdc and (views / mode_sdc[0]).exists() else ""
    clocks = re.findall(r"^create_clock .*\[get_ports \{?([^}\]\s]+)\}?\]", text, re.M)
    held = set(re.findall(r"^set_case_analysis \S+ \[get_ports \{?([^}\]\s]+)\}?\]", text, re.M))
    if not clocks:
        faults.append(f"no clock in the {model[3]} constraints")
    faults += [f"{clock} is no clock pin" for clock in clocks if not pins.get(clock, ("", False))[1]]
    silent = sorted(name for name, (way, count) in ports.items() if count and name not in held and name not in arcs)
    if silent:
        faults.append(f"ports without an arc: {shorten(silent)}")
    items.add(f"model interface at {corner}", not faults,
              "; ".join(faults) or f"{len(pins)} ports as the netlist's, clock pins {', '.join(clocks)}, "
              f"{len(arcs & ports.keys())} ports with arcs, {len(held)} held by the {model[3]} constraints")


def check_powered(views, design, rows, supplies, corner, work, items, timeout):
    netlists = [row[0] for row in rows if row[1] == "netlist_pg"]
    if len(netlists) != 1:
        items.add("powered netlist", False, "the manifest names no single powered netlist")
        return
    steps = run_tool("sta", POWERED, {"view_dir": views, "view_design": design, "view_corner": corner, "view_netlist": netlists[0]},
                     work / "powered.log", timeout)
    lines = steps.get("powered", [])
    # The SRAMs' Liberty views have no supply pins, which the netlist joins
    allowed = [rf"port ({'|'.join(map(re.escape, supplies))}) not found"] if supplies else []
    faults = problems(lines, allowed) + steps.get("stopped", [])
    skipped = len(problems(lines)) - len(problems(lines, allowed))
    ports = {name for name, _ in data(lines, "port")}
    missing = sorted(set(supplies) - ports)
    if missing:
        faults.append(f"no port for the supply pins {', '.join(missing)}")
    items.add("powered netlist", not faults and bool(ports),
              shorten(faults) if faults else f"{netlists[0]} links at {corner} with ports {', '.join(sorted(set(supplies)))}"
              f" ({skipped} supply connections to cells whose Liberty has no supply pin)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, type=Path, help="folder with the views and manifest.txt")
    parser.add_argument("--design", required=True)
    parser.add_argument("--work", type=Path, help="folder for scripts and logs")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each tool run")
    args = parser.parse_args()
    views = args.views.resolve()
    work = (args.work or ROOT / "build" / "views_check" / args.design).resolve()
    work.mkdir(parents=True, exist_ok=True)
    for name in ("FLOW_HOME", "FLOW_DIR"):
        os.environ.setdefault(name, {"FLOW_HOME": "/opt/orfs/flow", "FLOW_DIR": str(ROOT / "build" / "flow")}[name])

    items = Items()
    print(f"read_views: reading the views in {views}", flush=True)
    rows = read_manifest(views, items)
    lef_pins = check_physical(views, args.design, rows, work, items, args.timeout)
    models = [row for row in rows if row[1] == "liberty"]
    if not models:
        items.add("models", False, "the manifest names no Liberty model")
    for model in models:
        check_corner(views, args.design, rows, model, work, items, args.timeout)
    supplies = [name for name, (sig, _) in lef_pins.items() if sig in ("POWER", "GROUND")]
    check_powered(views, args.design, rows, supplies, models[0][2] if models else "SS", work, items, args.timeout)

    failed = sum(not ok for _, ok in items.items)
    print(f"read_views: {len(items.items)} items, {failed} failed", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
