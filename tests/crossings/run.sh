#!/usr/bin/env bash
# Crossing check on raised minimum delays
set -uo pipefail

if [ $# -lt 2 ]; then
  echo "FAIL crossings-test: usage: tests/crossings/run.sh SIGNOFF_ROOT 'LAYOUT_COMMAND' [MODE [CORNER]]"
  exit 1
fi
root=$(realpath -m "$1")
command=$2
mode=${3:-func}
corner=${4:-fast}
suffix=${GRADE_SUFFIX:-}
design=bojnice_eq
partitions="eq_lane eq_train"
cd "$(dirname "$0")/../.." || exit 1
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failed=0

# Name the sign-off folder of a corner
folder() {
  case $1 in
    slow) echo SS ;;
    fast) echo FF ;;
    *) echo "FAIL crossings-test: corner $1 is not slow or fast" >&2; exit 1 ;;
  esac
}
other=$([ "$corner" = fast ] && echo slow || echo fast)
folder "$corner" > /dev/null || exit 1

# Check the inputs
for variable in SLOW_LIB_FILES FAST_LIB_FILES MACRO_LIB_FILES; do
  if [ -z "${!variable:-}" ]; then
    echo "FAIL crossings-test: $variable is not set (make exports the library lists)"
    exit 1
  fi
done
inputs="scripts/crossings.tcl constraints/$design$suffix.$mode.sdc"
for name in $design $partitions; do
  inputs+=" $root/$name$suffix/layout/final.v $root/$name$suffix/parasitics/SS.spef $root/$name$suffix/parasitics/FF.spef"
done
for name in $partitions; do
  inputs+=" $root/$name$suffix/timing/$mode/SS/effective.sdc $root/$name$suffix/timing/$mode/FF/effective.sdc"
done
for file in $inputs; do
  if [ ! -s "$file" ]; then
    echo "FAIL crossings-test: no file $file"
    exit 1
  fi
done

# Copy the constraints as sign-off read them
# copy CASE makes CASE/NAME/timing/MODE/SS|FF/effective.sdc for each partition
copy() {
  local name
  for name in $partitions; do
    for sign in SS FF; do
      mkdir -p "$work/$1/$name/timing/$mode/$sign"
      cp "$root/$name$suffix/timing/$mode/$sign/effective.sdc" "$work/$1/$name/timing/$mode/$sign/"
    done
  done
}

# Raise the minimum delay of one port in a copy, by a figure in ps
# raise FILE PORT PS
raise() {
  awk -v tail="[get_ports {$2}]" -v add="$3" '
    /^set_(input|output)_delay / && index($0, " -min ") && substr($0, length($0) - length(tail) + 1) == tail {
      before = $2
      $2 = sprintf("%.6f", $2 + add / 1000)
      printf "crossings-test: %s minimum delay %.1f ps raised to %.1f ps\n", substr(tail, 13, length(tail) - 14), \
        before * 1000, $2 * 1000 > "/dev/stderr"
      changed++
    }
    { print }
    END { exit changed != 1 }' "$1" > "$1.new" && mv "$1.new" "$1"
}

# Run the check on one set of copies
# check CASE CORNER writes CASE.CORNER.log and CASE.CORNER.rpt
check() {
  local case=$1 at=$2 name
  local settings=(TIMING_DESIGN=$design "TIMING_PARTITIONS=$partitions" TIMING_MODE=$mode TIMING_CORNERS=$at
    TIMING_SOURCE=signoff GRADE_SUFFIX=$suffix CROSSINGS_REPORT=$work/$case.$at.rpt)
  for name in $design $partitions; do
    settings+=(TIMING_NETLIST_$name=$root/$name$suffix/layout/final.v
      TIMING_SPEF_${name}_slow=$root/$name$suffix/parasitics/SS.spef
      TIMING_SPEF_${name}_fast=$root/$name$suffix/parasitics/FF.spef)
  done
  for name in $partitions; do
    settings+=(TIMING_SIGNOFF_$name=$work/$case/$name)
  done
  local start=$SECONDS
  env "${settings[@]}" $command scripts/crossings.tcl > "$work/$case.$at.log" 2>&1
  echo $? > "$work/$case.$at.rc"
  echo "crossings-test: $case at $at ran in $((SECONDS - start)) s"
}

# Show the end of a log
show() {
  grep -E '^(crossings:|PASS|FAIL|Error|\[ERROR)' "$1" | grep -v " reference \| worst hold slack " | tail -n 12 | sed 's/^/  | /'
}

# Expect a PASS and a report
expect_pass() {
  local log=$work/$1.$2.log
  if [ "$(cat "$work/$1.$2.rc")" = 0 ] && tail -n 1 "$log" | grep -q '^PASS crossings:' \
      && [ -s "$work/$1.$2.rpt" ]; then
    echo "crossings-test: $1 at $2 passes as it should"
  else
    echo "crossings-test: $1 at $2 did not pass with a report of its worst paths"
    show "$log"
    failed=1
  fi
}

