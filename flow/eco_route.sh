#!/bin/sh
# Runs the ECO's routing session, and again with the nets of pins that lost
# their access points (DRT-1231) routed anew too
set -u
start=$1
results=$2
plan=$3
extra=$4

mkdir -p "$results"
: > "$extra"
cp "$start/5_route.sdc" "$start/6_1_fill.sdc" "$results/"
for try in 1 2 3 4 5 6; do
  log=$results/eco_route_try$try.log
  rm -f "$results/6_1_fill.odb"
  eval "$ECO_ORFS" NUM_CORES=12 run RUN_SCRIPT=flow/eco_functional.tcl RUN_LOG_NAME_STEM=eco_functional_$try \
    ECO_START="$start/6_final.odb" ECO_PLAN="$plan" ECO_ACCESS_PINS="$extra" \
    ECO_REROUTED="$results/eco_rerouted.txt" > "$log" 2>&1
  status=$?
  tail -5 "$log"
  if [ $status -eq 0 ] && [ -f "$results/6_1_fill.odb" ] && ! grep -q "DRT-1231" "$log"; then
    exit 0
  fi
  if ! grep -q "DRT-1231" "$log"; then
    echo "ECO route try $try failed without DRT-1231: see $log"
    exit 1
  fi
  # [ERROR DRT-1231] Pin <instance>/<pin> does not have access point
  pins=$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log" | sort -u)
  if [ -z "$pins" ]; then
    echo "DRT-1231 without a pin that could be read: see $log"
    exit 1
  fi
  echo "try $try stopped on DRT-1231 at: $pins"
  echo "$pins" >> "$extra"
  rm -f "$results/6_1_fill.odb"
done
echo "ECO route: DRT-1231 after six tries"
exit 1
