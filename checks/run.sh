#!/usr/bin/env bash
# Usage: checks/run.sh CHECK
# The inputs, the scope and the bad case come from the environment, as checks/checks.mk sets it.
set -u
cd "$(dirname "$0")/.."

check=${1:-}
out=${CHECK_OUT:-build/checks}
sessions_dir=$out/sessions
jobs=${CHECK_JOBS:-4}
limit_s=${CHECK_TIMEOUT:-1800}
levels=${CHECK_LEVELS:-lbs_port murcia_lbs}
modes=${CHECK_MODES:-func shift}
corners=${CHECK_CORNERS:-SS TT FF}
hierarchy=${CHECK_HIERARCHY:-1}
case_file=${CHECK_CASE:-}
unset CHECK_CASE
openroad_cmd="openroad -threads 1 -no_init -exit"
sta_cmd="sta -threads 1 -no_init -exit"

fail() {
  echo "FAIL $check: $1"
  exit 1
}

case "$check" in
  hold_buffers|slvt_share|clock_tree|floorplan_targets|flat_timing|spef_annotation|ir_drop) ;;
  *) echo "FAIL ${check:-check}: no such check"; exit 1 ;;
esac
for tool in openroad sta tclsh timeout python3; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
case_kind=""
if [ -n "$case_file" ]; then
  [ -f "$case_file" ] || fail "no case file $case_file"
  case_kind=$(sed -n 's/^# session: //p' "$case_file")
  [ -n "$case_kind" ] || fail "$case_file names no session"
fi
mkdir -p "$sessions_dir"

# SESSIONS
# A session is run again unless it passed before with the same command and its figures are newer
# than every input and script. Each one runs under timeout, at most $jobs at a time.
names=""

