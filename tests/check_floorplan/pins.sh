#!/bin/bash
set -u
good=$1
order=doc/pin_order.rst
work=build/work/check_pins
mkdir -p "$work"
passed=0
failed=0

expect() {
  local name=$1 status=$2 line=$3 database=$4
  CHECK_DB="$database" CHECK_SCOPE=pins PIN_ORDER_DOC="$order" \
    openroad -no_init -exit flow/check_floorplan.tcl > "$work/$name.log" 2>&1
  local got=$?
  if [ "$got" -eq "$status" ] && grep -q "^$line" "$work/$name.log"; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name: exit $got, expected $status and a line '$line' (see $work/$name.log)"
    failed=$((failed + 1))
  fi
}

damage() {
  local kind=$1
  GOOD_DB=$good DAMAGE=$kind DAMAGED_DB="$work/$kind.odb" \
    openroad -no_init -exit tests/check_floorplan/damage.tcl > "$work/$kind.damage.log" 2>&1 \
    || echo "damage $kind did not run (see $work/$kind.damage.log)"
}

expect clean 0 "floorplan check: 4 passed, 0 failed" "$good"

damage pin_moved
expect pin_moved 1 "FAIL pin_order_spans: .*clk at" "$work/pin_moved.odb"

damage pin_swapped
expect pin_swapped 1 "FAIL pin_order_sequence: .*west pin" "$work/pin_swapped.odb"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
