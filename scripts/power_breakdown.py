#!/usr/bin/env python3

import argparse
import fnmatch
import json
import os
import re
import subprocess
import sys
import tomllib

from flat import Fault
from release_tables import list_table
from targets import HOLD_CELLS

SLICE = "dpd_slice_b0"
TILE = "dpd_tile_b1"
SRAMS = ("fakeram_256x64", "fakeram_256x128", "fakeregfile_128x64")
REGISTER_CELLS = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)")
GATE_CELLS = re.compile(r"^ICG")
CLOCK_TREE = re.compile(r"^clkbuf_")
# Flow cells at the top of a level's hierarchy, by the names the flow gives them
TOP_KINDS = (
    ("clock tree", re.compile(r"^clkbuf_")),
    ("hold buffers", re.compile(r"^hold")),
    ("repair buffers", re.compile(r"^(rebuffer|split|load|remap)")),
    ("port buffers", re.compile(r"^(input|output)\d")),
    ("spare cells", re.compile(r"^spare_")),
    ("scan cells", re.compile(r"^scan_")),
    ("fill and taps", re.compile(r"^(FILLER|PHY|TAP)")),
)
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
COUNT_LINE = re.compile(r"^POWER_COUNT (\S+) (\S+) (\d+) (\d+) (\d+)$")
GATE_PREFIX = "u_gate_"

# CLOCK SPLIT
# Sign-off's TT workload power session on its own files, then the registers again with only CLK toggling
CLOCK_SPLIT = r"""namespace eval ::so {}
set source $::env(POWER_SOURCE)
set here [pwd]
foreach vt {RVT LVT SLVT} {
  foreach kind {AO INVBUF OA SEQ SIMPLE} {
    foreach lib [lsort [glob /opt/orfs/flow/platforms/asap7/lib/NLDM/asap7sc7p5t_${kind}_${vt}_TT_nldm_*.lib*]] {
      read_liberty $lib
    }
  }
}
foreach lib [lsort [glob $source/power/macro*.lib]] { read_liberty $lib }
read_db $source/layout/final.odb
set spef $source/parasitics/TT.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
cd $source/power
source ports.sdc
source $source/activity/activity.tcl
cd $here

set registers {}
set table [open full.tsv w]
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
  if {[regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL)} $cell]} { lappend registers $inst }
}
close $table

# Every duty is read before any is changed, because a change propagates the activity again
set quiet {}
foreach inst $registers {
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    if {[get_property $pin lib_pin_name] eq "CLK"} continue
    lappend quiet $pin [lindex [get_property $pin activity] 1]
  }
}
foreach {pin duty} $quiet { sta::set_power_pin_activity $pin 0 $duty }
set table [open clock_only.tsv w]
foreach inst $registers {
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table
puts "REGISTERS [llength $registers]"
"""

# REGISTER GROUPS
# name, counter, flop pattern and the range of the flattened bit index (None for every bit)
SLICE_GROUPS = [
    ("shadow configuration word 0", "u_store.u_count_shadow_config_0", r"u_store/shadow_config", (0, 63)),
    ("shadow configuration word 1", "u_store.u_count_shadow_config_1", r"u_store/shadow_config", (64, 127)),
    ("shadow configuration word 2", "u_store.u_count_shadow_config_2", r"u_store/shadow_config", (128, 191)),
    ("shadow configuration word 3", "u_store.u_count_shadow_config_3", r"u_store/shadow_config", (192, 255)),
    ("shadow configuration word 4", "u_store.u_count_shadow_config_4", r"u_store/shadow_config", (256, 319)),
    ("shadow coefficient word 0", "u_store.u_count_shadow_coef_0", r"u_store/shadow_coef", (0, 127)),
    ("shadow coefficient word 1", "u_store.u_count_shadow_coef_1", r"u_store/shadow_coef", (128, 255)),
    ("shadow coefficient word 2", "u_store.u_count_shadow_coef_2", r"u_store/shadow_coef", (256, 383)),
    ("active weights (beamformer)", "u_beamformer.u_count_active", r"u_beamformer/active_weights", None),
    ("active coupling (coupling)", "u_coupling.u_count_active", r"u_coupling/active_coupling", None),
    ("active terms (corrector)", "u_corrector.u_count_active", r"u_corrector/active_terms", None),
    ("active column (precoder)", "u_precoder.u_count_active", r"u_precoder/active_column", None),
    ("configuration lane buffer", "u_store.u_count_config_lane", r"u_store/config_lane", None),
    ("coefficient lane buffer 0", "u_store.u_count_coef_lane_0", r"u_store/coef_lanes", (0, 31)),
    ("coefficient lane buffer 1", "u_store.u_count_coef_lane_1", r"u_store/coef_lanes", (32, 63)),
    ("coefficient lane buffer 2", "u_store.u_count_coef_lane_2", r"u_store/coef_lanes", (64, 95)),
    ("held access", "u_store.u_count_held_access", r"u_store/access_(write|space|word|lane|data)", None),
    ("load base", "u_store.u_count_load_base", r"u_store/(config_base|coef_set)", None),
    ("beam (beamformer)", "u_beamformer.u_count_beam", r"u_beamformer/beam", None),
    ("beam hold (basis)", "u_basis.u_count_beam_hold", r"u_basis/beam_hold", None),
    ("cube (basis)", "u_basis.u_count_cube", r"u_basis/cube", None),
    ("basis line (basis)", "u_basis.u_count_basis_line", r"u_basis/basis_line", None),
    ("beam operand (coupling)", "u_coupling.u_count_beam_operand", r"u_coupling/beam_operand", None),
    ("corrected sample (corrector)", "u_corrector.u_count_corrected", r"u_corrector/corrected", None),
]
TILE_GROUPS = [
    *[(f"converter FIFO word {word}", f"u_converter_fifo.u_count_word_{word}",
       rf"u_converter_fifo/memory\[{word}\]", None) for word in range(8)],
    ("held request (register bank)", "u_control.u_registers.u_count_held_request",
     r"u_control/u_registers/access_(high|address|write|wdata)", None),
    ("capture control (register bank)", "u_control.u_registers.u_count_capture_control",
     r"u_control/u_registers/capture_(chain|delay)", None),
    *[(f"next set {index} (register bank)", f"u_control.u_registers.u_count_next_set_{index}",
       r"u_control/u_registers/next_(config|coef)", (6 * index, 6 * index + 5)) for index in range(4)],
    ("input stamp (register bank)", "u_control.u_registers.u_count_in_stamp", r"u_control/u_registers/in_stamp", None),
    ("output stamp (register bank)", "u_control.u_registers.u_count_out_stamp",
     r"u_control/u_registers/out_stamp", None),
    ("swap count (register bank)", "u_control.u_registers.u_count_swap_count",
     r"u_control/u_registers/swap_count", None),
    ("transmit capture chain", "u_tx_capture.u_count_chain", r"u_tx_capture/chain", None),
    ("transmit capture even sample", "u_tx_capture.u_count_even_sample", r"u_tx_capture/even_sample", None),
    ("transmit capture write pair", "u_tx_capture.u_count_write_pair",
     r"u_tx_capture/write_(macro|address|pair|last)", None),
    ("observation capture delay", "u_obs_capture.u_count_delay", r"u_obs_capture/delay", None),
]
# C0's candidates: the slice's configuration path and the whole top list, each when it has eight flops or more
SLICE_CANDIDATES = [name for name, *_ in SLICE_GROUPS[:18]]
SLICE_DATA_PATH = [name for name, *_ in SLICE_GROUPS[18:]]
TILE_CANDIDATES = [name for name, *_ in TILE_GROUPS]
SMALLEST_GROUP = 8
SMALL_UNIT_MW = 0.01

