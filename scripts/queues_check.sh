#!/usr/bin/env bash
# The slices take the top's QUEUES: every instance passes it, the slice's own
# default equals the top's, and the slice's flow hardens it with that value.
set -euo pipefail
top=${1:-rtl/fabric_ingress.sv}
slice=${2:-rtl/link_slice.sv}
config=${3:-flow/link_slice/config.mk}

default_of() {
  sed -n 's/^ *parameter *int *QUEUES *= *\([0-9]*\).*/\1/p' "$1" | head -n 1
}

top_queues=$(default_of "$top")
slice_queues=$(default_of "$slice")
flow_queues=$({ make -s -f "$config" -p REPO="$(pwd)" 2>/dev/null || true; } | sed -n 's/^QUEUES := *//p' | head -n 1)
instances=$(grep -c '^ *link_slice\b' "$top" || true)
passed=$(grep -c '^ *link_slice #(\.QUEUES(QUEUES))' "$top" || true)

echo "QUEUES: top $top_queues, slice default $slice_queues, slice flow $flow_queues; $passed of $instances instances pass it"
status=0
[ -n "$top_queues" ] && [ -n "$slice_queues" ] && [ -n "$flow_queues" ] || { echo "FAIL: a QUEUES value was not found"; exit 1; }
[ "$instances" -gt 0 ] && [ "$passed" -eq "$instances" ] || { echo "FAIL: an instance does not pass QUEUES"; status=1; }
[ "$top_queues" = "$slice_queues" ] || { echo "FAIL: the slice's default differs from the top's"; status=1; }
[ "$top_queues" = "$flow_queues" ] || { echo "FAIL: the slice's flow differs from the top"; status=1; }
[ $status -eq 0 ] && echo "queues check: PASS"
exit $status