session() {
  local name=$1 kind=$2 inputs=$3 tool=$4 script=$5; shift 5
  local environment="$* CHECK_REPORTS=$sessions_dir/$name"
  if [ "$kind" = "$case_kind" ]; then
    environment="$environment CHECK_CASE=$case_file"
    inputs="$inputs $(dirname "$case_file")/checks_*.tcl"
  fi
  names="$names $name"
  local key="$tool $script $environment"
  local figures=$sessions_dir/$name.fig
  if [ -f "$figures" ] && [ "$(cat "$sessions_dir/$name.key" 2>/dev/null)" = "$key" ] &&
     grep -q "^exit 0 " "$sessions_dir/$name.status" 2>/dev/null; then
    local stale=0 file
    for file in $inputs checks/sessions/*.tcl; do
      if [ ! -e "$file" ] || [ "$file" -nt "$figures" ]; then
        stale=1
      fi
    done
    [ $stale = 0 ] && { echo "session $name: up to date"; return; }
  fi
  rm -f "$figures" "$sessions_dir/$name.status"
  local file
  for file in $inputs; do
    if [ ! -f "$file" ]; then
      echo "missing input $file" > "$sessions_dir/$name.log"
      echo "missing $file" > "$sessions_dir/$name.status"
      echo "session $name: missing input $file"
      return
    fi
  done
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  (
    start=$(date +%s)
    env $environment QT_QPA_PLATFORM=offscreen timeout "$limit_s" $tool "$script" > "$sessions_dir/$name.log" 2>&1
    rc=$?
    seconds=$(( $(date +%s) - start ))
    grep '^figure ' "$sessions_dir/$name.log" | sed 's/^figure //' > "$figures.tmp"
    mv "$figures.tmp" "$figures"
    echo "$key" > "$sessions_dir/$name.key"
    if [ $rc = 124 ]; then
      echo "timed out after $limit_s s" > "$sessions_dir/$name.status"
    else
      echo "exit $rc in $seconds s" > "$sessions_dir/$name.status"
    fi
    echo "session $name: $(cat "$sessions_dir/$name.status")"
  ) &
}

cells() {
  for level in $levels; do
    if [ $level = lbs_port ]; then database=$CHECK_PORT_ODB; else database=$CHECK_TOP_ODB; fi
    session cells_$level cells "$database" "$openroad_cmd" checks/sessions/cells.tcl \
      CHECK_LEVEL=$level CHECK_ODB=$database
  done
}

# The files that a timing session reads besides its design: the flow's settings and the
# constraints of one level and mode.
constraints() {
  echo "flow/common.tcl flow/$1.cfg.tcl constraints/$1_$2.sdc constraints/$1_common.tcl /opt/signoff/sdc.tcl"
}

timing() {
  for level in $levels; do
    for mode in $1; do
      for corner in $corners; do
        if [ $level = lbs_port ]; then
          inputs="$CHECK_PORT_ODB $CHECK_PORT_SPEF"
          files="CHECK_ODB=$CHECK_PORT_ODB CHECK_SPEF=$CHECK_PORT_SPEF"
        else
          inputs="$CHECK_TOP_ODB $CHECK_TOP_SPEF $CHECK_VIEWS/lbs_port.lef $CHECK_VIEWS/lbs_port_$corner.lib"
          files="CHECK_ODB=$CHECK_TOP_ODB CHECK_SPEF=$CHECK_TOP_SPEF VIEWS_DIR=$CHECK_VIEWS"
        fi
        inputs="$inputs $(constraints $level $mode)"
        session timing_${level}_${mode}_$corner timing "$inputs" "$openroad_cmd" checks/sessions/level.tcl \
          CHECK_LEVEL=$level CHECK_MODE=$mode CHECK_CORNER=$corner $files
      done
    done
  done
}

# The flat sessions read one SPEF of the whole hierarchy, joined from both levels' SPEFs. It is
# made again whenever it is older than either of them or than its script.
flat_spef=$out/flat.spef
merge_flat_spef() {
  local file
  for file in "$CHECK_TOP_SPEF" "$CHECK_PORT_SPEF"; do
    [ -f "$file" ] || fail "no SPEF $file to join"
  done
  if [ -f "$flat_spef" ] && [ "$flat_spef" -nt "$CHECK_TOP_SPEF" ] && [ "$flat_spef" -nt "$CHECK_PORT_SPEF" ] &&
     [ "$flat_spef" -nt checks/merge_spef.py ] && [ "$(cat "$flat_spef.inputs" 2>/dev/null)" = "$CHECK_TOP_SPEF $CHECK_PORT_SPEF" ]; then
    return
  fi
  rm -f "$flat_spef" "$flat_spef.inputs"
  python3 checks/merge_spef.py "$CHECK_TOP_SPEF" "$CHECK_PORT_SPEF" "$flat_spef.tmp" u_port0 u_port1 u_port2 u_port3 \
    || fail "the flat SPEF could not be joined"
  mv "$flat_spef.tmp" "$flat_spef"
  echo "$CHECK_TOP_SPEF $CHECK_PORT_SPEF" > "$flat_spef.inputs"
}

flat() {
  merge_flat_spef
  for mode in $1; do
    for corner in $corners; do
      session flat_${mode}_$corner flat \
        "$CHECK_TOP_NETLIST $CHECK_PORT_NETLIST $flat_spef $(constraints lbs_port $mode) \
         $(constraints murcia_lbs $mode)" "$sta_cmd" checks/sessions/flat.tcl \
        CHECK_MODE=$mode CHECK_CORNER=$corner CHECK_TOP_NETLIST=$CHECK_TOP_NETLIST CHECK_PORT_NETLIST=$CHECK_PORT_NETLIST \
        CHECK_FLAT_SPEF=$flat_spef
    done
  done
}

# The final database and SPEF of a level, as inputs and as session settings. The top reads the
# partition's views of the corner.
final_files() {
  if [ $1 = lbs_port ]; then
    inputs="$CHECK_PORT_ODB $CHECK_PORT_SPEF"
    files="CHECK_ODB=$CHECK_PORT_ODB CHECK_SPEF=$CHECK_PORT_SPEF"
  else
    inputs="$CHECK_TOP_ODB $CHECK_TOP_SPEF $CHECK_VIEWS/lbs_port.lef $CHECK_VIEWS/lbs_port_$2.lib"
    files="CHECK_ODB=$CHECK_TOP_ODB CHECK_SPEF=$CHECK_TOP_SPEF VIEWS_DIR=$CHECK_VIEWS"
  fi
}

annotation() {
  for level in $levels; do
    final_files $level TT
    session annotation_$level annotation "$inputs flow/common.tcl flow/$level.cfg.tcl" "$openroad_cmd" \
      checks/sessions/annotation.tcl CHECK_LEVEL=$level $files
  done
}

# The grid is analysed at TT, sign-off's power corner. The top's partitions draw the power that
# the partition's session found, so that session runs first, whatever the levels.
grid() {
  final_files lbs_port TT
  session grid_lbs_port_TT grid "$inputs $(constraints lbs_port func) checks/limits.tcl" "$openroad_cmd" \
    checks/sessions/grid.tcl CHECK_LEVEL=lbs_port CHECK_CORNER=TT $files
  case " $levels " in
    *" murcia_lbs "*)
      wait
      final_files murcia_lbs TT
      session grid_murcia_lbs_TT grid \
        "$inputs $(constraints murcia_lbs func) checks/limits.tcl signoff/murcia_lbs_sources.toml $sessions_dir/grid_lbs_port_TT.fig" \
        "$openroad_cmd" checks/sessions/grid.tcl CHECK_LEVEL=murcia_lbs CHECK_CORNER=TT $files \
        CHECK_SOURCES=signoff/murcia_lbs_sources.toml CHECK_PARTITION_FIGURES=$sessions_dir/grid_lbs_port_TT.fig
      ;;
  esac
}

floorplan() {
  session floorplan floorplan "$CHECK_PORT_FLOORPLAN $CHECK_TOP_ODB flow/murcia_lbs.cfg.tcl" "$openroad_cmd" \
    checks/sessions/floorplan.tcl \
    CHECK_FLOORPLAN_ODB=$CHECK_PORT_FLOORPLAN CHECK_TOP_ODB=$CHECK_TOP_ODB VIEWS_DIR=$CHECK_VIEWS
}

for variable in CHECK_PORT_ODB CHECK_PORT_SPEF CHECK_PORT_NETLIST CHECK_PORT_FLOORPLAN CHECK_TOP_ODB CHECK_TOP_SPEF \
                CHECK_TOP_NETLIST CHECK_VIEWS; do
  [ -n "${!variable:-}" ] || fail "$variable is not set"
done

start=$(date +%s)
case "$check" in
  hold_buffers)      cells; timing "$modes" ;;
  slvt_share)        cells ;;
  clock_tree)        timing func; [ "$hierarchy" = 1 ] && flat func ;;
  floorplan_targets) floorplan ;;
  flat_timing)       flat "$modes" ;;
  spef_annotation)   annotation ;;
  ir_drop)           grid ;;
esac
wait

# VERDICT
CHECK_CASE=$case_file CHECK_SESSIONS="$names" CHECK_SESSIONS_DIR=$sessions_dir CHECK_REPORT=$out/$check.rpt \
  CHECK_LEVELS="$levels" CHECK_MODES="$modes" CHECK_CORNERS="$corners" CHECK_HIERARCHY=$hierarchy \
  CHECK_SECONDS=$(( $(date +%s) - start )) tclsh checks/$check.tcl
