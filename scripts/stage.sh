#!/usr/bin/env bash
# usage: scripts/stage.sh [-l LOG] OUTPUT [INPUT...] -- COMMAND [ARG...]
# The stamp holds a hash of the command line and of the content of every input,
# so a stage reruns when either changes, whatever the file dates say.
set -euo pipefail

log=""
if [ "${1:-}" = "-l" ]; then
  log="$2"
  shift 2
fi
if [ $# -lt 3 ]; then
  echo "stage.sh: usage: stage.sh [-l LOG] OUTPUT [INPUT...] -- COMMAND [ARG...]" >&2
  exit 2
fi

output="$1"
shift
inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
if [ $# -lt 2 ]; then
  echo "stage.sh: no command after --" >&2
  exit 2
fi
shift
stamp="$output.stamp"

# hash of command and inputs
hash=$(
  {
    printf 'command'
    printf ' %q' "$@"
    printf '\n'
    for input in "${inputs[@]}"; do
      if [ ! -f "$input" ]; then
        echo "stage.sh: input $input is missing" >&2
        exit 2
      fi
      printf 'input %s %s\n' "$input" "$(sha256sum < "$input" | cut -d' ' -f1)"
    done
  } | sha256sum | cut -d' ' -f1
)

if [ -f "$output" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  echo "stage.sh: $output is up to date"
  exit 0
fi

rm -f "$stamp"
mkdir -p "$(dirname "$output")"
echo "stage.sh: making $output"
if [ -n "$log" ]; then
  mkdir -p "$(dirname "$log")"
  "$@" > "$log" 2>&1 || {
    status=$?
    tail -n 30 "$log" >&2
    echo "stage.sh: $output failed with status $status, log in $log" >&2
    exit "$status"
  }
else
  "$@"
fi

if [ ! -f "$output" ]; then
  echo "stage.sh: the command succeeded but did not write $output" >&2
  exit 1
fi
echo "$hash" > "$stamp"