# MACRO GATES
# macro instance, pin, counter of the accesses, counter of the pending requests (the gate's enable)
MACRO_PINS = {
    SLICE: [
        ("u_store/u_config_ram/u_macro", "clk", "u_store.u_config_ram.u_count_access", "u_store.u_count_config_request"),
        ("u_store/u_coef_ram/u_macro", "clk", "u_store.u_coef_ram.u_count_access", "u_store.u_count_coef_request"),
    ],
    "dpd_tile_b1": [
        *[(f"u_tx_capture/u_ram_{ram}/u_macro", "clk", f"u_tx_capture.u_ram_{ram}.u_count_access",
           f"u_tx_capture.u_count_ram_{ram}_request") for ram in range(2)],
        *[(f"u_obs_capture/u_ram_{ram}/u_macro", pin, f"u_obs_capture.u_ram_{ram}.u_count_{kind}",
           f"u_obs_capture.u_ram_{ram}.u_count_{kind}")
          for ram in range(4) for pin, kind in (("wclk", "write"), ("rclk", "read"))],
    ],
}
CLOCK_OF_PIN = {"clk": "clk_dsp", "rclk": "clk_dsp", "wclk": "clk_obs"}


def read_table(path):
    if not os.path.isfile(path):
        raise Fault(f"{path}: missing")
    rows = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    start = 1 if lines and lines[0].startswith("instance\t") else 0
    for number, line in enumerate(lines[start:], start + 1):
        fields = line.split("\t")
        if len(fields) != 6:
            raise Fault(f"{path}:{number}: not six fields: {line!r}")
        try:
            internal, switching, leakage, total = (float(field) * 1e3 for field in fields[2:])
        except ValueError:
            raise Fault(f"{path}:{number}: not a number: {line!r}")
        rows[fields[0]] = {"cell": fields[1], "internal": internal, "switching": switching,
                           "leakage": leakage, "total": total}
    if not rows:
        raise Fault(f"{path}: no instances")
    return rows


def read_activity(path):
    if not os.path.isfile(path):
        raise Fault(f"{path}: missing")
    activity = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith("set "):
                continue
            match = ACTIVITY_LINE.match(line.strip())
            if not match:
                raise Fault(f"{path}:{number}: unreadable activity: {line.strip()!r}")
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise Fault(f"{path}: no activity")
    return activity


def read_counts(path):
    if not os.path.isfile(path):
        raise Fault(f"{path}: missing")
    counts = {}
    passed = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            passed |= line.startswith("BENCH PASS")
            if not line.startswith("POWER_COUNT"):
                continue
            match = COUNT_LINE.match(line.strip())
            if not match:
                raise Fault(f"{path}:{number}: unreadable count: {line.strip()!r}")
            counts[match.group(1)] = {"flops": int(match.group(3)), "cycles": int(match.group(4)),
                                      "loads": int(match.group(5))}
    if not passed:
        raise Fault(f"{path}: the bench did not pass")
    if not counts:
        raise Fault(f"{path}: no counts")
    return counts


