#!/usr/bin/env bash
# Test of flow/spef_merge.py on the small cases in tests/cases/spef_merge: one merge against its expected
# output, and three bad inputs that must fail without writing the output
set -uo pipefail
cd "$(dirname "$0")/../.."
cases=tests/cases/spef_merge
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

if python3 flow/spef_merge.py $cases/extracted.spef $cases/estimate.spef $cases/names.txt "$work/merged.spef" \
    && diff -u $cases/expected.spef "$work/merged.spef"; then
  echo "spef_merge test: merge PASS"
else
  echo "spef_merge test: merge FAIL"
  status=1
fi

expect_failure() {
  local label=$1
  shift
  if python3 flow/spef_merge.py "$@" "$work/bad.spef" 2>"$work/err.txt"; then
    echo "spef_merge test: $label FAIL (exit 0)"
    status=1
  elif [[ -e "$work/bad.spef" ]]; then
    echo "spef_merge test: $label FAIL (output written)"
    status=1
  else
    echo "spef_merge test: $label PASS ($(cat "$work/err.txt"))"
  fi
}
expect_failure "net missing from the estimate" $cases/extracted.spef $cases/estimate.spef $cases/names_missing.txt
expect_failure "files in each other's places" $cases/estimate.spef $cases/extracted.spef $cases/names.txt
head -n 25 $cases/estimate.spef > "$work/cut.spef"
expect_failure "estimate cut inside a section" $cases/extracted.spef "$work/cut.spef" $cases/names.txt
exit $status
