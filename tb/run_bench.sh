#!/usr/bin/env bash
set -euo pipefail

root="$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)"
cd "$root"

usage() {
  cat <<'TEXT'
usage: tb/run_bench.sh [--rtl FILE]... [--cases DIR] [--period NS] [--self-test] [RUN]...

Builds the dpd_tile testbench in Verilator under build/bench/ and runs it once for each run
folder (every folder of tests/cases/ that holds a stim.hex, or the RUNs named), with the
plusargs that the sign-off entry gives it. The sources default to rtl/*.sv, packages first.
--self-test runs damaged copies of the workload and meet folders instead, each of which must
fail. Logs are written to build/bench/logs/. BENCH_JOBS sets the build threads (8).
TEXT
}

build="build/bench"
cases="tests/cases"
period="0.8889"
rtl=()
runs=()
self_test=0

while [ $# -gt 0 ]; do
  case "$1" in
    --rtl)    rtl+=("$2"); shift 2 ;;
    --cases)  cases="$2"; shift 2 ;;
    --period) period="$2"; shift 2 ;;
    --self-test) self_test=1; shift ;;
    -h|--help) usage; exit 0 ;;
    -*)       echo "run_bench: unknown option $1" >&2; exit 2 ;;
    *)        runs+=("$1"); shift ;;
  esac
done

# SOURCES
if [ ${#rtl[@]} -eq 0 ]; then
  mapfile -t rtl < <(ls rtl/*_pkg.sv 2>/dev/null; ls rtl/*.sv 2>/dev/null | grep -v '_pkg\.sv$')
fi
if [ ${#rtl[@]} -eq 0 ]; then
  echo "run_bench: no RTL sources found" >&2
  exit 1
fi
macros=()
for model in tb/macros/*.v; do
  [ -f "$model" ] && macros+=("$model")
done

seconds_since() {
  awk -v start="$1" -v now="$(date +%s%N)" 'BEGIN { printf "%.2f", (now - start) / 1e9 }'
}

# BUILD
mkdir -p "$build/logs"
start=$(date +%s%N)
if ! verilator --binary --timing --top-module tb_dpd_tile --timescale 1ns/1ps \
      -Wno-fatal -Wno-lint -Wno-style -j "${BENCH_JOBS:-8}" \
      -Mdir "$build/obj" -o tb_dpd_tile \
      "${rtl[@]}" "${macros[@]}" tb/tb_ahb_monitor.sv tb/tb_dpd_tile.sv \
      > "$build/logs/build.log" 2>&1; then
  grep -m 20 '%Error' "$build/logs/build.log" >&2 || tail -20 "$build/logs/build.log" >&2
  echo "run_bench: build failed, see $build/logs/build.log" >&2
  exit 1
fi
printf 'build %s s\n' "$(seconds_since "$start")"

# SELF TEST
# Each copy of a run folder has one fault, and the bench must report it
if [ $self_test -eq 1 ]; then
  faults="word read error short order lane"
  rm -rf "$build/self_test"
  for fault in $faults; do
    case $fault in
      order|lane) source_folder="$cases/meet" ;;
      *)          source_folder="$cases/workload" ;;
    esac
    [ -f "$source_folder/stim.hex" ] || { echo "run_bench: no $source_folder to damage" >&2; exit 1; }
    mkdir -p "$build/self_test/$fault"
    cp "$source_folder"/* "$build/self_test/$fault/"
  done
  python3 - "$build/self_test" <<'DAMAGE'
import os, sys
base = sys.argv[1]

def edit(fault, name, change):
    path = os.path.join(base, fault, name)
    lines = open(path).read().splitlines()
    open(path, "w").write("\n".join(change(lines)) + "\n")

def flip_word(lines):
    words = [i for i, line in enumerate(lines) if len(line) == 48 and not line.startswith("#")]
    index = words[len(words) // 2]
    lines[index] = format(int(lines[index], 16) ^ (1 << 100), "048x")
    return lines

def wrong_read(lines):
    for index, line in enumerate(lines):
        fields = line.split("#")[0].split()
        if fields[1:2] == ["R"] and int(fields[4], 16):
            mask = int(fields[4], 16)
            fields[3] = format(int(fields[3], 16) ^ (mask & -mask), "08X")
            lines[index] = " ".join(fields)
            return lines
    raise SystemExit("no masked read to damage")

def error_expected(lines):
    end = next(i for i, line in enumerate(lines) if line.split()[1:2] == ["END"])
    cycle = int(lines[end].split()[0])
    return lines[:end] + [f"{cycle - 20} RE 0000"] + lines[end:]

def drop_tail(lines):
    return lines[: len(lines) * 3 // 4]

def first_meet(lines):
    index = next(i for i, line in enumerate(lines) if line.split("#")[0].split()[1:2] == ["MEET"])
    return index, line_fields(lines[index])

def line_fields(line):
    return line.split("#")[0].split()

# The write of the first MEET reaches the macro ahead of its LOAD, so the load takes the new word
def write_before_load(lines):
    index, fields = first_meet(lines)
    return lines[:index] + ["%s W %s %s" % (fields[0], fields[3], fields[4])] + lines[index:]

# The first MEET writes a lower lane, which goes to the lane buffer and waits for no load
def lower_lane(lines):
    index, fields = first_meet(lines)
    fields[3] = "%04X" % (int(fields[3], 16) - 4)
    lines[index] = " ".join(fields)
    return lines

edit("word", "expect.hex", flip_word)
edit("read", "ops.txt", wrong_read)
edit("error", "ops.txt", error_expected)
edit("short", "stim.hex", drop_tail)
edit("order", "ops.txt", write_before_load)
edit("lane", "ops.txt", lower_lane)
DAMAGE
  failed=0
  for fault in $faults; do
    log="$build/logs/self_test_$fault.log"
    "$build/obj/tb_dpd_tile" "+case=$build/self_test/$fault" "+period_ns=$period" > "$log" 2>&1 || true
    first=$(grep -m 1 'BENCH FAIL' "$log" || true)
    if [ -n "$first" ]; then
      printf '%-8s caught: %s\n' "$fault" "$first"
    else
      printf '%-8s MISSED, see %s\n' "$fault" "$log"
      failed=$((failed + 1))
    fi
  done
  [ $failed -eq 0 ]
  exit
fi

# RUNS
if [ ${#runs[@]} -eq 0 ]; then
  for folder in "$cases"/*/; do
    [ -f "$folder/stim.hex" ] && runs+=("$(basename "$folder")")
  done
fi
if [ ${#runs[@]} -eq 0 ]; then
  echo "run_bench: no run folders under $cases" >&2
  exit 1
fi

# The plusargs of a run, as the sign-off entry for it would give them
run_plusargs() {
  local folder="$cases/$1"
  local arguments="+case=$folder"
  if grep -Eq '^[[:space:]]*random_init[[:space:]]+1' "$folder/run.txt" 2>/dev/null; then
    arguments="$arguments +verilator+rand+reset+2 +verilator+seed+5"
  fi
  echo "$arguments"
}

failed=0
total_start=$(date +%s%N)
for run in "${runs[@]}"; do
  log="$build/logs/$run.log"
  read -r -a arguments <<< "$(run_plusargs "$run")"
  run_start=$(date +%s%N)
  status=0
  "$build/obj/tb_dpd_tile" "${arguments[@]}" "+period_ns=$period" > "$log" 2>&1 || status=$?
  seconds=$(seconds_since "$run_start")

  last=$(grep -v '^[[:space:]]*$' "$log" | grep -v '^- ' | tail -1 || true)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] \
      && ! grep -Eq 'BENCH FAIL|%Error|Assertion failed|\$error' "$log"; then
    result="PASS"
  else
    result="FAIL"
    failed=$((failed + 1))
  fi
  figures=$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | tr '\n' ' ' || true)
  printf '%-16s %s %6s s  %s\n' "$run" "$result" "$seconds" "$figures"
  if [ "$result" = "FAIL" ]; then
    grep -m 3 -E 'BENCH FAIL|%Error' "$log" | sed 's/^/    /' || true
  fi
done
printf 'runs %s s, %d of %d failed\n' "$(seconds_since "$total_start")" "$failed" "${#runs[@]}"
[ $failed -eq 0 ]