def count(counts, scope, name):
    key = f"tb_dpd_tile.dut.{scope}{name}"
    if key not in counts:
        raise Fault(f"no count {key}")
    return counts[key]


def read_config(path):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    includes = config.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        included = read_config(include)
        for key, value in included.get("power", {}).get("macro_mw", {}).items():
            config.setdefault("power", {}).setdefault("macro_mw", {})[key] = value
    return config


def clock_pins(path):
    """The clock pins of a macro's Liberty with their energy in pJ for each transition."""
    if not os.path.isfile(path):
        raise Fault(f"{path}: missing")
    with open(path) as handle:
        text = handle.read()
    cell = re.search(r"\bcell\s*\(\s*(\w+)\s*\)", text)
    load_unit = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(\w+)\s*\)", text)
    voltage_unit = re.search(r'voltage_unit\s*:\s*"1V"', text)
    if not cell or not load_unit or not voltage_unit:
        raise Fault(f"{path}: no cell, load unit or voltage unit")
    scale = {"pf": 1.0, "ff": 1e-3}.get(load_unit.group(1).lower())
    if scale is None:
        raise Fault(f"{path}: load unit {load_unit.group(1)}")
    pins = {}
    for match in re.finditer(r"\bpin\s*\(\s*(\w+)\s*\)\s*\{", text):
        body = text[match.end():match.end() + 1500]
        body = body[:body.find("pin(") if "pin(" in body else len(body)]
        if not re.search(r"\bclock\s*:\s*true", body):
            continue
        energies = []
        for kind in ("rise_power", "fall_power"):
            values = re.search(kind + r"\s*\([^)]*\)\s*\{[^}]*values\s*\(\s*\"([^\"]+)\"", body)
            if not values:
                raise Fault(f"{path}: clock pin {match.group(1)} has no {kind}")
            numbers = {float(value) for value in values.group(1).split(",")}
            if len(numbers) != 1:
                raise Fault(f"{path}: clock pin {match.group(1)} {kind} depends on slew")
            energies.append(numbers.pop())
        if energies[0] != energies[1]:
            raise Fault(f"{path}: clock pin {match.group(1)} rises and falls at different energies")
        pins[match.group(1)] = energies[0] * scale
    if not pins:
        raise Fault(f"{path}: no clock pin")
    leakage = re.search(r"^\s*cell_leakage_power\s*:\s*([\d.]+)", text, re.MULTILINE)
    leakage_unit = re.search(r'leakage_power_unit\s*:\s*"1(\w+)"', text)
    if not leakage or not leakage_unit or leakage_unit.group(1) != "uW":
        raise Fault(f"{path}: no leakage in uW")
    return cell.group(1), pins, float(leakage.group(1)) * 1e-3


def unit_of(name):
    parts = name.split("/")
    gates = [index for index, part in enumerate(parts) if part.startswith(GATE_PREFIX)]
    if gates:
        parts = parts[:gates[0]]
        return "/".join(parts[:2]) if parts else "(top) clock gates"
    if len(parts) == 1:
        for kind, pattern in TOP_KINDS:
            if pattern.match(name):
                return f"(top) {kind}"
        return "(top) logic and registers"
    if len(parts) == 2:
        return parts[0]
    return f"{parts[0]}/{parts[1]}"


def class_of(name, cell):
    if GATE_CELLS.match(cell):
        return "clock gates"
    if CLOCK_TREE.match(name):
        return "clock tree"
    if REGISTER_CELLS.match(cell):
        return "registers"
    if fnmatch.fnmatchcase(name, HOLD_CELLS):
        return "hold buffers"
    return "combinational logic"


def flops_of(table, clock_only, pattern, bits):
    expression = re.compile(rf"^{pattern}(\[(?P<first>\d+)\])?(\[(?P<second>\d+)\])?\$")
    chosen = []
    for name, row in table.items():
        match = expression.match(name)
        if not match or not REGISTER_CELLS.match(row["cell"]):
            continue
        index = match.group("second") or match.group("first")
        if bits and (index is None or not bits[0] <= int(index) <= bits[1]):
            continue
        if name not in clock_only:
            raise Fault(f"register {name} is missing from the clock-only table")
        chosen.append(name)
    return chosen


def mw(value, digits=3):
    return f"{value:,.{digits}f}"


def pct(value):
    return f"{100 * value:.3f}%" if value < 0.01 else f"{100 * value:.2f}%"