# Expect a FAIL that names each given miss, and no more misses than given
# Each miss is an extended regular expression for one whole entry.
# expect_fail CASE CORNER COUNT MISS...
expect_fail() {
  local case=$1 at=$2 count=$3 miss misses ok=1
  local log=$work/$case.$at.log
  shift 3
  misses=$(tail -n 1 "$log" | sed -n 's/^FAIL crossings: [0-9]* classes below their minimum delay: //p' | sed 's/; /\n/g')
  if [ "$(cat "$work/$case.$at.rc")" = 0 ] || [ -z "$misses" ] || [ "$(grep -c . <<< "$misses")" -gt "$count" ]; then
    ok=0
  fi
  for miss in "$@"; do
    grep -qxE -- "$miss" <<< "$misses" || ok=0
  done
  if [ $ok = 1 ]; then
    echo "crossings-test: $case at $at fails as it should:"
    sed 's/^/  | /' <<< "$misses"
  else
    echo "crossings-test: $case at $at should fail on: $*"
    show "$log"
    failed=1
  fi
}

# Check the sign-off inputs as they are
copy good
check good "$corner"
expect_pass good "$corner"
check good "$other"
expect_pass good "$other"
if [ $failed = 1 ]; then
  echo "FAIL crossings-test: the unedited inputs do not pass, so no case was tried"
  exit 1
fi

# Quote a name for a regular expression
quote() {
  sed 's/[][\.*^$()+?{}|]/\\&/g' <<< "$1"
}

# Read the class rows of the good run
# Each row is: partition class direction outside budget pin [driver]
rows=$(sed -nE "s/^crossings: $mode (\S+) +(\S+) +(input|output|promised) +$corner +[0-9]+ pins, outside min +(-?[0-9.]+) ps, budget +(-?[0-9.]+) ps ok \((\S+)( from (\S+))?\)$/\1 \2 \3 \4 \5 \6 \8/p" \
  "$work/good.$corner.log")

# Raise one input above what the outside gives
# The input is taken from a class that no partition drives, so that only
# the outside minimum delay can fail. It is the least margin of those
# classes, and the new budget lies 1 ps above the outside figure.
read -r name class direction outside budget pin driver < <(
  awk '{row[NR] = $0} $3 == "promised" {fed[$1 " " $2] = 1}
    END {for (i = 1; i <= NR; i++) {split(row[i], field, " ")
      if (field[3] == "input" && !((field[1] " " field[2]) in fed)) print field[4] - field[5], row[i]}}' <<< "$rows" \
  | sort -g | head -n 1 | cut -d' ' -f 2-)
if [ -z "${pin:-}" ]; then
  echo "FAIL crossings-test: no input class fed from outside the partitions in the good run at $corner"
  exit 1
fi
echo "crossings-test: input case on $pin ($name $class), outside $outside ps, budget $budget ps"
copy input
raise "$work/input/$name/timing/$mode/$(folder "$corner")/effective.sdc" "${pin#*/}" "$(awk -v o="$outside" -v b="$budget" 'BEGIN {print o - b + 1}')" 2>&1 \
  || { echo "FAIL crossings-test: no single minimum delay of ${pin#*/} in $name's constraints"; exit 1; }
raised=$(awk -v o="$outside" 'BEGIN {printf "%.1f", o + 1}')
check input "$corner"
expect_fail input "$corner" 1 "$(quote "$name $class input at $corner: $outside ps < $raised ps at $pin")"

# Weaken one driving partition's promise below the receiving budget
# A larger output minimum delay lets the driver's output change earlier, so
# the driving port's minimum delay goes up by the least promised margin plus
# 1 ps. That port's own output row can fail as well when its outside margin
# is under 1 ps more than the promised one.
read -r name class direction outside budget pin driver < <(
  awk '$3 == "promised" {print $4 - $5, $0}' <<< "$rows" | sort -g | head -n 1 | cut -d' ' -f 2-)
if [ -z "${driver:-}" ]; then
  echo "FAIL crossings-test: no promised row with its driving pin in the good run at $corner"
  exit 1
fi
driving=$(grep -m 1 -oE "^ *[A-Za-z0-9_]+ ${driver%%/*} \(" "$root/$design$suffix/layout/final.v" | awk '{print $1}')
if ! grep -qw -- "$driving" <<< "$partitions"; then
  echo "FAIL crossings-test: instance ${driver%%/*} is no partition of $design"
  exit 1
fi
echo "crossings-test: promise case on $pin ($name $class) from $driver ($driving), promised $outside ps, budget $budget ps"
copy promise
raise "$work/promise/$driving/timing/$mode/$(folder "$corner")/effective.sdc" "${driver#*/}" "$(awk -v o="$outside" -v b="$budget" 'BEGIN {print o - b + 1}')" 2>&1 \
  || { echo "FAIL crossings-test: no single minimum delay of ${driver#*/} in $driving's constraints"; exit 1; }
check promise "$corner"
expect_fail promise "$corner" 2 \
  "$(quote "$name $class promised at $corner: ")-?[0-9]+\.[0-9]$(quote " ps < $budget ps at $pin from $driver")"
if grep -q " input at " <<< "$(tail -n 1 "$work/promise.$corner.log")"; then
  echo "crossings-test: promise case fails an input row, which its edit cannot move"
  failed=1
fi

if [ $failed = 0 ]; then
  echo "PASS crossings-test: the sign-off inputs pass, and a raised input budget and a weakened promise fail on their pins"
else
  echo "FAIL crossings-test: see above"
  exit 1
fi
