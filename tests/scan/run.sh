#!/usr/bin/env bash
# Usage: tests/scan/run.sh [bad]
# "bad" runs three cases, each of which must fail as it lists: the partition with
# tests/cases/lbs_port_bad_scan.tcl, the partition against tests/cases/scan_table_bad.rst, and the
# small top of tests/cases/scan_position_bad.v against tests/cases/scan_position_bad.rst.
# SCAN_PORT_DB, SCAN_TOP_DB and SCAN_VIEWS name other databases and partition views, SCAN_OUT
# another output folder and SCAN_LEVELS the levels to run. The stitched databases are the
# 5_1_gpl.odb beside each database unless SCAN_PORT_STITCHED or SCAN_TOP_STITCHED name others.
set -u
cd "$(dirname "$0")/../.."

build=${SCAN_OUT:-build/scan}
port_db=${SCAN_PORT_DB:-build/lbs_port/6_final.odb}
top_db=${SCAN_TOP_DB:-build/murcia_lbs/6_final.odb}
port_stitched=${SCAN_PORT_STITCHED:-$(dirname "$port_db")/5_1_gpl.odb}
top_stitched=${SCAN_TOP_STITCHED:-$(dirname "$top_db")/5_1_gpl.odb}
export VIEWS_DIR=${SCAN_VIEWS:-build/lbs_port_views}
threads=4
library=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
models="sim/ICGx1_ASAP7_75t_R.v sim/fakeregfile_128x64.v"
table=doc/integration.rst
bad_case=tests/cases/lbs_port_bad_scan.tcl
bad_table=tests/cases/scan_table_bad.rst
position_netlist=tests/cases/scan_position_bad.v
position_table=tests/cases/scan_position_bad.rst
openroad_cmd="openroad -threads $threads -no_init -exit"

mode="${1:-}"
case "$mode" in
  "")  levels=${SCAN_LEVELS:-lbs_port murcia_lbs} ;;
  bad) levels="bad bad_table bad_position" ;;
  *)   echo "SCAN FAIL unknown option $mode"; exit 1 ;;
esac

for tool in openroad verilator python3; do
  if ! command -v $tool > /dev/null; then
    echo "SCAN FAIL $tool is not on PATH"
    exit 1
  fi
done
needed="$models $table tests/scan/write_netlist.tcl tests/scan/scan_shift.py tests/scan/scan_shift_tb.sv"
for level in $levels; do
  case "$level" in
    lbs_port)     needed="$needed $port_db $port_stitched" ;;
    murcia_lbs)   needed="$needed $port_db $top_db $top_stitched $VIEWS_DIR/lbs_port.lef" ;;
    bad)          needed="$needed $port_db $port_stitched $bad_case" ;;
    bad_table)    needed="$needed $port_db $port_stitched $bad_table" ;;
    bad_position) needed="$needed $position_netlist $position_table" ;;
    *)            echo "SCAN FAIL unknown level $level"; exit 1 ;;
  esac
done
for file in $needed; do
  if [ ! -f "$file" ]; then
    echo "SCAN FAIL $file is missing"
    exit 1
  fi
done

# NETLISTS
# The top's chains run through the partitions, so the top is simulated with the partition's own
# netlist in place of each u_portP.
write_netlist() {
  local config=$1 database=$2 netlist=$3 case_file=$4
  mkdir -p "$(dirname "$netlist")"
  if ! DESIGN_CONFIG=$config PLACED_DB=$database NETLIST=$netlist CASE=$case_file QT_QPA_PLATFORM=offscreen \
       timeout 900 $openroad_cmd tests/scan/write_netlist.tcl > "${netlist%.v}.log" 2>&1; then
    tail -20 "${netlist%.v}.log"
    echo "SCAN FAIL no netlist from $database, see ${netlist%.v}.log"
    return 1
  fi
  grep "^netlist:\|^case:" "${netlist%.v}.log"
}

