#!/bin/sh
# Copy a SPEF without the parasitics of its first clock leaf net
in=$1
out=$2
index=$(grep -m1 -E '^\*[0-9]+ clknet_leaf' "$in" | cut -d' ' -f1)
if [ -z "$index" ]; then
    echo "no clock leaf net in $in"
    exit 1
fi
echo "Leaving out the parasitics of $(grep -m1 -E '^\*[0-9]+ clknet_leaf' "$in")"
awk -v n="$index" '$1 == "*D_NET" && $2 == n {skip = 1} !skip {print} skip && $1 == "*END" {skip = 0}' "$in" > "$out"
