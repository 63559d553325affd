#!/usr/bin/env bash
# Hand-off agreement check on missing and truncated inputs
# The comparison must end with one FAIL line that names each bad input, and
# no Python traceback, at both grades.
set -uo pipefail

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failed=0

# Two endpoint lists as the timing script writes them
printf 'max\tu_a/D\t12.5000\nmin\tu_a/D\t8.2500\nmax\tout_x\t30.0000\nend\t3\n' > "$work/project.tsv"
cp "$work/project.tsv" "$work/handoff.tsv"
head -c 30 "$work/project.tsv" > "$work/cut.tsv"
head -n 3 "$work/project.tsv" > "$work/no_end.tsv"

# Expect the verdict, one verdict line naming each given text, and no traceback
# expect NAME VERDICT LOG TEXT...
expect() {
  local name="$1" verdict="$2" log="$3"
  shift 3
  local ok=1 lines
  lines=$(grep -c "^${verdict} sdc-agreement:" "$log")
  if [ "$verdict" = PASS ] && [ "$lines" != 1 ]; then ok=0; fi
  if [ "$verdict" = FAIL ] && [ "$lines" -lt 1 ]; then ok=0; fi
  if grep -q -e Traceback -e "Error:" "$log"; then ok=0; fi
  for text in "$@"; do
    grep "^FAIL sdc-agreement:" "$log" | grep -qF "$text" || ok=0
  done
  if [ $ok = 1 ]; then
    echo "agreement-test: $name gives $verdict as it should"
  else
    echo "agreement-test: $name did not give one clean $verdict line naming: $*"
    sed 's/^/  | /' "$log" | head -n 20
    failed=1
  fi
}

compare() {
  python3 scripts/sdc_agreement.py --label test "$@" > "$work/log" 2>&1
  echo $? > "$work/rc"
}

compare "$work/project.tsv" "$work/handoff.tsv"
expect good PASS "$work/log"
[ "$(cat "$work/rc")" = 0 ] || { echo "agreement-test: good pair exits $(cat "$work/rc")"; failed=1; }

compare "$work/project.tsv" "$work/missing.tsv"
expect missing FAIL "$work/log" "$work/missing.tsv is missing"
compare "$work/cut.tsv" "$work/handoff.tsv"
expect cut-in-a-line FAIL "$work/log" "$work/cut.tsv"
compare "$work/no_end.tsv" "$work/gone.tsv"
expect no-end-line-and-missing FAIL "$work/log" "$work/no_end.tsv is truncated" "$work/gone.tsv is missing"
[ "$(cat "$work/rc")" = 1 ] || { echo "agreement-test: bad inputs exit $(cat "$work/rc")"; failed=1; }

# Through make at both grades, with layouts that don't exist
for grade in nominal fast; do
  make --no-print-directory handoff-agreement GRADE=$grade SIGNOFF_DIR="$work/signoff" \
    HANDOFF_DIR="$work/handoff_$grade" > "$work/make_$grade.log" 2>&1
  rc=$?
  suffix=$([ $grade = fast ] && echo _fast)
  expect "make-$grade" FAIL "$work/make_$grade.log" "$work/signoff/eq_lane$suffix/layout/final.odb, which is missing" \
    "hand-off slacks $work/handoff_$grade/work/rev2/agree/bojnice_eq_fast.handoff.tsv is missing"
  if [ $rc = 0 ]; then
    echo "agreement-test: make handoff-agreement GRADE=$grade passed on missing layouts"
    failed=1
  fi
done

if [ $failed = 0 ]; then
  echo "PASS agreement-test: bad inputs fail with one plain line each"
else
  echo "FAIL agreement-test"
fi
exit $failed
