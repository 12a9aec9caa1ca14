#!/bin/bash
# The landing checks, one step after another. A step that fails passes the
# landing only when signoff/pending lists its key, and is printed as a
# listed miss; the closing line counts the steps.
set -uo pipefail

log_dir=build/landing
mkdir -p "$log_dir"
passed=0
failed=0
listed=0

listed_in_pending() {
  grep -qE "^$1[[:space:]]" signoff/pending 2>/dev/null
}

step() {
  local key=$1
  shift
  local start=$SECONDS
  if "$@" > "$log_dir/$key.log" 2>&1; then
    echo "PASS   $key ($((SECONDS - start)) s)"
    passed=$((passed + 1))
  elif listed_in_pending "$key"; then
    echo "LISTED $key ($((SECONDS - start)) s): $(grep -E "^$key[[:space:]]" signoff/pending | sed -E 's/^[^[:space:]]+[[:space:]]+//')"
    tail -n 5 "$log_dir/$key.log" | sed 's/^/       /'
    listed=$((listed + 1))
  else
    echo "FAIL   $key ($((SECONDS - start)) s), log $log_dir/$key.log"
    tail -n 20 "$log_dir/$key.log" | sed 's/^/       /'
    failed=$((failed + 1))
  fi
}

# figures from a routed level's reports
route_clean() {
  local reports=$1
  [ -f "$reports/route_drc.rpt" ] || { echo "no router report"; return 1; }
  local count
  count=$(grep -c "violation type" "$reports/route_drc.rpt" || true)
  echo "router violations: $count"
  [ "$count" -eq 0 ]
}

# the router's figures after the routed design's edits
eco_clean() {
  local report=$1
  [ -f "$report" ] || { echo "no report $report"; return 1; }
  cat "$report"
  local violations markers
  violations=$(awk '/^router violations after the edits/ { print $NF }' "$report")
  markers=$(awk '/^router markers left after the edits/ { print $NF }' "$report")
  [ -n "$violations" ] && [ -n "$markers" ] || { echo "no router figures in $report"; return 1; }
  [ "$violations" -eq 0 ] && [ "$markers" -eq 0 ]
}

# the markers that the routed repair of the rev B ECO left
markers_clean() {
  local report=$1
  [ -f "$report" ] || { echo "no report $report"; return 1; }
  cat "$report"
  local markers
  markers=$(awk '/^router markers left after the routed repair/ { print $NF }' "$report")
  [ -n "$markers" ] || { echo "no router figure in $report"; return 1; }
  [ "$markers" -eq 0 ]
}

# the value of the one line that reads exactly LABEL and a number
slack_met() {
  local report=$1 label=$2
  [ -f "$report" ] || { echo "no report $report"; return 1; }
  local values count slack
  values=$(awk -v label="$label" '{ value = $NF; $NF = ""; sub(/ +$/, "") } $0 == label { print value }' "$report")
  count=$(printf '%s' "$values" | grep -c . || true)
  [ "$count" -eq 1 ] || { echo "$count lines '$label' in $report"; return 1; }
  slack=$values
  [[ $slack =~ ^-?[0-9]+(\.[0-9]+)?$ ]] || { echo "'$label' is not a number: $slack"; return 1; }
  echo "$label: $slack ps"
  awk -v s="$slack" 'BEGIN { exit !(s + 0 >= 0) }'
}

step lock signoff lock
step bench signoff run signoff/divot_me.toml --only lock,design,bench,coverage,mutants --out build/signoff/landing_bench

step tile_flow make tile-route tile-gds tile-views
step tile_route_drc route_clean build/tile/reports
step tile_setup slack_met build/tile/reports/route_timing.rpt "worst slack max"
step tile_hold slack_met build/tile/reports/route_timing.rpt "worst slack min"
step tile_floorplan make tile-check
step tile_early signoff run signoff/divot_tile.toml --early build/tile/4_place.def --out build/signoff/landing_early_tile
step tile_equiv make tile-equiv

step me_flow make me-eco
step me_route_drc route_clean build/me/reports
step me_eco_drc eco_clean build/me/reports/eco_route.rpt
step me_setup slack_met build/me/reports/eco_timing.rpt "worst slack max"
step me_hold slack_met build/me/reports/eco_timing.rpt "worst slack min"
step me_hold_slow slack_met build/me/reports/eco_timing.rpt "worst slack min at the slow corner"
step me_floorplan make me-check
step me_early signoff run signoff/divot_me.toml --early build/me/4_place.def --out build/signoff/landing_early_me
step me_equiv make me-equiv

step me_revb_flow make me-revb-eco
step me_revb_eco_drc eco_clean build/me/reports/revb/eco_route.rpt
step me_revb_routed_drc markers_clean build/me/reports/revb/eco_routed.rpt
step me_revb_setup slack_met build/me/reports/revb/timing.rpt "worst slack max"
step me_revb_hold slack_met build/me/reports/revb/timing.rpt "worst slack min"
step me_revb_hold_slow slack_met build/me/reports/revb/timing.rpt "worst slack min at the slow corner"
step me_revb_equiv make me-revb-equiv

echo "$listed listed in signoff/pending"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