class Level:
    def __init__(self, name, signoff, split):
        self.name = name
        folder = os.path.join(signoff, name)
        report = os.path.join(folder, "report.json")
        if not os.path.isfile(report):
            raise Fault(f"{report}: missing")
        with open(report) as handle:
            figures = json.load(handle).get("figures", {})
        for key in ("power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw",
                    "combinational_power_mw", "leakage_power_mw", "internal_power_mw", "switching_power_mw"):
            if not isinstance(figures.get(key), (int, float)):
                raise Fault(f"{report}: no figure {key}")
        self.figures = figures
        self.table = read_table(os.path.join(folder, "power", "instances.tsv"))
        if not split_is_current(name, signoff, split):
            raise Fault(f"{split}/{name}: no clock split of this sign-off run (--rerun makes one)")
        self.clock_only = read_table(os.path.join(split, name, "clock_only.tsv"))
        registers = {name for name, row in self.table.items() if REGISTER_CELLS.match(row["cell"])}
        if set(self.clock_only) != registers:
            difference = sorted(set(self.clock_only) ^ registers)
            raise Fault(f"{name}: the clock-only table and the registers differ in {len(difference)}, "
                        f"first {difference[0]}")
        self.activity = read_activity(os.path.join(folder, "activity", "activity.tcl"))
        config = read_config(os.path.join("signoff", f"{name}.toml"))
        self.macro_mw = config.get("power", {}).get("macro_mw", {})
        if not self.macro_mw:
            raise Fault(f"signoff/{name}.toml: no [power] macro_mw")
        self.libs = {}
        for path in sorted(os.listdir(os.path.join(folder, "power"))):
            if re.fullmatch(r"macro\d+\.lib", path):
                with open(os.path.join(folder, "power", path)) as handle:
                    head = handle.read(200)
                if any(f"library({sram})" in head.replace(" ", "") for sram in SRAMS):
                    cell, pins, leakage = clock_pins(os.path.join(folder, "power", path))
                    self.libs[cell] = (pins, leakage)
        missing = {row["cell"] for row in self.table.values() if row["cell"] in SRAMS} - set(self.libs)
        if missing:
            raise Fault(f"{folder}/power: no Liberty for {' '.join(sorted(missing))}")
        self.cell_power = figures["power_mw"] - figures["macro_power_mw"]
        self.check_totals()

    def check_totals(self):
        macros = blocks = 0.0
        added = 0.0
        for name, row in self.table.items():
            if row["cell"] in self.libs:
                macros += row["total"]
                added += self.macro_mw.get(row["cell"], 0.0)
            elif row["cell"] in self.macro_mw:
                blocks += 1
                added += self.macro_mw[row["cell"]]
        total = sum(row["total"] for row in self.table.values())
        if abs(total + added - self.figures["power_mw"]) > 1e-6:
            raise Fault(f"{self.name}: the instance table and the added macro figures give {total + added} mW, "
                        f"the report {self.figures['power_mw']} mW")
        if abs(macros + added - self.figures["macro_power_mw"]) > 1e-6:
            raise Fault(f"{self.name}: macros {macros + added} mW against the report's {self.figures['macro_power_mw']}")
        sums = {"clock": 0.0, "sequential": 0.0, "combinational": 0.0}
        for name, row in self.table.items():
            if row["cell"] in self.libs or row["cell"] in self.macro_mw:
                continue
            kind = class_of(name, row["cell"])
            key = {"clock tree": "clock", "clock gates": "clock", "registers": "sequential"}.get(kind, "combinational")
            sums[key] += row["total"]
        for key, value in sums.items():
            if abs(value - self.figures[f"{key}_power_mw"]) > 1e-6:
                raise Fault(f"{self.name}: {key} cells {value} mW against the report's {self.figures[f'{key}_power_mw']}")
        self.blocks = blocks
        self.table_macros = macros
        self.added = added


def split_is_current(level, signoff, split):
    """The re-run's full table must equal sign-off's instance table, or the split is of another run."""
    full = os.path.join(split, level, "full.tsv")
    if not os.path.isfile(full) or not os.path.isfile(os.path.join(split, level, "clock_only.tsv")):
        return False
    with open(os.path.join(signoff, level, "power", "instances.tsv")) as handle:
        lines = handle.read().splitlines()
    if lines and lines[0].startswith("instance\t"):
        lines = lines[1:]
    with open(full) as handle:
        return handle.read().splitlines() == lines


def run_splits(levels, signoff, split):
    """Sign-off's power session again for each stale level, one thread each, side by side."""
    sessions = []
    for level in levels:
        if split_is_current(level, signoff, split):
            continue
        source = os.path.abspath(os.path.join(signoff, level))
        for name in ("report.json", "power/instances.tsv", "layout/final.odb", "parasitics/TT.spef",
                     "power/ports.sdc", "activity/activity.tcl"):
            if not os.path.isfile(os.path.join(source, name)):
                raise Fault(f"{source}/{name}: missing, so the level is not signed off")
        here = os.path.join(split, level)
        os.makedirs(here, exist_ok=True)
        for name in ("full.tsv", "clock_only.tsv"):
            if os.path.exists(os.path.join(here, name)):
                os.remove(os.path.join(here, name))
        script = os.path.join(here, "clock_split.tcl")
        with open(script, "w") as handle:
            handle.write(CLOCK_SPLIT)
        log = open(os.path.join(here, "clock_split.log"), "w")
        command = ["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", "clock_split.tcl"]
        print(f"power breakdown: {level}: power session again in {here}", flush=True)
        sessions.append((level, here, log, subprocess.Popen(command, cwd=here, stdout=log, stderr=subprocess.STDOUT,
                                                            env={**os.environ, "POWER_SOURCE": source})))
    codes = [process.wait() for *_, process in sessions]
    for (level, here, log, _), code in zip(sessions, codes):
        log.close()
        if code != 0:
            raise Fault(f"{level}: the power session failed ({code}), see {here}/clock_split.log")
        if not split_is_current(level, signoff, split):
            raise Fault(f"{level}: the re-run's table differs from sign-off's power/instances.tsv")


