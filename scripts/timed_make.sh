#!/bin/bash
# Runs make with its arguments, with each output line stamped with the time and the flow's processes
# sampled every 30 s, for scripts/stage_times.py. Logs go to build/times.
set -u
cd "$(dirname "$0")/.."
out=build/times
mkdir -p "$out"
: > "$out/processes.log"

sample() {
  local names='openroad|yosys|sta|klayout|iverilog|vvp|verilator|signoff|python|magic|netgen'
  while true; do
    local now
    now=$(date '+%F %T')
    ps -eo pid=,ppid=,etimes=,times=,nlwp=,args= | awk -v names="$names" '$6 ~ names' |
      while read -r pid ppid elapsed cpu threads args; do
        local cwd envs
        cwd=$(readlink "/proc/$pid/cwd" 2>/dev/null)
        envs=$(tr '\0' '\n' < "/proc/$pid/environ" 2>/dev/null |
          grep -E '^(BUILD_DIR|CORNER|ECO_OUTPUT|VT_OUTPUT|FINAL_INPUT|SIGNOFF_MODE|FLAT_MODE|FLAT_CORNER)=' | tr '\n' ' ')
        echo "$now|$pid|$ppid|$elapsed|$cpu|$threads|$cwd|$envs|${args:0:300}"
      done
    sleep 30
  done >> "$out/processes.log"
}

sample &
sampler=$!
trap 'kill $sampler 2>/dev/null' EXIT
date '+%F %T start' > "$out/make.log"
make "$@" 2>&1 | perl -MPOSIX -ne '$|=1; print strftime("%F %T ", localtime), $_' | tee -a "$out/make.log"
status=${PIPESTATUS[0]}
date "+%F %T end $status" >> "$out/make.log"
exit "$status"
