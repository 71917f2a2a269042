#!/usr/bin/env bash
# Runs the steps that make targets list, one after another, and counts them.
set -u
cd "$(dirname "$0")/.."
out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "${prefix}== $name"
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "${prefix}   ${prefix:+$name }pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "${prefix}   ${prefix:+$name }FAIL ($((SECONDS - start)) s), last lines of $out/$name.log:"
    tail -n 25 "$out/$name.log" | sed "s/^/${prefix}   | /"
  fi
}

run_list() {
  local targets
  if ! targets=$(make -s "$1") || [ -z "$targets" ]; then
    failed=$((failed + 1))
    failures="$failures $1"
    echo "${prefix}== $1 lists no steps"
    return
  fi
  for target in $targets; do
    step "$target" make -s "$target"
  done
}

# CHAINS
# Lists joined by commas run side by side, each in its own order, and the next argument waits
# for all of them. A chain's lines carry its name, and its counts come back through a file, so
# that a failed chain neither stops nor hides the others.
run_chains() {
  local chains=(${1//,/ })
  local sessions=()
  local start=$SECONDS
  for chain in "${chains[@]}"; do
    (
      prefix="[$chain] "
      passed=0
      failed=0
      failures=""
      chain_start=$SECONDS
      run_list "$chain"
      echo "$passed $failed $((SECONDS - chain_start))$failures" > "$out/$chain.counts"
    ) &
    sessions+=($!)
  done
  wait "${sessions[@]}"
  for chain in "${chains[@]}"; do
    local chain_passed chain_failed seconds chain_failures
    if read -r chain_passed chain_failed seconds chain_failures < "$out/$chain.counts"; then
      passed=$((passed + chain_passed))
      failed=$((failed + chain_failed))
      failures="$failures${chain_failures:+ $chain_failures}"
      echo "chain $chain: $chain_passed passed, $chain_failed failed, $((seconds / 60)) min"
    else
      failed=$((failed + 1))
      failures="$failures $chain"
      echo "chain $chain: no counts"
    fi
    rm -f "$out/$chain.counts"
  done
  echo "side by side: $(((SECONDS - start) / 60)) min"
}

# Each argument names a target that lists steps, and the arguments run in the order given.
prefix=""
lists=${*:-ci-steps}
for list in $lists; do
  if [[ $list == *,* ]]; then
    run_chains "$list"
  else
    run_list "$list"
  fi
done

echo
echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