def macro_rows(level, counts, scope, repeat=""):
    rows = []
    cycles_dsp = count(counts, "", "u_count_clk_dsp")["cycles"]
    savings = 0.0
    for instance, pin, access_counter, request_counter in MACRO_PINS[level.name]:
        row = level.table.get(instance)
        if row is None:
            raise Fault(f"{level.name}: no macro {instance}")
        pins, leakage = level.libs[row["cell"]]
        if pin not in pins:
            raise Fault(f"{level.name}: {row['cell']} has no clock pin {pin}")
        key = instance.replace("/", ".") + "." + pin
        if key not in level.activity:
            raise Fault(f"{level.name}: no activity for {key}")
        density = level.activity[key][0]
        power = density * pins[pin] * 1e-9
        access = count(counts, scope, access_counter)
        request = count(counts, scope, request_counter)
        open_share = request["loads"] / request["cycles"]
        saving = power * (1 - open_share)
        savings += saving
        rows.append([f"``{instance.removesuffix('/u_macro')}``{repeat}", row["cell"], pin, CLOCK_OF_PIN[pin],
                     f"{pins[pin]:.3f}", f"{density / 2e6:,.1f}", mw(power), mw(leakage, 4),
                     mw(level.macro_mw.get(row["cell"], 0.0), 1),
                     f"{access['loads']} ({pct(access['loads'] / cycles_dsp)})", f"{request['loads']}", mw(saving)])
    check_macros(level)
    return rows, savings


def check_macros(level):
    for instance, row in level.table.items():
        if row["cell"] in level.libs:
            pins, leakage = level.libs[row["cell"]]
            clock = sum(level.activity[instance.replace("/", ".") + "." + pin][0] * energy * 1e-9
                        for pin, energy in pins.items())
            if abs(clock - row["internal"]) > 0.01 * row["internal"]:
                raise Fault(f"{level.name}: {instance} clock pins give {clock} mW, the table {row['internal']} mW")
            if abs(leakage - row["leakage"]) > 1e-6:
                raise Fault(f"{level.name}: {instance} leaks {row['leakage']} mW, its Liberty {leakage} mW")


def class_split(level):
    empty = {"count": 0, "dynamic": 0.0, "leakage": 0.0, "clock": 0.0}
    sums = {}
    for name, row in level.table.items():
        if row["cell"] in level.libs or row["cell"] in level.macro_mw:
            continue
        kind = class_of(name, row["cell"])
        entry = sums.setdefault(kind, {"count": 0, "dynamic": 0.0, "leakage": 0.0, "clock": 0.0})
        entry["count"] += 1
        entry["dynamic"] += row["internal"] + row["switching"]
        entry["leakage"] += row["leakage"]
        if kind == "registers":
            entry["clock"] += level.clock_only[name]["internal"]
    tree, gates, registers, logic, hold = (sums.get(kind, empty) for kind in (
        "clock tree", "clock gates", "registers", "combinational logic", "hold buffers"))
    order = [
        ("clock-tree buffers and inverters", tree["count"], tree["dynamic"]),
        ("clock gates", gates["count"], gates["dynamic"]),
        ("register clock pins (CLK internal)", registers["count"], registers["clock"]),
        ("register data (rest of the registers)", registers["count"], registers["dynamic"] - registers["clock"]),
        ("combinational logic", logic["count"], logic["dynamic"]),
        ("hold buffers", hold["count"], hold["dynamic"]),
        ("leakage, every cell", sum(entry["count"] for entry in sums.values()),
         sum(entry["leakage"] for entry in sums.values())),
    ]
    total = sum(power for _, _, power in order)
    if abs(total - level.cell_power) > 1e-6:
        raise Fault(f"{level.name}: classes give {total} mW, power_mw - macro_power_mw {level.cell_power} mW")
    return order, total


def classes(level):
    order, total = class_split(level)
    rows = [[kind, f"{number:,}", mw(power), f"{100 * power / total:.1f}%"] for kind, number, power in order]
    rows.append(["cell power", "", mw(total), "100%"])
    return rows, {kind: power for kind, _, power in order}


def unit_sums(level):
    sums = {}
    for name, row in level.table.items():
        if row["cell"] in level.libs or row["cell"] in level.macro_mw:
            continue
        unit = unit_of(name)
        entry = sums.setdefault(unit, {"cells": 0, "registers": 0, "clock": 0.0, "dynamic": 0.0, "leakage": 0.0})
        entry["cells"] += 1
        entry["dynamic"] += row["internal"] + row["switching"]
        entry["leakage"] += row["leakage"]
        if REGISTER_CELLS.match(row["cell"]):
            entry["registers"] += 1
            entry["clock"] += level.clock_only[name]["internal"]
    return sums


