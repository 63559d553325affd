#!/usr/bin/env bash
# Checks run on every landing
set -uo pipefail

passed=0
failed=0
failures=()

# Run one named step and count it
step() {
  local name="$1"
  shift
  echo "ci: ${name}: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "ci: ${name}: passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("${name}")
    echo "ci: ${name}: FAILED after $((SECONDS - start)) s"
  fi
}

# Check the verdict line of a partial sign-off run
signoff_partial() {
  local out="$1"
  shift
  signoff run "$@" --out "${out}" 2>&1 | tee "${out}.log"
  grep -q "^SIGNOFF PARTIAL" "${out}.log"
}

mkdir -p build/ci
step lock signoff lock
step grade-files python3 scripts/grade_files.py --check
for config in signoff/*_fast.toml signoff/*_fast_eco.toml; do
  step "validate-$(basename "${config}" .toml)" signoff validate "${config}"
done
for level in bojnice_eq eq_lane eq_train; do
  step "function-${level}" signoff_partial "build/ci/function-${level}" \
    "signoff/${level}.toml" -j 4 --only "${CI_FUNCTION_CHECKS:-lock,design,bench,mutants,coverage}"
done
step eco-sources make eco-rtl eco-tb
for level in eq_lane eq_train bojnice_eq; do
  step "function-${level}-eco" signoff_partial "build/ci/function-${level}-eco" \
    "signoff/${level}_eco.toml" -j 4 --only "${CI_FUNCTION_CHECKS:-lock,design,bench,mutants,coverage}"
done
step flow-lane make ci-flow
for level in eq_train bojnice_eq; do
  step "synth-${level}" make LEVEL="${level}" synth
done
step early-lane signoff_partial build/ci/early-eq_lane signoff/eq_lane.toml --early build/flow/eq_lane/place.def
step early-train signoff_partial build/ci/early-eq_train signoff/eq_train.toml --early build/flow/eq_train/synth.v
step early-top signoff_partial build/ci/early-bojnice_eq signoff/bojnice_eq.toml --early build/flow/bojnice_eq/synth.v

# Short derivative: files, locked limits, design descriptions and early checks
step short-files python3 scripts/short_files.py --check
for level in eq_lane eq_train bojnice_eq; do
  step "validate-${level}_short" signoff validate "signoff/${level}_short.toml"
  step "function-${level}-short" signoff_partial "build/ci/function-${level}-short" \
    "signoff/${level}_short.toml" -j 4 --only lock,design
done
step flow-lane-short make OUTLINE=short ci-flow
for level in eq_train bojnice_eq; do
  step "synth-${level}-short" make OUTLINE=short LEVEL="${level}" synth
done
step early-train-short signoff_partial build/ci/early-eq_train_short signoff/eq_train_short.toml \
  --early build/short/flow/eq_train/synth.v
step early-top-short signoff_partial build/ci/early-bojnice_eq_short signoff/bojnice_eq_short.toml \
  --early build/short/flow/bojnice_eq/synth.v

step stats-bench make stats-bench
step stats-mutants make stats-mutants
step xcheck make xcheck
step agreement-test bash tests/agreement/run.sh
step scan-sim make scan-sim LEVEL=eq_lane

if [ "${failed}" -gt 0 ]; then
  echo "ci: failed: ${failures[*]}"
fi
echo "${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
