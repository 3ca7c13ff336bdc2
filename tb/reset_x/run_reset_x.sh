#!/bin/bash
# usage: tb/reset_x/run_reset_x.sh LEVEL NETLIST [fault]
set -u
cd "$(dirname "$0")/../.."
level=$1
netlist=$2
mode=${3:-good}
start=$SECONDS
target=reset-x
work=build/own_sims/reset_x/$level
if [ "$mode" = fault ]; then
  target=reset-x-fault
  work=build/own_sims/reset_x/$level-fault
fi

fail() {
  echo "FAIL $target $level $netlist: $*, $((SECONDS - start)) s"
  exit 1
}

# NETLISTS
# The top reads the slice netlist of the same stage for its four slice instances. The broken copy loses the
# reset of the flop behind one control output.
case $level in
  dce_slice)
    bench=reset_x_slice_tb
    levels="dce_slice"
    broken_port=ctl_idle
    ;;
  dce_top)
    bench=reset_x_top_tb
    levels="dce_top dce_slice"
    broken_port=ring_out_valid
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
  # The kit has Verilog models of its RVT cells only. The LVT and SLVT masters have the same function and
  # pins, so the copy names their RVT twins.
  sed -E 's/_ASAP7_75t_(SL|L) /_ASAP7_75t_R /' build/$name/$netlist > $work/netlists/$name.v
done

note=""
if [ "$mode" = fault ]; then
  note=$(python3 tb/reset_x/unknown_flop.py $work/netlists/$level.v $work/netlists/$level.v $broken_port) \
    || fail "could not break the flop behind $broken_port: $note"
fi

# BUILD
# Icarus declines the edge-sensitive ifnone paths in the specify blocks of the kit's flops with a "sorry", and
# ignores specify blocks anyway, so those lines are dropped from the log.
iverilog -g2012 -o $work/sim.vvp -s $bench tb/reset_x/$bench.sv $work/netlists/*.v $kit/asap7sc7p5t_*.v \
  $kit/empty.v models/*.sv > $work/build.log 2>&1
status=$?
grep -v 'sorry: ifnone with an edge-sensitive path' $work/build.log > $work/build_messages.log
if [ $status -ne 0 ] || [ ! -s $work/sim.vvp ]; then
  head -n 5 $work/build_messages.log
  fail "Icarus build failed, see $work/build.log"
fi

# RESET AND IDLE
timeout 1200 vvp -n $work/sim.vvp > $work/sim.log 2>&1
status=$?
passed=0
if [ $status -eq 0 ] && grep -q '^RESET_X PASS' $work/sim.log && ! grep -q 'RESET_X FAIL' $work/sim.log; then
  passed=1
fi

seconds=$((SECONDS - start))
if [ "$mode" = fault ]; then
  if [ $passed -eq 1 ]; then
    echo "FAIL $target $level $netlist: the copy in which $note still passes, $seconds s"
    exit 1
  fi
  symptom=$(grep -m 1 -E ' is [01]*[xz]' $work/sim.log || grep -m 1 FAIL $work/sim.log || tail -n 1 $work/sim.log)
  echo "PASS $target $level $netlist: the copy in which $note fails (${symptom#RESET_X }), $seconds s"
  exit 0
fi
if [ $passed -eq 0 ]; then
  grep -E ' is [01]*[xz]|must be low|FAIL' $work/sim.log | head -n 5
  fail "see $work/sim.log"
fi
echo "PASS $target $level $netlist: $(grep '^RESET_X PASS' $work/sim.log | cut -d' ' -f3-), $seconds s"