def units(level):
    sums = unit_sums(level)
    rows = []
    small = {"units": 0, "cells": 0, "registers": 0, "clock": 0.0, "total": 0.0}
    for unit, entry in sorted(sums.items(), key=lambda item: -(item[1]["dynamic"] + item[1]["leakage"])):
        total = entry["dynamic"] + entry["leakage"]
        if unit == "(top) fill and taps":
            if total != 0.0:
                raise Fault(f"{level.name}: fill and tap cells draw {total} mW")
            continue
        if total < SMALL_UNIT_MW:
            small["units"] += 1
            small["cells"] += entry["cells"]
            small["registers"] += entry["registers"]
            small["clock"] += entry["clock"]
            small["total"] += total
            continue
        rows.append([f"``{unit}``" if not unit.startswith("(") else unit, f"{entry['cells']:,}",
                     f"{entry['registers']:,}", mw(entry["clock"]), mw(total)])
    if small["units"]:
        rows.append([f"{small['units']} units under {SMALL_UNIT_MW} mW each", f"{small['cells']:,}",
                     f"{small['registers']:,}", mw(small["clock"]), mw(small["total"])])
    return rows


# BEFORE AND AFTER
def pin_power(level, pins):
    """Toggle rate in MHz and power in mW of each macro clock pin of the list."""
    found = []
    for instance, pin, *_ in pins:
        row = level.table.get(instance)
        if row is None:
            raise Fault(f"{level.name}: no macro {instance}")
        energies, _ = level.libs[row["cell"]]
        key = instance.replace("/", ".") + "." + pin
        if pin not in energies or key not in level.activity:
            raise Fault(f"{level.name}: no clock pin or activity for {key}")
        density = level.activity[key][0]
        found.append((instance, row["cell"], pin, density / 2e6, density * energies[pin] * 1e-9))
    return found


def macro_split(level):
    """Macro power as the clock pins, the rest of the macros' table rows and the added figures."""
    pins = sum(level.activity[instance.replace("/", ".") + "." + pin][0] * energy * 1e-9
               for instance, row in level.table.items() if row["cell"] in level.libs
               for pin, energy in level.libs[row["cell"]][0].items())
    slices = level.blocks * level.macro_mw.get("dpd_slice", 0.0)
    return {"slices at their sign-off figure": slices,
            "macro clock pins": pins,
            "macros, rest of the table (leakage, switching, other internal)": level.table_macros - pins,
            "macros, added figures": level.added - slices}


def change(before, after):
    share = f"{100 * (after - before) / before:+.1f}%" if before else ""
    return [mw(before), mw(after), f"{after - before:+,.3f}", share]


def level_table(before, after):
    rows = [[name, "", ""] + change(before.figures[name], after.figures[name])
            for name in ("power_mw", "macro_power_mw")]
    rows.append(["cell power (power_mw - macro_power_mw)", "", ""] + change(before.cell_power, after.cell_power))
    split_before, split_after = macro_split(before), macro_split(after)
    for name in split_before:
        if split_before[name] or split_after[name]:
            rows.append([f"of macro power: {name}", "", ""] + change(split_before[name], split_after[name]))
    for (kind, cells_before, power_before), (_, cells_after, power_after) in zip(class_split(before)[0],
                                                                                class_split(after)[0]):
        rows.append([f"of cell power: {kind}", f"{cells_before:,}", f"{cells_after:,}"]
                    + change(power_before, power_after))
    return list_table(f"``{before.name}`` against ``{after.name}``, workload at TT",
                      ["Figure", "Cells before", "Cells after", "Before (mW)", "After (mW)", "Change (mW)", "Change"],
                      rows)


def pin_table(pairs):
    rows = []
    totals = [0.0, 0.0]
    for before, after, copies, label in pairs:
        pins = MACRO_PINS[SLICE if before.name == SLICE else TILE]
        for old, new in zip(pin_power(before, pins), pin_power(after, pins)):
            rows.append([f"``{new[0].removesuffix('/u_macro')}``{label}", new[1], new[2], CLOCK_OF_PIN[new[2]],
                         f"{old[3]:,.1f}", f"{new[3]:,.1f}", mw(old[4]), mw(new[4])])
            totals[0] += copies * old[4]
            totals[1] += copies * new[4]
    rows.append(["18 pins of the tile, each slice's counted four times", "", "", "", "", "",
                 mw(totals[0]), mw(totals[1])])
    return list_table("Macro clock pins, workload at TT (estimates: typical-only macro views)",
                      ["Macro", "Cell", "Pin", "Clock", "Toggle before (MHz)", "Toggle after (MHz)",
                       "Pin before (mW)", "Pin after (mW)"], rows)


def unit_table(before, after):
    sums = [unit_sums(before), unit_sums(after)]
    empty = {"cells": 0, "registers": 0, "clock": 0.0, "dynamic": 0.0, "leakage": 0.0}
    names = sorted((set(sums[0]) | set(sums[1])) - {"(top) fill and taps"},
                   key=lambda unit: -max(entry.get(unit, empty)["dynamic"] + entry.get(unit, empty)["leakage"]
                                         for entry in sums))
    rows = []
    small = [0, 0.0, 0.0]
    for unit in names:
        old, new = (entry.get(unit, empty) for entry in sums)
        old_total, new_total = old["dynamic"] + old["leakage"], new["dynamic"] + new["leakage"]
        if max(old_total, new_total) < SMALL_UNIT_MW:
            small = [small[0] + 1, small[1] + old_total, small[2] + new_total]
            continue
        rows.append([f"``{unit}``" if not unit.startswith("(") else unit, f"{old['cells']:,}", f"{new['cells']:,}",
                     mw(old["clock"]), mw(new["clock"])] + change(old_total, new_total)[:3])
    if small[0]:
        rows.append([f"{small[0]} units under {SMALL_UNIT_MW} mW each", "", "", "", ""]
                    + change(small[1], small[2])[:3])
    rows.append(["cell power", "", "", "", ""] + change(before.cell_power, after.cell_power)[:3])
    return list_table(f"Cell power by unit, ``{before.name}`` against ``{after.name}``",
                      ["Unit", "Cells before", "Cells after", "CLK pins before (mW)", "CLK pins after (mW)",
                       "Before (mW)", "After (mW)", "Change (mW)"], rows)


