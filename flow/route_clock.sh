#!/usr/bin/env bash
# Clock leaves balanced on the routed database in rounds of extraction, measurement and reroute. Each
# extraction runs in a session of its own that saves nothing (see flow/eco_extract.tcl), and the round that
# route_clock.tcl keeps becomes route.odb.
set -u
build=${FLOW_BUILD:-build/flow}
openroad="openroad -exit -no_init"

rm -f "$build"/route_clock_*
cp "$build/route.odb" "$build/route_clock_0.odb"

round=0
while true; do
  ECO_STAGE=route_clock_$round $openroad flow/eco_extract.tcl || exit 1
  CLOCK_ROUND=$round $openroad flow/route_clock.tcl || exit 1
  if [ -f "$build/route_clock_best.txt" ]; then
    break
  fi

  attempt=1
  while true; do
    echo "clock round $round detailed route, attempt $attempt"
    CLOCK_ROUND=$round $openroad flow/route_clock_detail.tcl
    status=$?
    if [ $status -eq 0 ]; then
      break
    fi
    if [ $status -ne 3 ] || [ $attempt -ge 5 ]; then
      echo "FLOW FAIL: clock round $round detailed route ended with status $status after $attempt attempts"
      exit 1
    fi
    attempt=$((attempt + 1))
  done
  round=$((round + 1))
done

best=$(cat "$build/route_clock_best.txt")
if [ ! -f "$build/route_clock_$best.odb" ]; then
  echo "FLOW FAIL: no database for clock round '$best'"
  exit 1
fi
cp "$build/route_clock_$best.odb" "$build/route.odb"
