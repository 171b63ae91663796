# Gates of CI on the layout's reports, against the project's own rows of signoff/pending. A slack row is
# keyed by stage, kind and corner (route_setup_slack_slow) and gives its figure in ps after the key. A
# negative slack passes only while its row lists it and the figure is no worse than the row's.
PENDING=${PENDING:-signoff/pending}
LAYOUT_DIR=${LAYOUT_DIR:-build/bnd}

listed_figure() {
  awk -v key="$1" '$1 == key { print $2 }' "$PENDING"
}

judge_slack() {
  local key=$1 slack=$2 where=$3 figure
  awk -v slack="$slack" 'BEGIN { exit !(slack < 0) }' || return 0
  figure=$(listed_figure "$key")
  if [ -z "$figure" ]; then
    echo "$where: $slack ps, and signoff/pending has no row $key"
    return 1
  fi
  if ! awk -v figure="$figure" 'BEGIN { exit !(figure ~ /^-?[0-9]+(\.[0-9]+)?$/) }'; then
    echo "$where: row $key gives no figure in ps ($figure)"
    return 1
  fi
  if awk -v slack="$slack" -v figure="$figure" 'BEGIN { exit !(slack < figure) }'; then
    echo "$where: $slack ps, worse than the $figure ps that $key lists"
    return 1
  fi
  echo "pending: $where $slack ps ($key lists $figure ps)"
}

# Placement is timed at the slow corner alone, the routed layout at slow and fast
pending_slack() {
  local stage report corner kind slack lines status=0
  for stage in place route; do
    report=$LAYOUT_DIR/reports/$([ $stage = place ] && echo place.rpt || echo final.rpt)
    [ -f "$report" ] || { echo "missing $report"; return 1; }
    lines=$(awk '$2 ~ /^(setup|hold)$/ && $3 == "wns" { print $1, $2, $4 }' "$report")
    for corner in slow $([ $stage = route ] && echo fast); do
      for kind in setup hold; do
        echo "$lines" | grep -q "^$corner $kind " || { echo "$report has no $corner $kind line"; return 1; }
      done
    done
    while read -r corner kind slack; do
      judge_slack "${stage}_${kind}_slack_${corner}" "$slack" "$stage $kind at $corner" || status=1
    done <<< "$lines"
  done
  return $status
}

# The sizing ECO prints a router count only for a route that it hands on. When it routed nothing, or took
# its round back, the layout is the ECO stage's.
router_violations() {
  local eco=$LAYOUT_DIR/logs/eco.log size=$LAYOUT_DIR/logs/size_eco.log count
  [ -f "$eco" ] && [ -f "$size" ] || { echo "missing $eco or $size"; return 1; }
  count=$(awk '/^router violations left:/ { print $4 }' "$size")
  if [ -z "$count" ]; then
    count=$(awk '/^router violations left:/ { print $4 }' "$eco")
  fi
  [ -n "$count" ] || { echo "no router count in $eco"; return 1; }
  if [ "$count" -eq 0 ]; then
    return 0
  fi
  if grep -q "^route_violations " "$PENDING"; then
    echo "pending: $count router violations"
  else
    echo "$count router violations, and signoff/pending has no row route_violations"
    return 1
  fi
}
