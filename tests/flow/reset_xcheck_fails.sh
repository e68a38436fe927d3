#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

build=${BUILD:-build}/reset_xcheck/fails
rm -rf "$build"
mkdir -p "$build"
copy=$(mktemp -d)
trap 'rm -rf "$copy"' EXIT
cp -r rtl/. "$copy/"

sed -z -i 's/if (rst)\n *s_axis_tready <= 1.b0;\n *else if (frame_active_next)/if (frame_active_next)/' \
    "$copy/bdms_input.sv"
echo "changed in bdms_input.sv:"
if diff -u rtl/bdms_input.sv "$copy/bdms_input.sv"; then
    echo "FAIL  the reset of s_axis_tready was not found"
    exit 1
fi

scripts/reset_xcheck/run.sh "$build" "$copy" > "$build/run.log" 2>&1
status=$?
grep -E ': FAIL|^FAIL|^PASS' "$build/run.log"
if [ $status -eq 0 ]; then
    echo "FAIL  run.sh passed on RTL without the reset of s_axis_tready ($build/run.log)"
    exit 1
fi
if ! grep -qx 'checks failed' "$build/run.log"; then
    echo "FAIL  run.sh stopped before its checks ($build/run.log)"
    exit 1
fi
echo "pass  run.sh fails on RTL without the reset of s_axis_tready ($build/run.log)"
