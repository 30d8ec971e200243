#!/bin/sh
# fails unless the global router's last congestion table in the log shows no overflow
log=$1
if [ ! -f "$log" ]; then
    echo "grt_overflow: no log $log" >&2
    exit 1
fi
total=$(awk '/Final congestion report/ { table = 1 } table && $1 == "Total" { last = $NF; table = 0 } END { print last }' "$log")
tables=$(grep -c "Final congestion report" "$log")
if [ -z "$total" ]; then
    echo "grt_overflow: no congestion table in $log" >&2
    exit 1
fi
echo "grt_overflow: $tables congestion tables, total overflow $total in the last"
[ "$total" -eq 0 ]
