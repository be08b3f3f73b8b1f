#!/usr/bin/env bash
# Usage: tb/run_bench.sh [--selftest] [run ...]
# Default: every sign-off run, with +period_ns appended as sign-off does. A run names one test or
# several separated by commas (perm,stranded). --selftest runs bad inputs.
set -u
cd "$(dirname "$0")/.."

build=build/tb
threads=4
period=0.941
runs=(workload perm,stranded identity,partial_turn hot,hot_all order,order_full,frame_end
      backpressure,frames light,seqwrap mix,reuse resets,discard hold,hold_long reset_all,lend_turn regs,reg_reset,testclock)
selftest=0
if [ "${1:-}" = --selftest ]; then
  selftest=1
  shift
fi
[ $# -gt 0 ] && runs=("$@")

for file in rtl/murcia_lbs.v rtl/lbs_port.v sim/fakeregfile_128x64.v sim/ICGx1_ASAP7_75t_R.v \
            sim/INVx2_ASAP7_75t_R.v sim/AO22x1_ASAP7_75t_R.v tb/murcia_lbs_tb.sv; do
  if [ ! -f "$file" ]; then
    echo "BENCH SCRIPT FAIL: $file is missing"
    exit 1
  fi
done

mkdir -p "$build"
rm -f "$build"/obj/murcia_lbs_tb "$build"/*.log "$build"/*.rc "$build"/*.seconds
if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
       --top-module murcia_lbs_tb -j "$threads" --Mdir "$build/obj" -o murcia_lbs_tb \
       rtl/*.v sim/fakeregfile_128x64.v sim/ICGx1_ASAP7_75t_R.v sim/INVx2_ASAP7_75t_R.v \
       sim/AO22x1_ASAP7_75t_R.v tb/murcia_lbs_tb.sv > "$build/build.log" 2>&1; then
  tail -30 "$build/build.log"
  echo "BENCH SCRIPT FAIL: the build failed, see $build/build.log"
  exit 1
fi

# Each bad input must end in BENCH FAIL.
if [ $selftest = 1 ]; then
  status=0
  for bad in "identity data" "identity skip" "identity side" "identity tag" "identity rate" "regs reg" \
             "stranded rate" "stranded late" "seqwrap skip" "hold_long rate" "hold_long clear" \
             "testclock mux" "testclock edge" "hot_all rate" "hot_all stall" "reuse skip" \
             "order_full stall" "frame_end stall" "partial_turn late" "lend_turn pause"; do
    set -- $bad
    last=$(timeout 120 "$build"/obj/murcia_lbs_tb +test=$1 +inject=$2 +period_ns=$period 2>&1 \
           | grep -v '^- ' | grep -v '^$' | tail -1)
    case "$last" in
      "BENCH FAIL"*) echo "self-test +inject=$2 on $1: fails as it must: ${last#BENCH FAIL }" ;;
      *) echo "self-test +inject=$2 on $1: NOT CAUGHT ($last)"; status=1 ;;
    esac
  done
  exit $status
fi

# Runs go four at a time, one thread each.
for run in "${runs[@]}"; do
  echo "$run"
done | xargs -P "$threads" -I{} sh -c \
  'start=$(date +%s.%N); timeout 600 '"$build"'/obj/murcia_lbs_tb +test={} +period_ns='"$period"' \
     > '"$build"'/{}.log 2>&1; echo $? > '"$build"'/{}.rc; \
   echo "$(date +%s.%N) - $start" | bc > '"$build"'/{}.seconds'

status=0
total=0
printf '%-26s %-5s %8s  %s\n' run result seconds figures
for run in "${runs[@]}"; do
  log="$build/$run.log"
  last=$(grep -v '^- ' "$log" | grep -v '^$' | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log" \
     && [ "$(cat "$build/$run.rc")" = 0 ]; then
    result=PASS
  else
    result=FAIL
    status=1
  fi
  seconds=$(cat "$build/$run.seconds")
  total=$(echo "$total + $seconds" | bc)
  figures=$(grep '^FIGURE' "$log" | grep -v 'FIGURE cycles' | sed 's/^FIGURE //' | tr '\n' ' ')
  printf '%-26s %-5s %8.2f  %s\n' "$run" "$result" "$seconds" "$figures"
  [ "$result" = FAIL ] && grep -m 3 '^ERROR\|BENCH FAIL\|%Error' "$log" | sed 's/^/    /'
done
printf 'total simulation time %.2f s over %d runs\n' "$total" "${#runs[@]}"
exit $status
