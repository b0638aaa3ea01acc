#!/usr/bin/env bash
# Detailed routing of the ECO that keeps the routed wires, after
# flow/eco_keep.tcl: rounds of flow/eco_route.tcl, each in a session of its
# own and each starting the router's schedule of passes again from the
# last round's wires. A next round runs while a round leaves violations,
# fewer than the round before, and ECO_DRT_ROUNDS allows it. A round that
# stops with DRT-1231 (a pin without an access point) starts again with
# that pin's net open, up to 20 pins in all. Then eco.odb is written with
# its extraction. Takes the stage's environment (OUT_DIR, NUM_THREADS,
# ECO_DRT_ROUNDS and the rest).
set -euo pipefail
out=$OUT_DIR
logs=$out/logs
threads=$NUM_THREADS

if [ "$ECO_REPAIR" = 0 ]; then
  exit 0
fi
if [ ! -f "$out/eco_open.odb" ]; then
  echo "eco_route: $out/eco_open.odb is missing" >&2
  exit 1
fi

in=$out/eco_open.odb
round=1
last=-1
violations=0
rounds_run=0
relaid=()
all_relaid=0
while [ "$round" -le "$ECO_DRT_ROUNDS" ]; do
  log=$logs/eco_route_round$round.log
  if ECO_IN=$in ECO_OUT=$out/eco_round$round.odb ECO_ROUND=$round ECO_EXTRACT=0 \
       ECO_RELAY_PINS="${relaid[*]:-}" \
       openroad -exit -no_init -threads "$threads" flow/eco_route.tcl > "$log" 2>&1; then
    rounds_run=$round
    violations=$(awk '$1 == "drc_violations" {print $2}' "$out/reports/eco_round$round.txt")
    echo "eco_route: round $round left $violations violations"
    in=$out/eco_round$round.odb
    relaid=()
    if [ "$violations" -eq 0 ] || { [ "$last" -ge 0 ] && [ "$violations" -ge "$last" ]; }; then
      break
    fi
    last=$violations
    round=$((round + 1))
    continue
  fi
  pin=$(sed -n 's/.*DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' "$log" | tail -1)
  if [ -z "$pin" ]; then
    echo "eco_route: round $round stopped (log $log):" >&2
    tail -5 "$log" >&2
    exit 1
  fi
  for done_pin in "${relaid[@]:-}"; do
    if [ "$done_pin" = "$pin" ]; then
      echo "eco_route: round $round stopped again on $pin with its net open (log $log)" >&2
      exit 1
    fi
  done
  all_relaid=$((all_relaid + 1))
  if [ "$all_relaid" -gt 20 ]; then
    echo "eco_route: more than 20 pins without an access point (log $log)" >&2
    exit 1
  fi
  echo "eco_route: round $round stopped with DRT-1231 at $pin; starting it again with that net open"
  relaid+=("$pin")
done

ECO_IN=$in ECO_EXTRACT=1 ECO_VIOLATIONS=$violations ECO_ROUNDS_RUN=$rounds_run ECO_RELAID_PINS=$all_relaid \
  ECO_OUT= ECO_ROUND=0 ECO_RELAY_PINS= \
  openroad -exit -no_init -threads "$threads" flow/eco_route.tcl > "$logs/eco_extract.log" 2>&1
echo "eco_route: eco.odb written after $rounds_run rounds, $violations violations, $all_relaid pins relaid"