def groups(level, counts, definitions, scopes, gate_cost):
    cycles_dsp = count(counts, "", "u_count_clk_dsp")["cycles"]
    rows = []
    found = {}
    for name, counter, pattern, bits in definitions:
        flops = flops_of(level.table, level.clock_only, pattern, bits)
        if not flops:
            continue
        loads = [count(counts, scope, counter) for scope in scopes]
        if len({(entry["loads"], entry["cycles"]) for entry in loads}) != 1:
            raise Fault(f"{name}: the copies load differently: {loads}")
        entry = loads[0]
        clock = sum(level.clock_only[flop]["internal"] for flop in flops)
        total = sum(level.table[flop]["total"] for flop in flops)
        saving = clock * (1 - entry["loads"] / entry["cycles"]) - gate_cost
        found[name] = {"flops": len(flops), "saving": saving, "clock": clock, "total": total}
        rows.append([name, f"{len(flops)}", f"{entry['loads']}", pct(entry["loads"] / cycles_dsp),
                     mw(clock), mw(total), mw(saving)])
    return rows, found


def compare(args):
    if args.baseline:
        raise Fault("--baseline is written for the default levels only")
    before = [Level(SLICE, args.before_signoff, args.before_split), Level(TILE, args.before_signoff, args.before_split)]
    after = [Level(args.slice, args.signoff, args.split), Level(args.tile, args.signoff, args.split)]
    for level in before + after:
        check_macros(level)
    text = [level_table(old, new) for old, new in zip(before, after)]
    text.append(pin_table([(before[0], after[0], after[1].blocks, " (each slice)"), (before[1], after[1], 1, "")]))
    text += [unit_table(old, new) for old, new in zip(before, after)]
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(text))
    print(f"power breakdown: {args.out}: " + ", ".join(
        f"{new.name} {mw(new.figures['power_mw'], 2)} mW (cell power {mw(new.cell_power, 2)}, "
        f"{old.name} {mw(old.cell_power, 2)})" for old, new in zip(before, after)))
    return 0


