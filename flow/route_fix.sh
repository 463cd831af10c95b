#!/bin/sh
# Repair on the routed database: extraction (flow/eco_extract.tcl), the repair and the removal
# of the changed nets' wires (flow/route_fix.tcl), then detailed routing of those nets
# (flow/route_fix_route.tcl). When the router stops with DRT-1231 on a pin without access point,
# the pin is listed and the routing session starts again; six tries at most.
# usage: flow/route_fix.sh LOG_DIR RESULTS_DIR ORFS_COMMAND...
# The databases and the logs' stem default to the first repair after the detailed route;
# LZD_FIX_IN, LZD_FIX_OUT and LZD_FIX_STEM name them for a later round (the top's second repair
# on its ECO's database).
set -e
logs=$1
results=$2
shift 2
in=${LZD_FIX_IN:-5_route_drt.odb}
out=${LZD_FIX_OUT:-5_route_pre_eco.odb}
stem=${LZD_FIX_STEM:-5_2_route_fix}
pins=${stem}_pins.txt
rm -f "$results/$pins" "$logs/$stem".log "$logs/${stem}"_*.log
"$@" run RUN_SCRIPT=flow/eco_extract.tcl RUN_LOG_NAME_STEM=${stem}_extract \
  LZD_ECO_IN=$in LZD_SPEF_OUT=$stem.spef
grep -q "^eco_extract: done" "$logs/${stem}_extract.log"
"$@" run RUN_SCRIPT=flow/route_fix.tcl RUN_LOG_NAME_STEM=$stem \
  LZD_ROUTE_IN=$in LZD_ROUTE_SPEF=$stem.spef LZD_ROUTE_OUT=$stem.odb
grep -q "^route_fix: done" "$logs/$stem.log"
try=1
while :; do
  log=$logs/${stem}_route_$try.log
  # The session's failure is judged by its log below; under set -e it would end the script
  # before the retry (make signoff of e6fe3a4 stopped the engine so on its first DRT-1231).
  "$@" run RUN_SCRIPT=flow/route_fix_route.tcl RUN_LOG_NAME_STEM=${stem}_route_$try \
    LZD_ROUTE_IN=$stem.odb LZD_ROUTE_OUT=$out LZD_ROUTE_PINS=$pins || true
  if grep -q "^route_fix_route: done" "$log"; then
    exit 0
  fi
  pin=$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log" | tail -n 1)
  if [ -z "$pin" ] || [ "$try" -ge 6 ]; then
    echo "route_fix: routing stopped on try $try (see $log)" >&2
    exit 1
  fi
  echo "route_fix: try $try stopped on DRT-1231 at $pin; its net is routed again"
  echo "$pin" >> "$results/$pins"
  try=$((try + 1))
done
