#!/bin/sh
# deliberate test bug: in a copy of the RTL, the ring node's commit toggle follows the node reset instead of the core reset
set -e
design=${1:-design.json}
target=${2:-build/checks/faults/reset_crossing}
file=$target/rtl/rtx_ring_node.v

test -f "$design"
rm -rf "$target"
mkdir -p "$target"
cp "$design" "$target/design.json"
cp -R "$(dirname "$design")/rtl" "$target/rtl"
grep -q "posedge ring_clk or negedge commit_rst_n" "$file"
before=$(grep -c "negedge node_rst_n" "$file")
sed -i 's/posedge ring_clk or negedge commit_rst_n/posedge ring_clk or negedge node_rst_n/; s/if (!commit_rst_n)/if (!node_rst_n)/' "$file"
test "$(grep -c "negedge node_rst_n" "$file")" -eq $((before + 1))
if grep -q "negedge commit_rst_n\|!commit_rst_n" "$file"; then
    exit 1
fi
echo "reset_crossing: $target from $(dirname "$design"), commit_toggle in $file now reset by node_rst_n"
