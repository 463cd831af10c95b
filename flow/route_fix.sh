#!/bin/sh
# Repair on the routed database: extraction (flow/eco_extract.tcl), the repair and the removal
# of the changed nets' wires (flow/route_fix.tcl), then detailed routing of those nets
# (flow/route_fix_route.tcl). When the router stops with DRT-1231 on a pin without access point,
# the pin is listed and the routing session starts again; six tries at most.
# usage: flow/route_fix.sh LOG_DIR RESULTS_DIR ORFS_COMMAND...
set -e
logs=$1
results=$2
shift 2
rm -f "$results/route_fix_pins.txt" "$logs"/5_2_route_fix*.log
"$@" run RUN_SCRIPT=flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_2_route_fix_extract \
  LZD_ECO_IN=5_route_drt.odb LZD_SPEF_OUT=route_fix.spef
grep -q "^eco_extract: done" "$logs/5_2_route_fix_extract.log"
"$@" run RUN_SCRIPT=flow/route_fix.tcl RUN_LOG_NAME_STEM=5_2_route_fix \
  LZD_ROUTE_IN=5_route_drt.odb LZD_ROUTE_SPEF=route_fix.spef LZD_ROUTE_OUT=5_2_route_fix.odb
grep -q "^route_fix: done" "$logs/5_2_route_fix.log"
try=1
while :; do
  log=$logs/5_2_route_fix_route_$try.log
  # The session's failure is judged by its log below; under set -e it would end the script
  # before the retry (make signoff of e6fe3a4 stopped the engine so on its first DRT-1231).
  "$@" run RUN_SCRIPT=flow/route_fix_route.tcl RUN_LOG_NAME_STEM=5_2_route_fix_route_$try \
    LZD_ROUTE_IN=5_2_route_fix.odb LZD_ROUTE_OUT=5_route_pre_eco.odb || true
  if grep -q "^route_fix_route: done" "$log"; then
    exit 0
  fi
  pin=$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log" | tail -n 1)
  if [ -z "$pin" ] || [ "$try" -ge 6 ]; then
    echo "route_fix: routing stopped on try $try (see $log)" >&2
    exit 1
  fi
  echo "route_fix: try $try stopped on DRT-1231 at $pin; its net is routed again"
  echo "$pin" >> "$results/route_fix_pins.txt"
  try=$((try + 1))
done
