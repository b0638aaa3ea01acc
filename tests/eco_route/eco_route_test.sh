#!/usr/bin/env bash
# Test of flow/eco_route.sh's round and restart logic with a stand-in for
# openroad: the first start of round 1 stops with DRT-1231 at a pin, the
# second routes with 12 violations left, round 2 leaves 3 and round 3
# leaves 3 again, so the loop must stop after round 3. A second case stops
# twice on the same pin and must fail, and a third stops with another
# error and must fail. Run from the repository's root.
set -euo pipefail
root=$(pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
mkdir -p "$work/bin"
cat > "$work/bin/openroad" <<'STUB'
#!/usr/bin/env bash
# Stand-in: reads the case from STUB_CASE and counts its starts
count_file=$OUT_DIR/starts
starts=$(( $(cat "$count_file" 2>/dev/null || echo 0) + 1 ))
echo "$starts" > "$count_file"
echo "start $starts round $ECO_ROUND extract $ECO_EXTRACT relay '$ECO_RELAY_PINS'" >> "$OUT_DIR/calls"
if [ "$ECO_EXTRACT" = 1 ]; then
  echo "extract violations $ECO_VIOLATIONS rounds $ECO_ROUNDS_RUN relaid $ECO_RELAID_PINS" >> "$OUT_DIR/calls"
  exit 0
fi
case "$STUB_CASE:$starts" in
  good:1|same:1|same:2)
    echo '[ERROR DRT-1231] Pin u_slots.credit\[2\]\[0\]_reg/SE does not have access point'; exit 1 ;;
  other:1)
    echo '[ERROR DRT-0073] No access point for x/A.'; exit 1 ;;
esac
case "$starts" in
  2) v=12 ;; 3) v=3 ;; *) v=3 ;;
esac
echo "drc_violations $v" > "$OUT_DIR/reports/eco_round$ECO_ROUND.txt"
touch "$ECO_OUT"
STUB
chmod +x "$work/bin/openroad"

run_case() {
  local name=$1
  local out=$work/$name
  mkdir -p "$out/logs" "$out/reports"
  touch "$out/eco_open.odb"
  PATH=$work/bin:$PATH STUB_CASE=$name OUT_DIR=$out NUM_THREADS=1 ECO_REPAIR=1 ECO_DRT_ROUNDS=4 \
    bash "$root/flow/eco_route.sh" > "$out/out.txt" 2>&1
}

failures=0
if run_case good && grep -q "extract violations 3 rounds 3 relaid 1" "$work/good/calls" \
   && grep -q "relay 'u_slots.credit\\\\\[2\\\\\]\\\\\[0\\\\\]_reg/SE'" "$work/good/calls" \
   && [ "$(grep -c 'extract 0' "$work/good/calls")" = 4 ]; then
  echo "pass: restart on DRT-1231, then rounds until no gain"
else
  echo "FAIL: restart and rounds"; cat "$work/good/calls" "$work/good/out.txt" 2>/dev/null; failures=1
fi
if ! run_case same && grep -q "stopped again" "$work/same/out.txt"; then
  echo "pass: a second stop on the same pin fails"
else
  echo "FAIL: a second stop on the same pin"; cat "$work/same/out.txt"; failures=1
fi
if ! run_case other && grep -q "round 1 stopped" "$work/other/out.txt"; then
  echo "pass: another error fails"
else
  echo "FAIL: another error"; cat "$work/other/out.txt"; failures=1
fi
exit $failures
