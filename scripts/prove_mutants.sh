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

for tool in sby yosys yosys-abc patch; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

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

  # Run the proof; anything but a proof is a failure
  echo "$name: proving ${patch:-without a patch}"
  start=$SECONDS
  (cd "$dir" && sby -f "$setup.sby" > sby.log 2>&1)
  status=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$dir/sby.log" | tail -n 1)
  if [ "$status" = PASS ]; then
    echo "$name: PASS, proved in $((SECONDS - start)) s"
  else
    echo "$name: FAIL, ${status:-no result} after $((SECONDS - start)) s, see $dir/sby.log"
    grep -m 3 -E "Assert failed|failed assertion|counterexample|ERROR" "$dir/sby.log" | sed 's/^/  /'
    failures=$((failures + 1))
  fi
done

if [ $failures -ne 0 ]; then
  echo "prove_mutants: $failures of $# proofs failed"
  exit 1
fi
echo "prove_mutants: $# proofs passed"