# One level: netlists, trace against the table and the stitched order, shift simulation.
run_level() {
  case "$level" in
    lbs_port|bad|bad_table)
      write_netlist flow/lbs_port.cfg.tcl $port_db $dir/lbs_port.v "$case_file" || return 1
      write_netlist flow/lbs_port.cfg.tcl $port_stitched $dir/stitched/lbs_port.v "" || return 1
      top=lbs_port; clock=core_clk; chains=16
      netlists="$dir/lbs_port.v"; stitched=$dir/stitched/lbs_port.v ;;
    murcia_lbs)
      write_netlist flow/lbs_port.cfg.tcl $port_db $dir/lbs_port.v "" || return 1
      write_netlist flow/murcia_lbs.cfg.tcl $top_db $dir/murcia_lbs.v "" || return 1
      write_netlist flow/murcia_lbs.cfg.tcl $top_stitched $dir/stitched/murcia_lbs.v "" || return 1
      top=murcia_lbs; clock=scan_clk; chains=76
      netlists="$dir/murcia_lbs.v $dir/lbs_port.v"; stitched=$dir/stitched/murcia_lbs.v ;;
    bad_position)
      top=murcia_lbs; clock=scan_clk; chains=5
      netlists=$position_netlist; stitched=$position_netlist ;;
  esac

  # TRACE, TABLE AND CELL MODELS
  local netlist_args="" model_args=""
  for netlist in $netlists; do
    netlist_args="$netlist_args --netlist $netlist"
  done
  for model in $models; do
    model_args="$model_args --model $model"
  done
  if ! python3 tests/scan/scan_shift.py --top $top --shift-clock $clock $netlist_args \
         --stitched $stitched --table $level_table $model_args \
         --liberty-dir "$library" --out "$dir" > "$dir/trace.log" 2>&1; then
    tail -20 "$dir/trace.log"
    echo "SCAN FAIL $level trace, see $dir/trace.log"
    return 1
  fi
  grep "^models:\|broken\|on chains\|FAIL\|^table:\|^order:" "$dir/trace.log"

  # SIMULATION
  # The C++ is built without optimization: the shift runs for a few seconds either way, and the
  # build of the top takes half as long.
  if ! timeout 1800 verilator --binary --timing -j $threads --timescale 1ns/1ps \
         -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Wno-fatal -Wno-lint -Wno-style \
         --top-module scan_shift_tb -GCHAINS=$chains --Mdir "$dir/obj" -o scan_shift \
         tests/scan/scan_shift_tb.sv "$dir/scan_dut.v" $netlists "$dir/cells.v" $models \
         > "$dir/build.log" 2>&1; then
    tail -20 "$dir/build.log"
    echo "SCAN FAIL $level build, see $dir/build.log"
    return 1
  fi
  timeout 600 "$dir/obj/scan_shift" +chains="$dir/chains.txt" > "$dir/run.log" 2>&1
  grep "^chain \|FAIL\|^all \|^FIGURE\|^SCAN" "$dir/run.log"
  grep -qx "SCAN PASS" "$dir/run.log" && ! grep -q "FAIL\|%Error" "$dir/run.log" "$dir/trace.log"
}

verdict=PASS
missed=0
for level in $levels; do
  start=$(date +%s)
  dir=$build/$level
  rm -rf "$dir"
  mkdir -p "$dir"
  level_table=$table
  case_file=""
  listing=""
  case "$level" in
    bad)          case_file=$bad_case; listing=$bad_case ;;
    bad_table)    level_table=$bad_table; listing=$bad_table ;;
    bad_position) level_table=$position_table; listing=$position_table ;;
  esac

  if run_level; then
    echo "LEVEL $level PASS in $(( $(date +%s) - start )) s"
    if [ -n "$listing" ]; then
      echo "bad case passed: $listing"
      missed=1
    fi
  else
    echo "LEVEL $level FAIL in $(( $(date +%s) - start )) s, see $dir"
    verdict=FAIL
  fi

  # The logs of a bad case must match every line it lists.
  if [ -n "$listing" ]; then
    if ! grep -q '^\(# \|\.\. \)expect: ' $listing; then
      echo "bad case lists nothing: $listing"
      missed=1
    fi
    while read -r item; do
      if cat "$dir/trace.log" "$dir/run.log" 2> /dev/null | grep -Eq "$item"; then
        echo "bad case as listed: $item"
      else
        echo "bad case not as listed: $item"
        missed=1
      fi
    done < <(sed -n 's/^\(# \|\.\. \)expect: //p' $listing)
  fi
done

echo "SCAN $verdict"

# With "bad", the script succeeds only when every bad case failed as it lists.
if [ "$mode" = bad ]; then
  if [ $missed = 0 ]; then
    echo "SCAN BAD CASES FAIL AS LISTED"
    exit 0
  fi
  echo "SCAN BAD CASE MISSED"
  exit 1
fi
[ "$verdict" = PASS ]
