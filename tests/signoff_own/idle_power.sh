#!/usr/bin/env bash
# usage: idle_power.sh NETLIST.v|DATABASE.odb [SPEF]
set -uo pipefail

design=${1:?usage: idle_power.sh NETLIST.v|DATABASE.odb [SPEF]}
spef=${2:-}
period_ns=0.888888
name=$(echo "$design" | sed 's|^build/||; s|\.[a-z]*$||; s|/|_|g')
work=${POWER_DIR:-build/checks_power/$name}
mkdir -p "$work"

miss() {
  echo "IDLE_POWER FAIL $design: $1"
  exit 1
}

[ -s "$design" ] || miss "no design"

# a generated file is replaced only when it changes, so the bench is not built again for nothing
update() {
  if cmp -s "$1.new" "$1"; then
    rm "$1.new"
  else
    mv "$1.new" "$1"
  fi
}

# netlist
if [[ $design == *.odb ]]; then
  OWN_DB=$design OWN_NETLIST=$work/netlist.v.new openroad -no_init -exit -threads 2 tests/signoff_own/write_netlist.tcl \
    > "$work/netlist.log" 2>&1 || miss "netlist not written ($work/netlist.log)"
  update "$work/netlist.v"
  netlist=$work/netlist.v
else
  netlist=$design
fi

# cell and sram models
# The platform's SRAM model ORs each write into the old word, so the run-time
# copy stores the written word instead.
OWN_MODELS=$work/cells.v.new yosys -q -l "$work/cells.log" -c tests/signoff_own/liberty_cells.tcl > /dev/null 2>&1 \
  || miss "cell models not written ($work/cells.log)"
update "$work/cells.v"
sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
  "$FLOW_HOME/platforms/asap7/verilog/fakeram_256x64.v" > "$work/fakeram_256x64.v.new"
grep -q 'mem\[addr_in\] <= wd_in;' "$work/fakeram_256x64.v.new" || miss "the sram model's write was not found"
update "$work/fakeram_256x64.v"

# bench on the netlist, built again only when a source is newer
# Cells named by synthesis begin with an underscore, and verilator traces them only with --trace-underscore.
sources="$netlist $work/cells.v tb/own_icg.sv $work/fakeram_256x64.v $(jq -r '.bench.files[]' design.json) tb/own_power_top.sv"
stale=1
if [ -x "$work/obj/sim" ]; then
  stale=0
  for file in $sources; do
    [ "$file" -nt "$work/obj/sim" ] && stale=1
  done
fi
[ $stale -eq 0 ] || verilator --binary --timing --trace --trace-underscore -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --top-module own_power_top -Mdir "$work/obj" -o sim \
  $sources \
  > "$work/build.log" 2>&1 || miss "verilator build failed ($work/build.log)"

figure() {
  awk -v name="$2" '$1 == "FIGURE" && $2 == name { print $3 }' "$1"
}

# A window bound is a time in ns or the name of a figure that the run prints.
# The full run checks the bench and gives the figures, and a second run dumps
# the window and stops at its end.
dump_window() {
  local run=$1
  local from=$2
  local to=$3
  local vcd=$4
  timeout 3600 "$work/obj/sim" +test=$run +dump_from_ns=1e12 +period_ns=$period_ns > "$work/$run.log" 2>&1
  grep -q '^BENCH PASS' "$work/$run.log" && ! grep -q 'BENCH FAIL' "$work/$run.log" || miss "$run run failed ($work/$run.log)"
  [[ $from =~ ^[0-9.]+$ ]] || from=$(figure "$work/$run.log" "$from")
  [[ -z $to || $to =~ ^[0-9.]+$ ]] || to=$(figure "$work/$run.log" "$to")
  [ -n "$from" ] || miss "no start of the $run window in $work/$run.log"
  timeout 3600 "$work/obj/sim" +test=$run +dump_from_ns=$from ${to:++dump_to_ns=$to} +dump_file="$vcd" \
    +period_ns=$period_ns > "$work/${run}_window.log" 2>&1
  ! grep -q 'BENCH FAIL' "$work/${run}_window.log" && [ -s "$vcd" ] || miss "$run window run failed ($work/${run}_window.log)"
  # Verilator dumps the bench's real variables too. OpenSTA's VCD reader has
  # no real values: it skips "r<value>" and takes the identifier after it as
  # a time when that begins with '#' (stoll fails). The design has no real
  # variable, so their declarations and value changes are taken out.
  sed -i -e '/^ *\$var real /d' -e '/^r[^ ]* [^ ]*$/d' "$vcd" || miss "$run window: real variables not taken out of $vcd"
  echo "$run window: $from to ${to:-the end} ns"
}

# the workload's window as the sign-off power check takes it, else the whole run
bound() {
  python3 -c "
import tomllib
print(tomllib.load(open('signoff/grumium_bf.toml', 'rb')).get('power', {}).get('$1', '$2'))"
}
from=$(bound from_ns 0) && to=$(bound to_ns '') || miss "signoff/grumium_bf.toml not read"
dump_window workload "$from" "$to" "$work/workload.vcd"

# the wake run's idle window: clocks running, no ingress, every thread parked
dump_window wake idle_start_ns idle_end_ns "$work/idle.vcd"

OWN_DESIGN=$design OWN_SPEF=$spef OWN_SCOPE=own_power_top/bench/dut \
  OWN_WORKLOAD_VCD=$work/workload.vcd OWN_IDLE_VCD=$work/idle.vcd SDC=${SDC:-constraints/func.sdc} \
  openroad -no_init -exit -threads 2 tests/signoff_own/idle_power.tcl > "$work/power.log" 2>&1
status=$?
line=$(grep -m1 '^IDLE_POWER ' "$work/power.log")
[ -n "$line" ] || miss "no verdict in $work/power.log"
grep -E '^(workload|idle|activity)' "$work/power.log"
echo "$line"
[ $status -eq 0 ] && [[ $line == "IDLE_POWER PASS"* ]]
