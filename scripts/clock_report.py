#!/usr/bin/env python3
"""Clock insertion, skew and port-register balance of ul_track_pc."""

import argparse
import json
import os
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spares  # noqa: E402

PROJECT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
INSERTION_LIMIT_NS = 2.7
BALANCE_LIMIT_FRACTION = 0.02
SRAM_EARLY_LIMIT_NS = 0.5
CORNERS = {
    "slow": ("sg13g2_stdcell_slow_1p08V_125C.lib", "slow_1p08V_125C.lib"),
    "fast": ("sg13g2_stdcell_fast_1p32V_m40C.lib", "fast_1p32V_m55C.lib"),
}
PORT_GROUPS = {"rake": "rake_*", "searcher": "srch_*"}

MEASURE_TCL = r"""
foreach lib $::env(CLOCK_LIBERTY) {
  read_liberty $lib
}
read_db $::env(CLOCK_ODB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
if {$::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  source $::env(CLOCK_SETRC)
  estimate_parasitics -placement
}
set clock [get_clocks clk]
set period [get_property $clock period]
sta::worst_slack_cmd max

# Sort the clock pins of clk into registers and SRAMs
proc is_macro {inst} {
  return [[$inst getMaster] isBlock]
}
proc midway {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  return [list [expr {($early + $late) / 2.0}] $late]
}
proc is_spare_flop {inst} {
  return [expr {[regexp $::env(CLOCK_SPARE_FLOP) [$inst getName]] && [[$inst getMaster] getName] eq $::env(CLOCK_SPARE_MASTER)}]
}
set registers [dict create]
set srams [dict create]
set clocked_spares 0
foreach pin [all_registers -clock_pins -clock clk] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[is_spare_flop $inst]} {
    incr clocked_spares
    continue
  }
  if {[string match "*lgcp*" [[$inst getMaster] getName]]} {
    continue
  }
  lassign [midway $pin] mean late
  if {[is_macro $inst]} {
    dict set srams [$inst getName] [list $mean $late]
  } else {
    dict set registers [$inst getName] [list $mean $late]
  }
}
foreach inst [$block getInsts] {
  if {[is_macro $inst] && ![dict exists $srams [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {A_CLK B_CLK}} {
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {[llength $pin]} {
          dict set srams [$inst getName] [midway $pin]
        }
      }
    }
  }
}
puts "clock_report: [dict size $registers] register clock pins and [dict size $srams] SRAM clock pins on clk"

# Count the spare flops set aside, whose clock pins are tied
set spare_flops 0
foreach inst [$block getInsts] {
  if {[is_spare_flop $inst]} {
    incr spare_flops
  }
}
puts "clock_report: $spare_flops spare flops set aside, $clocked_spares of them on clk"

# Follow each port through buffers and logic to its registers
proc port_registers {block pattern registers} {
  set found [dict create]
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    set queue [list [$bterm getNet]]
    set seen [dict create]
    set output [expr {[$bterm getIoType] eq "OUTPUT"}]
    while {[llength $queue] && [dict size $seen] < 5000} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {$output != [$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[dict exists $registers [$inst getName]]} {
          dict set found [$inst getName] 1
          continue
        }
        if {[[$inst getMaster] isBlock]} {
          continue
        }
        foreach next [$inst getITerms] {
          if {[$next isOutputSignal] != $output && [[$next getMTerm] getSigType] eq "SIGNAL"} {
            lappend queue [$next getNet]
          }
        }
      }
    }
  }
  return [dict keys $found]
}

set groups {}
foreach {name pattern} $::env(CLOCK_GROUPS) {
  set members [port_registers $block $pattern $registers]
  set times {}
  foreach member $members {
    lappend times [lindex [dict get $registers $member] 0]
  }
  lappend groups "\"$name\": \[[join $times ,]\]"
  puts "clock_report: [llength $members] registers on $pattern ports"
}

proc times {pins index} {
  set values {}
  dict for {name pair} $pins {
    lappend values [lindex $pair $index]
  }
  return [join $values ,]
}
source $::env(CLOCK_GATES_TCL)
set gate_items {}
dict for {gate values} [::clock_gate_arrivals] {
  lappend gate_items "\"[string map {\\ \\\\ \" \\\"} $gate]\": \[[join $values ,]\]"
}
lappend groups "\"gates\": {[join $gate_items ,]}"

set out [open $::env(CLOCK_JSON) w]
puts $out "{\"period\": $period, \"registers_mean\": \[[times $registers 0]\], \"registers_late\": \[[times $registers 1]\],"
puts $out "\"srams_mean\": \[[times $srams 0]\], \"srams_late\": \[[times $srams 1]\], [join $groups ,]}"
close $out
"""


