#!/usr/bin/env bash
# ============================================================================
# standby_power.sh
# Standby against full-load standard-cell power
# ============================================================================
set -euo pipefail

# Every exit without a verdict ends on STANDBY FAIL. Background steps print
# only their reason and leave the verdict to this shell.
verdict=""
trap '[[ -n $verdict ]] || echo "STANDBY FAIL"' EXIT

fail() {
  echo "standby_power: $*"
  exit 1
}

usage="usage: scripts/standby_power.sh [--limit PCT] [--out DIR] (NETLIST SPEF | --estimate NETLIST)"

limit=15
estimate=0
out=""
args=()
while [[ $# -gt 0 ]]; do
  case $1 in
    --estimate) estimate=1; shift ;;
    --limit)    [[ $# -ge 2 ]] || fail "$usage"; limit=$2; shift 2 ;;
    --out)      [[ $# -ge 2 ]] || fail "$usage"; out=$2; shift 2 ;;
    -*)         fail "unknown option $1; $usage" ;;
    *)          args+=("$1"); shift ;;
  esac
done

if [[ $estimate -eq 1 ]]; then
  [[ ${#args[@]} -eq 1 ]] || fail "--estimate takes the netlist alone; $usage"
  spef=""
else
  [[ ${#args[@]} -eq 2 ]] || fail "no parasitics given, and no --estimate; $usage"
  spef=$(realpath -e "${args[1]}" 2>/dev/null) || fail "missing SPEF ${args[1]}"
fi
netlist=$(realpath -e "${args[0]}" 2>/dev/null) || fail "missing netlist ${args[0]}"
[[ $limit =~ ^[0-9]+([.][0-9]+)?$ ]] || fail "limit $limit is not a percentage"
[[ -z $out ]] || out=$(realpath -m "$out")

# ============================================================================
# Tools and kit files
# ============================================================================
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
PDK_ROOT=${PDK_ROOT:-/opt/pdk}
export FLOW_HOME PDK_ROOT

for tool in verilator yosys openroad awk; do
  command -v $tool >/dev/null || fail "$tool is not installed"
done

stdcell_lib=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
sram_models=(
  $sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
  $sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  $sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
  $sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
)
for file in $stdcell_lib "${sram_models[@]}" flow/mersing_exc_func.sdc tb/mersing_exc_tb.sv \
            scripts/standby_power.sv scripts/standby_power.vlt scripts/standby_power.tcl; do
  [[ -f $file ]] || fail "missing $file"
done

stem=$(basename "$netlist")
stem=${stem%.*}
out=${out:-build/standby/$stem}
rm -rf "$out"
mkdir -p "$out"
out=$(realpath "$out")

if [[ -n $spef ]]; then
  parasitics="extracted"
elif [[ $netlist == *.odb ]]; then
  parasitics="estimate from placement"
else
  parasitics="estimate, pin capacitance only"
fi
echo "standby_power: netlist $netlist"
echo "standby_power: parasitics $parasitics${spef:+ from $spef}"

# ============================================================================
# Netlist
# ============================================================================
db=""
# A database is written out for the simulation, and with --estimate its
# placement gives the parasitics.
if [[ $netlist == *.odb ]]; then
  # Take a copy first, so that a flow run writing the database meanwhile
  # cannot give the simulation and the power step different designs.
  db=$out/design.odb
  cp "$netlist" "$db"
  echo "read_db $db
write_verilog $out/netlist.v" > "$out/write_netlist.tcl"
  openroad -no_init -no_splash -threads 1 -exit "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 \
    || fail "writing the netlist failed, see $out/write_netlist.log"
  sim_netlist=$out/netlist.v
else
  sim_netlist=$netlist
fi
grep -q "^module mersing_exc" "$sim_netlist" || fail "no module mersing_exc in $sim_netlist"

# Latches other than the clock gate have no exact model here, because the
# simulator hands a flip-flop the new value of a latch that opens on its edge.
if grep -Eq "^ *sg13g2_(dlh|dll|lgcp)[a-z0-9_]* " "$sim_netlist"; then
  fail "the netlist holds latch cells, which need a model of their own"
fi

# ============================================================================
# Gate-level bench
# ============================================================================
# Cell models come from the Liberty. The clock gate has none there and is
# written out in standby_power.sv.
yosys -q -l "$out/cells.log" \
  -p "read_liberty -ignore_miss_func -ignore_miss_dir $stdcell_lib; write_verilog -noattr $out/cells.v" \
  || fail "cell models failed, see $out/cells.log"

echo "standby_power: building the gate-level bench"
verilator --binary --timing --trace --trace-underscore -j 4 --threads 1 \
  -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps +define+FUNCTIONAL \
  --top-module standby_power_top -Mdir "$out/obj" -o sim \
  scripts/standby_power.vlt scripts/standby_power.sv "$out/cells.v" "${sram_models[@]}" \
  "$sim_netlist" tb/mersing_exc_tb.sv > "$out/build.log" 2>&1 \
  || fail "bench build failed, see $out/build.log"

period_ns=8.695

field() {
  awk -v key="$2" '$1 == key {print $2}' "$1"
}

# A run is simulated twice: once to pass and give its window, then again with
# the dump started at the window. The FIGURE lines of both must agree.
simulate() {
  local test=$1 log=$out/$1.log

  timeout 1800 "$out/obj/sim" +test=$test +period_ns=$period_ns 2>&1 | head -c 20M > "$log" || true
  [[ $(grep -v '^- ' "$log" | tail -n 1) == "BENCH PASS" ]] || fail "run $test does not pass on the netlist, see $log"
  grep -q "clk period $period_ns ns" "$log" || fail "run $test does not report a clk period of $period_ns ns"

  local start end
  start=$(awk -v key="${test}_start_ns" '$1 == "FIGURE" && $2 == key {print $3}' "$log")
  end=$(awk -v key="${test}_end_ns" '$1 == "FIGURE" && $2 == key {print $3}' "$log")
  [[ -n $start && -n $end ]] || fail "run $test prints no ${test}_start_ns and ${test}_end_ns"

  timeout 1800 "$out/obj/sim" +test=$test +period_ns=$period_ns +dump_from_ns=$start +dump_file="$out/$test.raw.vcd" \
    2>&1 | head -c 20M > "$out/${test}_dump.log" || true
  [[ $(grep -v '^- ' "$out/${test}_dump.log" | tail -n 1) == "BENCH PASS" ]] \
    || fail "run $test with the dump does not pass, see $out/${test}_dump.log"
  cmp -s <(grep '^FIGURE' "$log") <(grep '^FIGURE' "$out/${test}_dump.log") \
    || fail "run $test prints other figures with the dump"
  [[ -s $out/$test.raw.vcd ]] || fail "run $test left no VCD"

  # Cut at the window's end, drop the real values of the SRAM models, and
  # count the port clocks over the window.
  awk -v end_ps="$(awk -v t="$end" 'BEGIN {printf "%.0f", t * 1000}')" -v clocks="$out/$test.clocks" '
    $1 == "$scope"   { path = path "/" $3 }
    $1 == "$upscope" { sub(/\/[^\/]*$/, "", path) }
    $1 == "$var" && path == "/standby_power_top/bench/dut" && ($5 == "clk" || $5 == "clk_axi") { port[$4] = $5 }
    /^#/ {
      time = substr($0, 2) + 0
      if (time > end_ps) { cut = 1; exit }
      if (first == "") first = time
      last = time
    }
    /^r/ { next }
    /^[01]/ && (substr($0, 2) in port) { edges[port[substr($0, 2)]]++ }
    { print }
    END {
      if (cut) print "#" end_ps
      printf "first_ps %d\nlast_ps %d\ncut %d\nclk %d\nclk_axi %d\n", first, (cut ? end_ps : last), cut, edges["clk"], edges["clk_axi"] > clocks
    }
  ' "$out/$test.raw.vcd" > "$out/$test.vcd" || fail "cutting the VCD of run $test failed"
  rm -f "$out/$test.raw.vcd"

  [[ $(field "$out/$test.clocks" cut) == 1 ]] || fail "the VCD of run $test ends before ${end} ns"
  awk '
    { count[$1] = $2 }
    END {
      span = (count["last_ps"] - count["first_ps"]) / 1000
      if (count["clk"] == 0 || count["clk_axi"] == 0) exit 1
      printf "clk_ns %.3f\nclk_axi_ns %.3f\n", 2 * span / count["clk"], 2 * span / count["clk_axi"]
    }' "$out/$test.clocks" > "$out/$test.periods" || fail "no clock edges in the VCD of run $test"
  local clk_ns axi_ns
  clk_ns=$(field "$out/$test.periods" clk_ns)
  axi_ns=$(field "$out/$test.periods" clk_axi_ns)
  awk -v clk="$clk_ns" -v axi="$axi_ns" -v period="$period_ns" 'BEGIN {
    exit !(clk > 0.99 * period && clk < 1.01 * period && axi > 1.98 * period && axi < 2.02 * period)
  }' || fail "run $test: clk period $clk_ns ns and clk_axi $axi_ns ns in the VCD, expected $period_ns and twice that"

  echo "$test $start $end $clk_ns $axi_ns" > "$out/$test.window"
}

echo "standby_power: simulating runs workload and standby"
simulate workload &
workload_job=$!
simulate standby &
standby_job=$!
sim_status=0
wait $workload_job || sim_status=1
wait $standby_job || sim_status=1
[[ $sim_status -eq 0 ]] || fail "a gate-level run failed"

# ============================================================================
# Power
# ============================================================================
power() {
  local test=$1
  POWER_NETLIST=$sim_netlist POWER_DB=$db POWER_SPEF=$spef POWER_ESTIMATE=$estimate \
  POWER_VCD=$out/$test.vcd POWER_SCOPE=standby_power_top/bench/dut POWER_OUT=$out/$test \
  POWER_SDC=$root/flow/mersing_exc_func.sdc \
    timeout 3600 openroad -no_init -no_splash -threads 2 -exit scripts/standby_power.tcl \
    > "$out/${test}_power.log" 2>&1 || fail "power of run $test failed, see $out/${test}_power.log"
  grep -q '^done' "$out/$test.power" || fail "power of run $test is incomplete, see $out/${test}_power.log"
}

echo "standby_power: power of both windows"
power workload &
workload_job=$!
power standby &
standby_job=$!
power_status=0
wait $workload_job || power_status=1
wait $standby_job || power_status=1
[[ $power_status -eq 0 ]] || fail "a power step failed"

# The flow's Verilog netlist leaves out the antenna diodes that the routed
# SPEF names (a netlist written from a database holds them). The pins of
# repair_antennas' diodes (ANTENNA_*, 1.08 fF each) are the only parasitics
# let go unread.
diodes=0
if [[ -n $spef ]]; then
  for test in workload standby; do
    unread=$(grep -h '\.spef line' "$out/${test}_power.log" | grep -vc 'ANTENNA_' || true)
    [[ $unread -eq 0 ]] || fail "$unread SPEF entries of run $test match nothing in the netlist, see $out/${test}_power.log"
  done
  diodes=$({ grep -h '\.spef line' "$out/standby_power.log" || true; } | { grep -o 'ANTENNA_[0-9]*' || true; } | sort -u | wc -l)
fi

# ============================================================================
# Results
# ============================================================================
for test in workload standby; do
  for key in total_mw sram_mw stdcell_mw annotated_pct; do
    [[ -n $(field "$out/$test.power" $key) ]] || fail "no $key in $out/$test.power"
  done
done
awk -v w="$(field "$out/workload.power" stdcell_mw)" 'BEGIN {exit !(w > 0)}' \
  || fail "no standard-cell power in the workload window"

echo
echo "Windows (gate-level bench, $(basename "$sim_netlist")):"
printf '  %-9s %12s %12s %8s %10s %10s\n' run start_ns end_ns cycles clk_ns clk_axi_ns
for test in workload standby; do
  read -r _ start end clk_ns axi_ns < "$out/$test.window"
  printf '  %-9s %12s %12s %8.0f %10s %10s\n' $test $start $end "$(awk -v s=$start -v e=$end -v p=$period_ns 'BEGIN {print (e - s) / p}')" $clk_ns $axi_ns
done

echo
echo "Power at typical, 1.20 V, 25 C, parasitics $parasitics (mW):"
printf '  %-9s %10s %10s %10s %10s\n' run total sram stdcell annotated
for test in workload standby; do
  printf '  %-9s %10.4f %10.4f %10.4f %9.2f%%\n' $test "$(field "$out/$test.power" total_mw)" "$(field "$out/$test.power" sram_mw)" \
    "$(field "$out/$test.power" stdcell_mw)" "$(field "$out/$test.power" annotated_pct)"
done

if [[ $diodes -gt 0 ]]; then
  echo "  note: $diodes antenna diodes of the SPEF are not in the netlist, so their pins are left out"
fi

echo
echo "Groups by standby power (mW):"
printf '  %-36s %7s %10s %10s %8s\n' group cells workload standby share
awk -F'\t' -v total="$(field "$out/standby.power" stdcell_mw)" '
  FNR == NR && $1 == "group" { workload[$2] = $4; next }
  $1 == "group" { printf "%.9f\t  %-36s %7d %10.4f %10.4f %7.1f%%\n", $4, $2, $3, workload[$2], $4, 100 * $4 / total }
' "$out/workload.power" "$out/standby.power" | sort -g -r | cut -f2-

echo
echo "Standby top 10 instances (mW):"
awk -F'\t' '$1 == "top" {printf "  %-60s %-24s %10.4f\n", $2, $3, $4}' "$out/standby.power"

unannotated=0
for test in workload standby; do
  share=$(field "$out/$test.power" annotated_pct)
  if awk -v s="$share" 'BEGIN {exit !(s < 95)}'; then
    echo "standby_power: run $test has activity on only $share% of pins"
    unannotated=1
  fi
done
[[ $unannotated -eq 0 ]] || fail "unannotated activity above 5% of pins"

ratio=$(awk -v s="$(field "$out/standby.power" stdcell_mw)" -v w="$(field "$out/workload.power" stdcell_mw)" 'BEGIN {printf "%.2f", 100 * s / w}')
echo
if [[ -n $spef ]]; then
  echo "Standby ratio: $ratio% of full load (limit $limit%)"
else
  echo "Standby ratio: $ratio% of full load (limit $limit%), estimate"
fi
if awk -v r="$ratio" -v l="$limit" 'BEGIN {exit !(r <= l)}'; then
  verdict=pass
  echo "STANDBY PASS"
else
  verdict=fail
  echo "STANDBY FAIL"
  exit 1
fi
