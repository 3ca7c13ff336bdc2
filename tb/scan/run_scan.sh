#!/bin/bash
# usage: tb/scan/run_scan.sh LEVEL NETLIST [fault]
set -u
cd "$(dirname "$0")/../.."
level=$1
netlist=$2
mode=${3:-good}
start=$SECONDS
target=scan-shift
work=build/own_sims/scan/$level
if [ "$mode" = fault ]; then
  target=scan-shift-fault
  work=build/own_sims/scan/$level-fault
fi

fail() {
  echo "FAIL $target $level $netlist: $*, $((SECONDS - start)) s"
  exit 1
}

# NETLISTS
# The top reads the slice netlist of the same stage for its four slice instances.
case $level in
  dce_slice)
    bench=scan_slice_tb
    levels="dce_slice"
    chains="0 1"
    ;;
  dce_top)
    bench=scan_top_tb
    levels="dce_top dce_slice"
    chains="0 1 2 3 4 5 6 7 8 9 10"
    ;;
  *)
    fail "unknown level"
    ;;
esac

kit=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
[ -d "$kit" ] || fail "no cell models in $kit"
for tool in iverilog vvp python3; do
  command -v $tool > /dev/null || fail "no $tool"
done

rm -rf "$work"
mkdir -p "$work/netlists"
for name in $levels; do
  [ -s build/$name/$netlist ] || fail "no build/$name/$netlist"
  [ -s build/$name/reports/scan_chains.txt ] || fail "no build/$name/reports/scan_chains.txt"
  # The kit has Verilog models of its RVT cells only. The LVT and SLVT masters have the same function and
  # pins, so the copy names their RVT twins.
  sed -E 's/_ASAP7_75t_(SL|L) /_ASAP7_75t_R /' build/$name/$netlist > $work/netlists/$name.v
done

# EXPECTED LENGTHS
# Each chain must be as long as the stitch report says, and the chains of a level together must hold every
# scan flop of its netlist. The top's chains 2s and 2s + 1 are slice s's chains 0 and 1.
plusargs=""
lengths=""
for chain in $chains; do
  report=build/$level/reports/scan_chains.txt
  index=$chain
  if [ $level = dce_top ] && [ $chain -lt 8 ]; then
    report=build/dce_slice/reports/scan_chains.txt
    index=$((chain % 2))
  fi
  flops=$(awk -v index_=$index '$1 == "chain" && $2 == index_ && $5 == "flops" {print $6}' $report)
  [ -n "$flops" ] || fail "chain $index missing from $report"
  plusargs="$plusargs +length$chain=$flops"
  lengths="$lengths $flops"
done

for name in $levels; do
  report=build/$name/reports/scan_chains.txt
  listed=$(awk '$1 == "chain" && $5 == "flops" {sum += $6} END {print sum + 0}' $report)
  present=$(grep -c -E '^\s*SDFH' $work/netlists/$name.v)
  [ "$listed" -eq "$present" ] || fail "$name has $present scan flops and its chains list $listed"
done

# BROKEN COPY
# Chain 1 of the slice and chain 10 of the top lose their 100th flop.
note=""
if [ "$mode" = fault ]; then
  broken_chain=1
  [ $level = dce_top ] && broken_chain=10
  note=$(python3 tb/scan/skip_flop.py $work/netlists/$level.v $work/netlists/$level.v $broken_chain 100) \
    || fail "could not break chain $broken_chain: $note"
fi

# BUILD
# Icarus declines the edge-sensitive ifnone paths in the specify blocks of the kit's flops with a "sorry", and
# ignores specify blocks anyway, so those lines are dropped from the log.
iverilog -g2012 -o $work/sim.vvp -s $bench tb/scan/scan_chain_check.sv tb/scan/$bench.sv $work/netlists/*.v \
  $kit/asap7sc7p5t_*.v $kit/empty.v models/*.sv > $work/build.log 2>&1
status=$?
grep -v 'sorry: ifnone with an edge-sensitive path' $work/build.log > $work/build_messages.log
if [ $status -ne 0 ] || [ ! -s $work/sim.vvp ]; then
  head -n 5 $work/build_messages.log
  fail "Icarus build failed, see $work/build.log"
fi

# SHIFT
timeout 1800 vvp -n $work/sim.vvp $plusargs > $work/sim.log 2>&1
status=$?
grep '^SCAN chain' $work/sim.log > $work/chains.txt
passed=0
if [ $status -eq 0 ] && grep -q '^SCAN PASS' $work/sim.log && ! grep -q 'SCAN FAIL' $work/sim.log; then
  passed=1
fi

seconds=$((SECONDS - start))
if [ "$mode" = fault ]; then
  if [ $passed -eq 1 ]; then
    echo "FAIL $target $level $netlist: the copy in which $note still passes, $seconds s"
    exit 1
  fi
  symptom=$(grep 'flops,' $work/chains.txt | grep -v ' 0 wrong, 0 unknown' | head -n 1)
  [ -n "$symptom" ] || symptom=$(grep -m 1 FAIL $work/sim.log)
  echo "PASS $target $level $netlist: the copy in which $note fails (${symptom#SCAN }), $seconds s"
  exit 0
fi
if [ $passed -eq 0 ]; then
  grep -v ' 0 wrong, 0 unknown' $work/chains.txt | head -n 5
  fail "see $work/sim.log"
fi
echo "PASS $target $level $netlist: chains $(echo $chains | tr ' ' ',') of $(echo $lengths | tr ' ' ',') flops, $seconds s"