def main():
    parser = argparse.ArgumentParser(description="Power of B0's slice and B1's tile by macro pin, cell class, "
                                                 "unit and register group, from the sign-off runs, or of two "
                                                 "other levels against them")
    parser.add_argument("--slice", default=SLICE, help="slice level (another than the default compares with it)")
    parser.add_argument("--tile", default=TILE, help="tile level (another than the default compares with it)")
    parser.add_argument("--signoff", default="build/signoff", help="folder with the levels' sign-off folders")
    parser.add_argument("--split", default="/var/cache/fennec/h-power",
                        help="folder with LEVEL/clock_only.tsv, the registers' power with only CLK toggling")
    parser.add_argument("--rerun", action="store_true",
                        help="run the power session again into --split for each level whose split is stale")
    parser.add_argument("--before-signoff", default="build/signoff", help="sign-off folders of the default levels")
    parser.add_argument("--before-split", default="/var/cache/fennec/h-power", help="their clock split")
    parser.add_argument("--counts", default="/var/cache/fennec/h-power/b1_bench/workload.log",
                        help="log of the workload run with the load counters")
    parser.add_argument("--out", required=True, help="reStructuredText tables")
    parser.add_argument("--baseline", help="write the baseline table here")
    args = parser.parse_args()

    try:
        if args.rerun:
            run_splits([args.slice, args.tile], args.signoff, args.split)
        if (args.slice, args.tile) != (SLICE, TILE):
            return compare(args)
        slice_level = Level(SLICE, args.signoff, args.split)
        tile = Level(TILE, args.signoff, args.split)
        counts = read_counts(args.counts)
        gates = [row for name, row in tile.table.items() if GATE_CELLS.match(row["cell"])]
        if not gates:
            raise Fault("dpd_tile_b1: no clock gate to price a new gate by")
        gate_cost = sum(row["total"] for row in gates) / len(gates)
        slices = [f"u_slice_{index}." for index in range(4)]
        text = []

        # MACROS
        header = ["Macro", "Cell", "Pin", "Clock", "Energy (pJ per edge)", "Toggle (MHz)", "Pin (mW)",
                  "Leakage (mW)", "Added (mW)", "Accesses", "Pending", "Gated saving (mW)"]
        slice_rows, slice_macro_saving = macro_rows(slice_level, counts, slices[0], " (each slice)")
        tile_rows, tile_macro_saving = macro_rows(tile, counts, "")
        text.append(list_table("Macro clock pins, workload at TT (estimates: typical-only macro views)",
                               header, slice_rows + tile_rows))

        # CELL CLASSES
        slice_classes, slice_split = classes(slice_level)
        tile_classes, tile_split = classes(tile)
        rows = [[a[0], a[1], a[2], a[3], b[1], b[2], b[3]] for a, b in zip(slice_classes, tile_classes)]
        text.append(list_table("Cell power by class, workload at TT",
                               ["Class", "Slice cells", "Slice (mW)", "Share", "Top cells", "Top (mW)", "Share"],
                               rows))

        # UNITS
        for level in (slice_level, tile):
            text.append(list_table(f"Cell power of ``{level.name}`` by unit",
                                   ["Unit", "Cells", "Registers", "CLK pins (mW)", "Total (mW)"], units(level)))

        # GROUPS
        slice_rows, slice_groups = groups(slice_level, counts, SLICE_GROUPS, slices, gate_cost)
        tile_rows, tile_groups = groups(tile, counts, TILE_GROUPS, [""], gate_cost)
        header = ["Group", "Flops", "Loads", "Load rate", "CLK pins (mW)", "Group (mW)", "Gated saving (mW)"]
        text.append(list_table("Register groups of the slice (the same in each of the four)", header, slice_rows))
        text.append(list_table("Register groups of the top", header, tile_rows))

        # MEASURES
        cycles = count(counts, "", "u_count_clk_dsp")["cycles"]
        def chosen(found, names):
            return [name for name in names if name in found and found[name]["flops"] >= SMALLEST_GROUP]

        slice_chosen = chosen(slice_groups, SLICE_CANDIDATES)
        tile_chosen = chosen(tile_groups, TILE_CANDIDATES)
        slice_extra = chosen(slice_groups, SLICE_DATA_PATH)
        slice_gated = sum(slice_groups[name]["saving"] for name in slice_chosen)
        tile_gated = sum(tile_groups[name]["saving"] for name in tile_chosen)
        extra = sum(slice_groups[name]["saving"] for name in slice_extra)
        extra_flops = sum(slice_groups[name]["flops"] for name in slice_extra)
        slice_macro_gates = len(MACRO_PINS[SLICE]) * gate_cost
        tile_macro_gates = len(MACRO_PINS["dpd_tile_b1"]) * gate_cost
        slice_macro_net = slice_macro_saving - slice_macro_gates
        tile_macro_net = tile_macro_saving - tile_macro_gates
        slice_power = slice_level.figures["power_mw"] - slice_macro_net - slice_gated
        slice_cell = slice_level.cell_power - slice_gated + slice_macro_gates
        tile_power = (tile.figures["power_mw"] - tile_macro_net - tile_gated
                      - tile.blocks * (tile.macro_mw["dpd_slice"] - slice_power))
        tile_cell = tile.cell_power - tile_gated + tile_macro_gates
        rows = [
            ["macro clock gates (2 a slice)", mw(slice_macro_net), "", mw(tile.blocks * slice_macro_net)],
            [f"register-group gates ({len(slice_chosen)} a slice, "
             f"{sum(slice_groups[name]['flops'] for name in slice_chosen)} flops)",
             mw(slice_gated), "", mw(tile.blocks * slice_gated)],
            ["macro clock gates (10 at the top)", "", mw(tile_macro_net), mw(tile_macro_net)],
            [f"register-group gates ({len(tile_chosen)} at the top, "
             f"{sum(tile_groups[name]['flops'] for name in tile_chosen)} flops)", "",
             mw(tile_gated), mw(tile_gated)],
            ["expected power_mw", mw(slice_power, 2), "", mw(tile_power, 2)],
            ["goal", "20.94", "", "125.86"],
            ["expected cell power", mw(slice_cell), mw(tile_cell), ""],
            ["cell power goal (90% of the baseline)", mw(0.9 * slice_level.cell_power),
             mw(0.9 * tile.cell_power), ""],
            [f"optional: data-path gates ({len(slice_extra)} a slice, {extra_flops} flops)", mw(extra), "",
             mw(tile.blocks * extra)],
        ]
        text.append(list_table(f"Measures and expected savings at TT (gate priced at {gate_cost * 1e3:.2f} uW, "
                               f"{cycles} clk_dsp cycles)", ["Measure", "Slice (mW)", "Top (mW)", "Tile (mW)"],
                               rows))

        # BASELINE
        rows = [[level.name, repr(level.figures["power_mw"]), repr(level.figures["macro_power_mw"]),
                 repr(level.cell_power)] for level in (slice_level, tile)]
        text.append(list_table("Baseline, run 18", ["Level", "power_mw", "macro_power_mw", "cell power (mW)"], rows))

        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        with open(args.out, "w") as handle:
            handle.write("\n".join(text))
        if args.baseline:
            lines = []
            for target, level in (("dpd_slice_c0", slice_level), ("dpd_tile_c0", tile)):
                lines += [f"[{target}]", f'baseline = "{level.name}"',
                          'run = "run 18 (release 1.4, commit 0b3aa8b)"',
                          f"power_mw = {level.figures['power_mw']!r}",
                          f"macro_power_mw = {level.figures['macro_power_mw']!r}",
                          f"cell_power_mw = {level.cell_power!r}", ""]
            with open(args.baseline, "w") as handle:
                handle.write("\n".join(lines))
    except (Fault, OSError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"power breakdown: FAIL: {error}", file=sys.stderr)
        return 1
    print(f"power breakdown: {args.out}: slice {mw(slice_power, 2)} mW, tile {mw(tile_power, 2)} mW expected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
