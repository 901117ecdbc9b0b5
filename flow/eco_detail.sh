#!/usr/bin/env bash
# The ECO's detailed route, run again after each attempt that ends with status 3 (a pin that lost its access
# point, whose net's wires the attempt removed), up to five attempts.
set -u
for attempt in 1 2 3 4 5; do
  echo "eco detailed route, attempt $attempt"
  openroad -exit -no_init flow/eco_detail.tcl
  status=$?
  if [ $status -ne 3 ]; then
    exit $status
  fi
done
echo "FLOW FAIL: eco detailed route: pins without access points after five attempts"
exit 1
