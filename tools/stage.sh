#!/bin/sh
set -e

stamp=$1
output=$2
shift 2
inputs=""
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    inputs="$inputs $1"
    shift
done
if [ $# -eq 0 ]; then
    echo "usage: tools/stage.sh STAMP OUTPUT INPUT... -- COMMAND..." >&2
    exit 2
fi
shift

# content hashes, so a restored build folder with new dates does not rerun
hashes=$(md5sum $inputs)
if [ -f "$stamp" ] && [ -e "$output" ] && [ "$(cat "$stamp")" = "$hashes" ]; then
    echo "$(basename "$stamp" .stamp): inputs unchanged, kept $output"
    exit 0
fi

rm -f "$stamp"
mkdir -p "$(dirname "$stamp")"
start=$(date +%s)
"$@"
if [ ! -e "$output" ]; then
    echo "stage: $output was not written" >&2
    exit 1
fi
printf '%s\n' "$hashes" > "$stamp"
seconds=$(( $(date +%s) - start ))
echo "$(basename "$stamp" .stamp) $seconds" >> "$(dirname "$stamp")/runtimes.txt"
echo "$(basename "$stamp" .stamp): $seconds s"
