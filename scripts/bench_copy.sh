#!/bin/sh
# Usage: bench_copy.sh LOCKED_BENCH COPY PCLK_PERIOD
set -eu
locked=$1
copy=$2
period=$3
line='  localparam real PCLK_PERIOD = 11.764;'

# The locked bench sets pclk from this one line, and the copy changes it alone.
if [ "$(grep -cxF "$line" "$locked")" != 1 ]; then
    echo "bench_copy: the pclk period line is not found exactly once in $locked" >&2
    exit 1
fi
mkdir -p "$(dirname "$copy")"
sed "s/^  localparam real PCLK_PERIOD = 11.764;\$/  localparam real PCLK_PERIOD = $period;/" "$locked" > "$copy.tmp"
if [ "$(diff "$locked" "$copy.tmp" | grep -c '^[<>]')" != 2 ] || \
   [ "$(grep -cxF "  localparam real PCLK_PERIOD = $period;" "$copy.tmp")" != 1 ]; then
    echo "bench_copy: the copy of $locked differs in more than the pclk period" >&2
    rm -f "$copy.tmp"
    exit 1
fi
mv "$copy.tmp" "$copy"
