#!/bin/bash
# ROUTE CLEAN-UP ROUNDS
# route_clean.sh RESULTS_DIR REPORTS_DIR ROUNDS FLOW_COMMAND...
# Takes the detailed router's 5_2_route.odb and its violation report
# through up to ROUNDS rounds of flow/common/route_clean.tcl, each a session
# of its own run by FLOW_COMMAND (the level's flow make command). A round
# that does not lower the count ends the rounds, and the database with the
# fewest violations becomes 5_2_route.odb, with its report as
# 5_route_drc.rpt. The router's own result is kept as 5_2_route_drt.odb and
# 5_route_drc_drt.rpt. A stamp of the content marks a cleaned database, so
# the rounds run again only after a new detailed route.
set -euo pipefail
results=$1
reports=$2
rounds=$3
shift 3
here=$(cd "$(dirname "$0")" && pwd)

stamp=$results/5_2_route.clean
current=$(sha256sum "$results/5_2_route.odb" | cut -d' ' -f1)
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$current" ]; then
  echo "route_clean: 5_2_route.odb is already the cleaned database"
  exit 0
fi
if [ ! -f "$reports/5_route_drc.rpt" ]; then
  echo "route_clean: FAIL, no violation report $reports/5_route_drc.rpt" >&2
  exit 1
fi
cp "$results/5_2_route.odb" "$results/5_2_route_drt.odb"
cp "$reports/5_route_drc.rpt" "$reports/5_route_drc_drt.rpt"

count() {
  grep -c '^violation type:' "$1" || true
}
best=5_2_route_drt
best_report=$reports/5_route_drc_drt.rpt
best_count=$(count "$best_report")
echo "route_clean: $best_count violations after the detailed router"
round=1
while [ "$round" -le "$rounds" ] && [ "$best_count" -gt 0 ]; do
  out=5_2_route_clean_$round
  out_report=$reports/5_route_drc_clean_$round.rpt
  # The router stops on the first pin left without an access point
  # (DRT-1231). Its cell joins the blocked cells, whose neighbours' nets
  # are routed again too, and the round starts over, three times at most.
  blocked=$reports/${out}_blocked.txt
  : > "$blocked"
  for attempt in 1 2 3 4; do
    rm -f "$out_report" "$results/$out.odb"
    set +e
    "$@" run RUN_SCRIPT="$here/route_clean.tcl" RUN_LOG_NAME_STEM="$out" \
      ROUTE_CLEAN_IN="$best" ROUTE_CLEAN_IN_REPORT="$best_report" \
      ROUTE_CLEAN_OUT="$out" ROUTE_CLEAN_OUT_REPORT="$out_report" \
      ROUTE_CLEAN_BLOCKED="$blocked" 2>&1 | tee "$reports/$out.log"
    status=${PIPESTATUS[0]}
    set -e
    if [ "$status" -eq 0 ]; then
      break
    fi
    pin=$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$reports/$out.log" | head -1)
    if [ -z "$pin" ] || [ "$attempt" -eq 4 ]; then
      echo "route_clean: FAIL, round $round stopped (see $reports/$out.log)" >&2
      exit 1
    fi
    echo "route_clean: round $round, attempt $attempt stopped on $pin without access"
    echo "${pin%/*}" >> "$blocked"
  done
  if [ ! -f "$results/$out.odb" ] || [ ! -f "$out_report" ]; then
    echo "route_clean: FAIL, round $round wrote no database or report" >&2
    exit 1
  fi
  n=$(count "$out_report")
  echo "route_clean: round $round, $n violations"
  if [ "$n" -ge "$best_count" ]; then
    echo "route_clean: round $round does not lower the count, the rounds end"
    break
  fi
  best=$out
  best_report=$out_report
  best_count=$n
  round=$((round + 1))
done
cp "$results/$best.odb" "$results/5_2_route.odb"
cp "$best_report" "$reports/5_route_drc.rpt"
sha256sum "$results/5_2_route.odb" | cut -d' ' -f1 > "$stamp"
echo "route_clean: $best_count violations left in 5_2_route.odb (from $best)"
