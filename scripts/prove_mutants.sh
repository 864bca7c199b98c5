#!/usr/bin/env bash
# Equivalence proofs of mutants that the ports do not show, and proofs of the rules they assume

set -u
cd "$(dirname "$0")/.."

usage="usage: scripts/prove_mutants.sh SETUP[:PATCH]..."
if [ $# -eq 0 ]; then
  echo "$usage" >&2
  exit 2
fi
work=${MUTANT_BUILD:-build/mutants}/proofs

fail() {
  echo "prove_mutants: FAIL, $*"
  exit 1
}

for tool in sby yosys yosys-abc patch setsid ps; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

# Time limit of a proof whose .sby sets no timeout, and an optional limit for every proof
default_limit=1800
if [ -n "${MUTANT_LIMIT:-}" ] && ! [[ $MUTANT_LIMIT =~ ^[1-9][0-9]*$ ]]; then
  fail "MUTANT_LIMIT must be a whole number of seconds, not '$MUTANT_LIMIT'"
fi

# Stop every process group of a session, and print the commands that were stopped.
# sby starts each engine in a group of its own, so killing the group of sby alone would leave
# yosys-abc running.
stop_session() {
  local session=$1
  local groups
  local commands
  groups=$(ps -e -o pgid=,sid= | awk -v session="$session" '$2 == session { print $1 }' | sort -u)
  commands=$(ps -e -o sid=,comm= | awk -v session="$session" '$1 == session { print $2 }' | sort -u | tr '\n' ' ')
  [ -n "$groups" ] || return 0
  for group in $groups; do
    kill -TERM -- "-$group" 2> /dev/null
  done
  for _ in 1 2 3 4 5 6 7 8 9 10; do
    ps -e -o sid= | awk -v session="$session" '$1 == session { found = 1 } END { exit !found }' || break
    sleep 1
  done
  for group in $groups; do
    kill -KILL -- "-$group" 2> /dev/null
  done
  sleep 1
  if ps -e -o sid= | awk -v session="$session" '$1 == session { found = 1 } END { exit !found }'; then
    echo "  session $session still has processes after SIGKILL"
    return 1
  fi
  echo "  stopped session $session: ${commands% }"
}

failures=0
for argument in "$@"; do
  setup=${argument%%:*}
  patch=
  if [ "$argument" != "$setup" ]; then
    patch=tests/mutants/${argument#*:}
  elif [ -f "tests/mutants/$setup.patch" ]; then
    patch=tests/mutants/$setup.patch
  fi
  name=$setup${patch:+_$(basename "$patch" .patch)}
  dir=$work/$name
  if [ ! -r "tests/mutants/$setup.sby" ]; then
    echo "$name: FAIL, tests/mutants/$setup.sby not found"
    failures=$((failures + 1))
    continue
  fi
  if [ -n "$patch" ] && [ ! -r "$patch" ]; then
    echo "$name: FAIL, $patch not found"
    failures=$((failures + 1))
    continue
  fi

  # Stage the original RTL, the mutated copy and the harness
  rm -rf "$dir"
  mkdir -p "$dir/gold" "$dir/gate" "$dir/harness"
  cp -r rtl "$dir/gold/"
  cp -r rtl "$dir/gate/"
  cp tests/mutants/*.sv tests/mutants/*.v "$dir/harness/"
  cp "tests/mutants/$setup.sby" "$dir/"
  if [ -n "$patch" ]; then
    if ! patch -s -p1 -d "$dir/gate" < "$patch" > "$dir/patch.log" 2>&1; then
      echo "$name: FAIL, $patch does not apply, see $dir/patch.log"
      failures=$((failures + 1))
      continue
    fi
    if diff -rq "$dir/gold/rtl" "$dir/gate/rtl" > /dev/null; then
      echo "$name: FAIL, $patch changes nothing"
      failures=$((failures + 1))
      continue
    fi
  fi

  # Take the limit from the timeout option, and strip that option from the staged copy, so
  # that the watchdog below stops the whole run at exactly that time
  limit=$(sed -n '/^\[options\]/,/^\[/ s/^timeout[[:space:]]\{1,\}\([0-9]\{1,\}\)[[:space:]]*$/\1/p' "$dir/$setup.sby")
  limit=${MUTANT_LIMIT:-${limit:-$default_limit}}
  sed -i '/^\[options\]/,/^\[/ { /^timeout[[:space:]]/d }' "$dir/$setup.sby"

  # Run the proof in a session of its own; anything but a proof is a failure
  echo "$name: proving ${patch:-without a patch}, limit $limit s"
  start=$SECONDS
  (cd "$dir" && exec setsid sby -f "$setup.sby" > sby.log 2>&1) &
  runner=$!
  sleep 1
  session=$(ps -o sid= -p "$runner" | tr -d ' ')
  if [ -n "$session" ] && [ "$session" != "$runner" ]; then
    kill -KILL "$runner" 2> /dev/null
    wait "$runner" 2> /dev/null
    echo "$name: FAIL, sby did not start in a session of its own"
    failures=$((failures + 1))
    continue
  fi
  timed_out=0
  while kill -0 "$runner" 2> /dev/null; do
    if [ $((SECONDS - start)) -ge "$limit" ]; then
      timed_out=1
      stop_session "$runner"
      break
    fi
    sleep 1
  done
  wait "$runner" 2> /dev/null
  elapsed=$((SECONDS - start))

  # Remove whatever the run left behind, an engine that outlived sby among them
  stop_session "$runner" | sed 's/^  stopped/  left behind, stopped/'

  status=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$dir/sby.log" | tail -n 1)
  if [ $timed_out -eq 1 ]; then
    echo "$name: FAIL, time limit of $limit s reached, stopped after $elapsed s, see $dir/sby.log"
    failures=$((failures + 1))
  elif [ "$status" = PASS ]; then
    echo "$name: PASS, proved in $elapsed s of $limit s"
  else
    echo "$name: FAIL, ${status:-no result} after $elapsed s, see $dir/sby.log"
    grep -m 3 -E "Assert failed|failed assertion|counterexample|ERROR" "$dir/sby.log" | sed 's/^/  /'
    failures=$((failures + 1))
  fi
done

if [ $failures -ne 0 ]; then
  echo "prove_mutants: $failures of $# proofs failed"
  exit 1
fi
echo "prove_mutants: $# proofs passed"
