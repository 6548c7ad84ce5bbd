#!/bin/bash
# Run one check: run_check.sh rules|floorplan|vt_share|clock_tree|constraints|views [options]

set -u
here=$(cd "$(dirname "$0")" && pwd)
openroad=${OPENROAD_EXE:-openroad}
check=${1:-}
shift || true

fail() {
  echo "run FAIL $1"
  echo "CHECK $check FAIL"
  exit 2
}

# The Tcl checks take their options from the environment
export_option() {
  case $check:$1 in
    clock_tree:--def) export CLOCK_DEF=$2 ;;
    clock_tree:--odb) export CLOCK_ODB=$2 ;;
    clock_tree:--spef) export CLOCK_SPEF=$2 ;;
    clock_tree:--sdc) export CLOCK_SDC=$2 ;;
    clock_tree:--corners) export CLOCK_CORNERS=$2 ;;
    clock_tree:--table-dir) export CLOCK_TABLE_DIR=$2 ;;
    clock_tree:--clock-layer) export CLOCK_WIRE_LAYER=$2 ;;
    constraints:--def) export CONSTRAINTS_DEF=$2 ;;
    constraints:--spef) export CONSTRAINTS_SPEF=$2 ;;
    constraints:--modes) export CONSTRAINTS_MODES=$2 ;;
    constraints:--func-sdc) export CONSTRAINTS_FUNC_SDC=$2 ;;
    constraints:--shift-sdc) export CONSTRAINTS_SHIFT_SDC=$2 ;;
    constraints:--corner) export CONSTRAINTS_CORNER=$2 ;;
    constraints:--platform) export CONSTRAINTS_PLATFORM=$2 ;;
    constraints:--log-dir) export CONSTRAINTS_LOG_DIR=$2 ;;
    *) return 1 ;;
  esac
}

case $check in
  rules | floorplan | vt_share)
    exec "$openroad" -python -exit -no_init -no_splash "$here/check_$check.py" "$@"
    ;;
  clock_tree | constraints)
    while [ $# -gt 0 ]; do
      [ $# -ge 2 ] || fail "option $1 has no value"
      export_option "$1" "$2" || fail "option not understood: $1"
      shift 2
    done
    exec "$openroad" -exit -no_init -no_splash "$here/check_$check.tcl"
    ;;
  views)
    exec python3 "$here/check_views.py" "$@"
    ;;
  *)
    echo "usage: run_check.sh rules|floorplan|vt_share|clock_tree|constraints|views [options]" >&2
    exit 2
    ;;
esac
