#!/bin/bash
# a delivered view may source no file and name no absolute path, since it
# must read on a machine that has only the hand-off folder
status=0
for view in "$@"; do
    if grep -n -E '^[[:space:]]*source[[:space:]]|(^|[[:space:]"{[])/[[:alnum:]_.]' "$view" | head -5 | grep .; then
        echo "$view refers to a file outside the hand-off folder"
        status=1
    fi
done
exit $status
