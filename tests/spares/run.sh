#!/bin/bash
# Spare check on altered layouts

set -u
if [ $# -lt 2 ]; then
    echo "FAIL spares-test: usage: tests/spares/run.sh LAYOUT.def SETTINGS.cfg.tcl [CHAINS [CHECK OPTIONS]]"
    exit 1
fi
layout=$1
settings=$2
chains=${3:-$(dirname "$layout")/scan_chains.txt}
shift $(($# < 3 ? $# : 3))
check=$(dirname "$0")/../../scripts/check_spares.py
for file in "$layout" "$settings" "$chains" "$check"; do
    if [ ! -f "$file" ]; then
        echo "FAIL spares-test: no file $file"
        exit 1
    fi
done
if ! grep -q "^    - spare_0_0_tie " "$layout"; then
    echo "FAIL spares-test: $layout holds no spare cluster 0_0"
    exit 1
fi
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Work on copies, since the flow may rewrite the layout meanwhile
given=$layout
cp "$layout" "$work/layout.def"
cp "$chains" "$work/chains.txt"
layout=$work/layout.def
chains=$work/chains.txt
missed=0

# Run the check and compare its verdict and its first failing item
expect() {
    local name=$1 verdict=$2 item=$3 def=$4 list=$5
    shift 5
    python3 "$check" "$def" --settings "$settings" --chains "$list" "$@" > "$work/$name.log" 2>&1
    local status=$?
    local first
    first=$(grep -A 1 -m 1 "^check-spares: FAIL " "$work/$name.log" | tail -n 1 | sed 's/^check-spares: *//')
    if [ "$verdict" = pass ] && [ $status -eq 0 ] && tail -n 1 "$work/$name.log" | grep -q "^PASS check-spares:"; then
        echo "PASS spares-test: $name passes"
    elif [ "$verdict" = fail ] && [ $status -ne 0 ] && tail -n 1 "$work/$name.log" | grep -q "^FAIL check-spares: .*$item"; then
        echo "PASS spares-test: $name fails (${first:-$(tail -n 1 "$work/$name.log")})"
    else
        echo "FAIL spares-test: $name should $verdict${item:+ on $item}, exit $status"
        sed 's/^/    /' "$work/$name.log" | grep -v "^    check-spares: [A-Z0-9]*_ASAP7" | tail -n 12
        missed=$((missed + 1))
    fi
}

# Alter a copy of the layout
# Each change keeps the DEF's counts and net lists consistent, so that only
# the spares depart from the plan.
alter() {
    python3 - "$layout" "$work/$1.def" "$1" <<'PYTHON'
import re
import sys

source, target, change = sys.argv[1:4]
text = open(source).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))

def component(name):
    match = re.search(rf"^    - {name} (\S+) .*?\( (-?\d+) (-?\d+) \)", text, re.M)
    if not match:
        sys.exit(f"spares-test: no component {name}")
    return match.group(1), int(match.group(2)), int(match.group(3))

def net_of(pin):
    # Long nets wrap their pins over several lines
    at = text.find(f" ( {pin} )", text.index("\nNETS "))
    if at < 0:
        sys.exit(f"spares-test: no net on {pin}")
    return text[text.rindex("\n    - ", 0, at) + 7:].split(" ", 1)[0]

# Find the flop of cluster 0_0 and the first gate that no ECO has used
nets = text[text.index("\nNETS "):]

def free(name):
    start = nets.find(f"\n    - {name.rsplit('_', 1)[0]}_low ")
    tie_net = nets[start:nets.find("\n    - ", start + 1)]
    return start >= 0 and 0 < nets.count(f"( {name} ") == tie_net.count(f"( {name} ")

names = re.findall(r"^    - (spare_0_0_\d+) ", text, re.M)
flop = next(name for name in names if f"( {name} SI )" in nets)
gate = next(name for name in re.findall(r"^    - (spare_\d+_\d+_\d+) ", text, re.M)
            if f"( {name} SI )" not in nets and free(name))
inputs = re.findall(rf"\( {gate} (\w+) \)", nets)
tie = "spare_0_0_low"
others = sorted(set(re.findall(r"^    - (spare_\d+_\d+_low) ", text, re.M)) - {f"{gate.rsplit('_', 1)[0]}_low"})

def move_pin(pin, net):
    global text
    text = text.replace(f" ( {pin} )", "", 1)
    match = re.search(rf"^    - {re.escape(net)} ", text, re.M)
    text = text[:match.end()] + f"( {pin} ) " + text[match.end():]

note = f"{gate} {inputs[0]}"
if change == "missing":
    last = names[-1]
    note = last
    text = re.sub(rf"^    - {last} [^\n]*\n", "", text, flags=re.M)
    text = re.sub(rf" \( {last} \w+ \)", "", text)
    text = re.sub(r"^COMPONENTS (\d+) ;", lambda m: f"COMPONENTS {int(m.group(1)) - 1} ;", text, flags=re.M)
elif change == "master":
    master = component(gate)[0]
    note = gate
    twin = re.sub(r"_ASAP7_75t_\w+$", "_ASAP7_75t_R", master)
    text = re.sub(rf"^(    - {gate}) {master} ", rf"\1 {twin} ", text, flags=re.M)
elif change == "other-tie":
    move_pin(f"{gate} {inputs[0]}", others[0])
elif change == "other-net":
    move_pin(f"{gate} {inputs[0]}", net_of(f"{flop} SE"))
elif change == "used":
    # Feed the gate from a flop's scan enable net and hang the flop's SI on its output
    output = [pin for pin in ("Y", "CON", "SN", "H") if pin not in inputs][0]
    move_pin(f"{gate} {inputs[0]}", net_of(f"{flop} SE"))
    text = text.replace(f" ( {flop} SI )", "", 1)
    text = re.sub(r"^NETS (\d+) ;\n", lambda m: f"NETS {int(m.group(1)) + 1} ;\n"
                  f"    - spare_test_net ( {gate} {output} ) ( {flop} SI ) + USE SIGNAL ;\n", text, flags=re.M)
elif change == "clock":
    note = f"{flop} CLK"
    move_pin(f"{flop} CLK", tie)
elif change == "enable":
    note = f"{flop} SE"
    move_pin(f"{flop} SE", net_of(f"{flop} SI"))
elif change in ("moved", "spread"):
    # Move the whole cluster onto the cluster farthest from it, or one gate 20 um east
    last = sorted(re.findall(r"^    - spare_(\d+)_(\d+)_tie ", text, re.M), key=lambda rc: -int(rc[0]) - int(rc[1]))[0]
    _, x0, y0 = component("spare_0_0_tie")
    _, x1, y1 = component(f"spare_{last[0]}_{last[1]}_tie")
    dx, dy = (x1 - x0 + units, y1 - y0 + units) if change == "moved" else (20 * units, 0)
    pattern = r"spare_0_0_\w+" if change == "moved" else gate
    note = f"{'cluster 0_0' if change == 'moved' else gate} by {dx / units:.2f} {dy / units:.2f} um"
    text = re.sub(rf"^(    - {pattern} [^\n]*?\( )(-?\d+) (-?\d+)( \))",
                  lambda m: f"{m.group(1)}{int(m.group(2)) + dx} {int(m.group(3)) + dy}{m.group(4)}", text, flags=re.M)
elif change == "truncated":
    text = text[:text.index("END NETS")]
    note = "END NETS and after"
open(target, "w").write(text)
print(f"spares-test: {change}: {note}")
PYTHON
}

echo "spares-test: $given with $settings"

# Alter a copy of the chain list
flop=$(grep -o "( spare_0_0_[0-9]* SI )" "$layout" | head -n 1 | awk '{print $2}')
python3 - "$chains" "$work/unchained.txt" "$flop" <<'PYTHON'
import sys
import tkinter

source, target, flop = sys.argv[1:4]
tcl = tkinter.Tcl()
lines = []
for line in open(source).read().splitlines():
    words = list(tcl.splitlist(line))
    if flop in words:
        words.remove(flop)
        words[3] = str(len(words) - 4)
    lines.append(" ".join("{" + word + "}" if any(c in word for c in "\\[]$ ") else word for word in words))
open(target, "w").write("\n".join(lines) + "\n")
print(f"spares-test: unchained: {flop} left out of the chain list")
PYTHON

expect good pass "" "$layout" "$work/chains.txt" "$@"
used=$(grep "^check-spares: all " "$work/good.log" | awk '{print $4}')
if [ -z "$used" ]; then
    echo "FAIL spares-test: no count of used spares in the check of the good layout"
    exit 1
fi
for change in missing master other-tie other-net used clock enable moved spread truncated; do
    alter $change || { echo "FAIL spares-test: could not alter the layout for $change"; exit 1; }
done
expect missing fail "count and mix" "$work/missing.def" "$work/chains.txt" "$@"
expect master fail "count and mix" "$work/master.def" "$work/chains.txt" "$@"
expect other-tie fail "tie-off and scan" "$work/other-tie.def" "$work/chains.txt" "$@"
expect other-net fail "tie-off and scan" "$work/other-net.def" "$work/chains.txt" "$@"
expect used pass "" "$work/used.def" "$work/chains.txt" --expect-used $((used + 1)) "$@"
expect used-unexpected fail "used spares" "$work/used.def" "$work/chains.txt" --expect-used "$used" "$@"
expect clock fail "tie-off and scan" "$work/clock.def" "$work/chains.txt" "$@"
expect enable fail "tie-off and scan" "$work/enable.def" "$work/chains.txt" "$@"
expect unchained fail "tie-off and scan" "$layout" "$work/unchained.txt" "$@"
expect spread fail "spread" "$work/spread.def" "$work/chains.txt" "$@"
expect truncated fail "NETS" "$work/truncated.def" "$work/chains.txt" "$@"
expect no-chains fail "no scan chain list" "$layout" "$work/absent.txt" "$@"

# Hold the moved cluster to the good layout's own reach plus 0.5 um
# A loose reach in the settings could otherwise still cover the corner that
# the cluster left.
reach=$(grep -o "core within [0-9.]* um" "$work/good.log" | head -n 1 | awk '{print $3}')
if [ -z "$reach" ]; then
    echo "FAIL spares-test: no reach figure in the check of the good layout"
    exit 1
fi
tight=$(python3 -c "print(f'{$reach + 0.5:.2f}')")
printf 'source {%s}\nset spare_reach %s\n' "$(realpath "$settings")" "$tight" > "$work/tight.cfg.tcl"
echo "spares-test: reach held to $tight um for the moved cluster"
settings=$work/tight.cfg.tcl
expect moved fail "spread" "$work/moved.def" "$work/chains.txt" "$@"

if [ $missed -gt 0 ]; then
    echo "FAIL spares-test: $missed cases went against expectation"
    exit 1
fi
echo "PASS spares-test: the check passes the layout and fails each altered copy"
