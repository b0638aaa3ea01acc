#!/usr/bin/env bash
# Passes of the ECO that keeps the routed wires. Each pass repairs on the
# extraction that the pass before it wrote, the first on the route stage's
# (flow/eco_keep.tcl), and routes the nets that it changed
# (flow/eco_route.sh), up to ECO_PASSES. The repair sees only the
# extracted parasitics of the nets that existed when it started, so a
# later pass finds what the routing of the earlier one's changes cost.
# A pass before the last leaves its database and SPEF as
# eco_passN.odb and eco_passN.spef, and its reports and logs in
# reports/eco_passN and logs/eco_passN. Takes the stage's environment
# (OUT_DIR, NUM_THREADS, ECO_PASSES, ECO_REPAIR and the rest).
set -euo pipefail
out=$OUT_DIR
threads=$NUM_THREADS
passes=${ECO_PASSES:-1}
if [ "$ECO_REPAIR" = 0 ]; then
  passes=1
fi
for pass in $(seq 1 "$passes"); do
  ECO_PASS=$pass openroad -exit -no_init -threads "$threads" flow/eco_keep.tcl > "$out/logs/eco.log"
  ECO_PASS=$pass bash flow/eco_route.sh > "$out/logs/eco_route.log"
  echo "eco_passes: pass $pass done: $(awk '$1 == "setup_wns_ns" && $2 == "slow" {print "setup " $3} $1 == "drc_violations" {print "violations " $2}' "$out/reports/eco.txt" | tr '\n' ' ')"
  if [ "$pass" -lt "$passes" ]; then
    mv "$out/eco.odb" "$out/eco_pass$pass.odb"
    mv "$out/eco.spef" "$out/eco_pass$pass.spef"
    mkdir -p "$out/reports/eco_pass$pass" "$out/logs/eco_pass$pass"
    find "$out/reports" -maxdepth 1 -name 'eco*' -type f -exec mv -t "$out/reports/eco_pass$pass" {} +
    find "$out/logs" -maxdepth 1 -name 'eco*' ! -name eco_passes.log -type f -exec mv -t "$out/logs/eco_pass$pass" {} +
  fi
done
