#!/bin/sh
# deliberate test bug: in a copy of the synthesized netlist, the mode register's bit 0 loses its reset
set -e
source=${1:-build/barnstaple_rtx/synth.v}
target=${2:-build/checks/faults/synth_tied_reset.v}
instance='\u_sequencer/hub_mode[0]_reg'

grep -qF "$instance " "$source"
mkdir -p "$(dirname "$target")"
awk -v instance="$instance" '
    index($0, instance " ") { inside = 1 }
    inside && /\.RESET_B\(/ { sub(/\.RESET_B\([^)]*\)/, ".RESET_B(1'"'"'b1)"); tied = 1 }
    inside && /\);/ { inside = 0 }
    { print }
    END { if (!tied) exit 1 }
' "$source" > "$target"
echo "tie_off_reset: $target from $source, RESET_B of $instance tied to 1"
