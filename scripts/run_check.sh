#!/bin/bash
# Run one check: run_check.sh rules|floorplan|vt_share|clock_tree|views [options]

set -u
here=$(cd "$(dirname "$0")" && pwd)
openroad=${OPENROAD_EXE:-openroad}
check=${1:-}
shift || true

case $check in
  rules | floorplan | vt_share)
    exec "$openroad" -python -exit -no_init -no_splash "$here/check_$check.py" "$@"
    ;;
  clock_tree)
    # The Tcl script takes its options from the environment
    while [ $# -gt 0 ]; do
      if [ $# -lt 2 ]; then
        echo "run FAIL option $1 has no value"
        echo "CHECK clock_tree FAIL"
        exit 2
      fi
      case $1 in
        --def) export CLOCK_DEF=$2 ;;
        --odb) export CLOCK_ODB=$2 ;;
        --spef) export CLOCK_SPEF=$2 ;;
        --sdc) export CLOCK_SDC=$2 ;;
        --corners) export CLOCK_CORNERS=$2 ;;
        --table-dir) export CLOCK_TABLE_DIR=$2 ;;
        --clock-layer) export CLOCK_WIRE_LAYER=$2 ;;
        *)
          echo "run FAIL option not understood: $1"
          echo "CHECK clock_tree FAIL"
          exit 2
          ;;
      esac
      shift 2
    done
    exec "$openroad" -exit -no_init -no_splash "$here/check_clock_tree.tcl"
    ;;
  views)
    exec python3 "$here/check_views.py" "$@"
    ;;
  *)
    echo "usage: run_check.sh rules|floorplan|vt_share|clock_tree|views [options]" >&2
    exit 2
    ;;
esac
