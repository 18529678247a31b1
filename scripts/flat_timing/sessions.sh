#!/bin/bash
# Runs one sta session per mode and corner, FLAT_JOBS at a time, and passes only if each prints PASS
# usage: sessions.sh CHECK SCRIPT.tcl MODE:CORNER...

set -u
check=$1
script=$2
shift 2
out=$FLAT_OUT/$check
mkdir -p "$out"

session() {
  local mode=${1%%:*} corner=${1##*:}
  local dir=$out/$mode/$corner
  local libs=FLAT_LIBS_$corner
  local sdc="$FLAT_SDC_PREFIX.$mode.sdc ${FLAT_SDC_EXTRA:-}"
  local block_spef=
  [ -n "${FLAT_BLOCK_RUN:-}" ] && block_spef=$FLAT_BLOCK_RUN/parasitics/$corner.spef
  mkdir -p "$dir"
  local start=$SECONDS
  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_LIBS="${!libs:-}" FLAT_SDC="$sdc" FLAT_REPORTS=$dir \
    FLAT_TOP_SPEF=$FLAT_TOP_RUN/parasitics/$corner.spef FLAT_BLOCK_SPEF=$block_spef \
    timeout "$FLAT_TIMEOUT" sta -no_init -no_splash -exit "$script" > "$dir/session.log" 2>&1
  local status=$?
  local verdict
  verdict=$(grep -E "^(PASS|FAIL) $check" "$dir/session.log" | tail -n 1)
  if [ $status -eq 0 ] && [[ $verdict == PASS* ]]; then
    echo "$verdict ($((SECONDS - start)) s)" > "$dir/verdict"
  elif [ -n "$verdict" ]; then
    echo "$verdict ($((SECONDS - start)) s, see $dir/session.log)" > "$dir/verdict"
  else
    echo "FAIL $check $mode $corner: no verdict, exit status $status (124 is the time-out), see $dir/session.log" > "$dir/verdict"
  fi
  grep -E '^(problem|note):' "$dir/session.log" | head -n 20 | sed 's/^/  /' >> "$dir/verdict"
}
export -f session
export check script out

rm -f "$out"/*/*/verdict
printf '%s\n' "$@" | xargs -P "$FLAT_JOBS" -I {} bash -c 'session {}'

failed=0
for pair in "$@"; do
  verdict=$out/${pair%%:*}/${pair##*:}/verdict
  if [ -f "$verdict" ]; then
    cat "$verdict"
    head -n 1 "$verdict" | grep -q '^PASS' || failed=$((failed + 1))
  else
    echo "FAIL $check $pair: the session left no verdict"
    failed=$((failed + 1))
  fi
done
if [ $failed -ne 0 ]; then
  echo "FAIL $check: $failed of $# sessions failed"
  exit 1
fi
echo "PASS $check: $# sessions"
