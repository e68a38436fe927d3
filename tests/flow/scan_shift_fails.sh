#!/usr/bin/env bash
# scripts/scan_shift/run.sh passes on the netlist and must fail on copies with
# one chain cut, with the SI pins of two flops swapped, and with one flop's
# SE tied low
set -u

build=${FLOW_BUILD:-build/flow}
results=${FLOW_RESULTS:-$build/results/asap7/bergelmir_dms/base}
netlist=${1:-$results/6_final.v}
work=${2:-build/scan_shift_test}
mkdir -p "$work"

passed=0
failed=0
outcome() {
    if [ "$1" = 0 ]; then
        passed=$((passed + 1))
        echo "pass  $2"
    else
        failed=$((failed + 1))
        echo "FAIL  $2"
    fi
}

if [ ! -f "$netlist" ]; then
    echo "no netlist $netlist"
    exit 1
fi

# faulty copies, each with one edit on the first and last scan flops
python3 - "$netlist" "$work" <<'PY' | tee "$work/edits.txt"
import re
import sys

netlist, work = sys.argv[1], sys.argv[2]
text = open(netlist).read()
flops = list(re.finditer(r"^\s*SDF\w+\s+(\S+)\s*\((.*?)\);", text, re.S | re.M))
if len(flops) < 2:
    sys.exit("fewer than two scan flops in the netlist")
first, last = flops[0], flops[-1]


def pin(flop, name):
    match = re.search(r"\." + name + r"\((.*?)\)", flop.group(2), re.S)
    return flop.start(2) + match.start(1), flop.start(2) + match.end(1)


def edit(changes):
    result = text
    for (start, end), value in sorted(changes, reverse=True):
        result = result[:start] + value + result[end:]
    return result


first_si, last_si, first_se = pin(first, "SI"), pin(last, "SI"), pin(first, "SE")
copies = {
    "cut": [(first_si, "")],
    "swapped": [(first_si, text[slice(*last_si)]), (last_si, text[slice(*first_si)])],
    "enable": [(first_se, "1'b0")],
}
for name, changes in copies.items():
    with open(f"{work}/{name}.v", "w") as copy:
        copy.write(edit(changes))
print(f"cut      SI of {first.group(1)} left open")
print(f"swapped  SI of {first.group(1)} and {last.group(1)} exchanged")
print(f"enable   SE of {first.group(1)} tied to 1'b0")
PY
if [ "${PIPESTATUS[0]}" != 0 ]; then
    echo "the faulty copies could not be written"
    exit 1
fi

scripts/scan_shift/run.sh "$netlist" "$work/clean" > "$work/clean.log" 2>&1
outcome $? "the netlist passes ($work/clean.log)"

# each copy must fail for its own reason, not for a build error
expect_failure() {
    scripts/scan_shift/run.sh "$work/$1.v" "$work/$1" > "$work/$1.log" 2>&1
    local status=$?
    grep -q '^SCAN SHIFT FAIL' "$work/$1.log" && grep -q "$2" "$work/$1.log"
    local found=$?
    if [ "$status" != 0 ] && [ "$found" = 0 ]; then
        outcome 0 "the $1 copy fails ($work/$1.log)"
    else
        outcome 1 "the $1 copy was accepted or failed for another reason ($work/$1.log)"
    fi
    grep -e '^trace' -e ' mismatches [1-9]' -e '^SCAN SHIFT' "$work/$1.log" | head -n 8 | sed 's/^/      /'
}

expect_failure cut '^trace  chain .* is cut'
expect_failure swapped '^trace  chain .* ends at scan_out\|^trace  .* on no chain'
expect_failure enable 'mismatches [1-9]'

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