def liberty_files(corner, flow_home, pdk_root):
    cell_lib, sram_suffix = CORNERS[corner]
    with open(os.path.join(PROJECT, "design.json")) as stream:
        macros = json.load(stream)["macros"]
    files = [os.path.join(flow_home, "platforms", "ihp-sg13g2", "lib", cell_lib)]
    sram_dir = os.path.join(pdk_root, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lib")
    files += [os.path.join(sram_dir, f"{macro}_{sram_suffix}") for macro in macros]
    missing = [name for name in files if not os.path.exists(name)]
    if missing:
        sys.exit(f"clock_report: FAIL: no Liberty file {missing[0]}")
    return files


def measure(corner, args):
    groups = " ".join(f"{name} {pattern}" for name, pattern in PORT_GROUPS.items())
    with tempfile.TemporaryDirectory() as folder:
        script = os.path.join(folder, "measure.tcl")
        result = os.path.join(folder, "measure.json")
        with open(script, "w") as stream:
            stream.write(MEASURE_TCL)
        environment = dict(
            os.environ,
            CLOCK_LIBERTY=" ".join(liberty_files(corner, args.flow_home, args.pdk_root)),
            CLOCK_ODB=os.path.abspath(args.odb),
            CLOCK_SDC=os.path.abspath(args.sdc),
            CLOCK_SPEF=os.path.abspath(args.spef[corner]) if args.spef.get(corner) else "",
            CLOCK_SETRC=os.path.join(PROJECT, "flow", "layer_rc.tcl"),
            CLOCK_GATES_TCL=os.path.join(PROJECT, "flow", "clock_gates.tcl"),
            CLOCK_GROUPS=groups,
            CLOCK_SPARE_FLOP=spares.FLOP_PATTERN,
            CLOCK_SPARE_MASTER=spares.FLOP_MASTER,
            CLOCK_JSON=result,
        )
        print(f"clock_report: measuring {args.odb} at the {corner} corner", flush=True)
        run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script],
                             env=environment, capture_output=True, text=True, cwd=PROJECT)
        for line in run.stdout.splitlines():
            if line.startswith("clock_report:"):
                print(line, flush=True)
        if run.returncode != 0 or not os.path.exists(result):
            sys.exit(f"clock_report: FAIL: openroad could not measure {args.odb}\n"
                     f"{run.stdout[-2000:]}{run.stderr[-2000:]}")
        with open(result) as stream:
            return json.load(stream)


def mean(values):
    return sum(values) / len(values)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef", action="append", default=[],
                        help="CORNER=FILE, or one FILE for both corners; estimated placement parasitics without it")
    parser.add_argument("--sdc", default=os.path.join(PROJECT, "constraints", "ul_track_pc.sdc"))
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--by-gate", action="store_true",
                        help="also list the late arrival of the registers behind each clock gate")
    args = parser.parse_args()

    if not os.path.exists(args.odb):
        sys.exit(f"clock_report: FAIL: no database {args.odb}")
    spef = {}
    for entry in args.spef:
        corner, _, name = entry.rpartition("=")
        for key in ([corner] if corner else CORNERS):
            spef[key] = name
    for name in spef.values():
        if not os.path.exists(name):
            sys.exit(f"clock_report: FAIL: no parasitics file {name}")
    args.spef = spef

    failures = []
    rows = []
    for corner in CORNERS:
        figures = measure(corner, args)
        period = figures["period"]
        registers = figures["registers_mean"]
        registers_late = figures["registers_late"]
        srams = figures["srams_mean"]
        srams_late = figures["srams_late"]
        for name in ["registers_mean", *PORT_GROUPS]:
            if not figures[name]:
                sys.exit(f"clock_report: FAIL: no {name} clock arrival found at the {corner} corner")
        if not srams:
            sys.exit(f"clock_report: FAIL: no SRAM clock pin found at the {corner} corner")
        rake = mean(figures["rake"])
        searcher = mean(figures["searcher"])
        balance = rake - searcher
        balance_limit = BALANCE_LIMIT_FRACTION * period
        sram_offset = mean(srams) - mean(registers)
        row = {
            "corner": corner,
            "register insertion": max(registers_late),
            "SRAM insertion": max(srams_late),
            "register skew": max(registers) - min(registers),
            "register mean": mean(registers),
            "SRAM mean offset": sram_offset,
            "rake mean": rake,
            "searcher mean": searcher,
            "rake - searcher": balance,
        }
        rows.append(row)
        if args.by_gate:
            print(f"\nregisters by clock gate at {corner}: count, late arrival median, min, max (ns)")
            for gate, values in sorted(figures["gates"].items(), key=lambda item: sorted(item[1])[len(item[1]) // 2]):
                ordered = sorted(values)
                print(f"  {gate:60s} {len(values):5d} {ordered[len(values) // 2]:7.3f} {ordered[0]:7.3f} {ordered[-1]:7.3f}")
        if corner == "slow":
            for name in ("register insertion", "SRAM insertion"):
                if row[name] > INSERTION_LIMIT_NS:
                    failures.append(f"{name} {row[name]:.3f} ns at slow, above {INSERTION_LIMIT_NS} ns")
        if abs(balance) > balance_limit:
            failures.append(f"rake and searcher registers {balance:+.3f} ns apart at {corner}, "
                            f"beyond {balance_limit:.3f} ns (2% of {period:.3f} ns)")
        if sram_offset < -SRAM_EARLY_LIMIT_NS:
            failures.append(f"SRAMs clocked {-sram_offset:.3f} ns before the registers at {corner}, "
                            f"more than {SRAM_EARLY_LIMIT_NS} ns")

    print()
    print(f"{'figure (ns)':22s}" + "".join(f"{row['corner']:>10s}" for row in rows))
    for name in rows[0]:
        if name != "corner":
            print(f"{name:22s}" + "".join(f"{row[name]:10.3f}" for row in rows))
    if spef:
        print("parasitics: " + ", ".join(f"{corner} {name}" for corner, name in sorted(spef.items())))
    else:
        print("parasitics: estimated from placement")
    for failure in failures:
        print(f"CLOCK REPORT FAIL: {failure}")
    if failures:
        sys.exit(1)
    print("CLOCK REPORT PASS")


if __name__ == "__main__":
    main()
