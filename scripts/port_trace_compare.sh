#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# port_trace_compare.sh : bench runs of two builds, port traces compared
# -----------------------------------------------------------------------------
# Usage: port_trace_compare.sh OLD NEW SEED PERIOD_NS TEST...
# OLD and NEW are build folders holding verilator/Vicache_tb. Each run
# writes its log and traces to FOLDER/runs. Exit 1 on any difference, any
# missing or empty trace, or any bench run that did not pass.

set -u

if [ $# -lt 5 ]; then
  echo "usage: $0 OLD NEW SEED PERIOD_NS TEST..."
  exit 2
fi

old=$1
new=$2
seed=$3
period=$4
shift 4
tests=("$@")
status=0

# One test on one build
run() {
  local folder=$1
  local test=$2
  mkdir -p "$folder/runs"
  rm -f "$folder/runs/$test".*
  "$folder/verilator/Vicache_tb" +test="$test" +seed="$seed" +period_ns="$period" \
    +port_trace="$folder/runs/$test.trace" > "$folder/runs/$test.log" 2>&1
  echo $? > "$folder/runs/$test.exit"
}

# A run passes with exit 0, BENCH PASS and no failure of any kind
passed() {
  local log=$1
  local code
  code=$(cat "${log%.log}.exit" 2>/dev/null || echo none)
  [ "$code" = 0 ] \
    && grep -q '^BENCH PASS' "$log" \
    && ! grep -qE '^BENCH FAIL|^ERROR|%Error|Assertion failed' "$log"
}

for folder in "$old" "$new"; do
  if [ ! -x "$folder/verilator/Vicache_tb" ]; then
    echo "PORT TRACE FAIL: no bench build in $folder"
    exit 1
  fi
done

# Both builds side by side, one run each at a time
for test in "${tests[@]}"; do
  run "$old" "$test" &
  run "$new" "$test" &
  wait
done

for test in "${tests[@]}"; do
  for folder in "$old" "$new"; do
    log=$folder/runs/$test.log
    if ! passed "$log"; then
      echo "PORT TRACE FAIL: test $test, bench run did not pass (exit $(cat "$folder/runs/$test.exit"), $(grep -E '^BENCH' "$log" | tail -1)), log $log"
      status=1
    fi
  done

  summary="$test:"
  for stream in trace trace.pclk; do
    old_trace=$old/runs/$test.$stream
    new_trace=$new/runs/$test.$stream
    if [ ! -s "$old_trace" ] || [ ! -s "$new_trace" ]; then
      echo "PORT TRACE FAIL: test $test, $stream missing or empty ($old_trace, $new_trace)"
      status=1
      continue
    fi

    # First differing line, also where one file ends early
    difference=$(cmp "$old_trace" "$new_trace" 2>&1)
    if [ -n "$difference" ]; then
      line=$(printf '%s\n' "$difference" | sed -n 's/.*line \([0-9]*\).*/\1/p')
      if printf '%s\n' "$difference" | grep -q EOF; then
        line=$((line + 1))
      fi
      echo "PORT TRACE FAIL: test $test, $stream line $line differs"
      echo "  old: $(sed -n "${line}p" "$old_trace")"
      echo "  new: $(sed -n "${line}p" "$new_trace")"
      status=1
      continue
    fi
    summary="$summary $(wc -l < "$new_trace") $stream lines identical,"
  done
  echo "${summary%,}"
done

if [ $status -eq 0 ]; then
  echo "PORT TRACE PASS: ${#tests[@]} tests, traces identical, every bench run passed"
fi
exit $status
