#!/bin/bash
# Planted runs for scripts/known_misses.py: one good run, four that must fail
set -u
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
printf 'tb:b  reason of b\n' > "$work/list"
status=0

judge() {
  local name=$1 expect=$2
  python3 scripts/known_misses.py tb "$work/$name" --list "$work/list" > "$work/$name.out" 2>&1
  local code=$?
  if { [ "$expect" = pass ] && [ $code -eq 0 ]; } || { [ "$expect" = fail ] && [ $code -ne 0 ]; }; then
    echo "known_misses $name: $expect as expected"
  else
    echo "known_misses $name: expected $expect, exit $code"
    cat "$work/$name.out"
    status=1
  fi
}

printf 'a  pass  1 passed\nb  FAIL  1 failed\n' > "$work/good"
printf 'a  FAIL  1 failed\nb  FAIL  1 failed\n' > "$work/unlisted"
printf 'a  pass  1 passed\nb  pass  1 passed\n' > "$work/mended"
printf 'a  pass  1 passed\n' > "$work/stale"
printf 'no verdicts here\n' > "$work/empty"
judge good pass
judge unlisted fail
judge mended fail
judge stale fail
judge empty fail
[ $status -eq 0 ] && echo "known_misses self-test: 5 passed, 0 failed"
exit $status
