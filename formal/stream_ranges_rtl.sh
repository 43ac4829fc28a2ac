#!/usr/bin/env bash
# ==============================================================================
# stream_ranges_rtl.sh : predictor copies for the stream range proof
# ==============================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

out=${1:?usage: stream_ranges_rtl.sh OUT_DIR [mutant]}
kind=${2:-design}
source=rtl/stream_predictor.v
copy=$out/stream_predictor.v

mkdir -p "$out"
cp "$source" "$copy"

# Replace one line of the copy, which must hold the text exactly once
replace() {
    local found
    found=$(grep -cF -- "$1" "$copy" || true)
    [ "$found" = 1 ] || { echo "stream_ranges_rtl: '$1' found $found times in $source" >&2; exit 1; }
    FROM=$1 TO=$2 perl -pi -e 's/\Q$ENV{FROM}\E/$ENV{TO}/' "$copy"
}

# Gated clocks
# The per-stream and queue-entry registers are clocked through clock gates.
# With test_enable low a gate passes the edge exactly when its enable was
# high in the cycle before, so the copy clocks them from their group clock
# with the gate enable as a plain register enable.
replace "always @(posedge identity_clock) begin" \
        "always @(posedge clock[stream_index % 4]) if (claim_here) begin"
replace "always @(posedge last_clock) begin" \
        "always @(posedge clock[stream_index % 4]) if (last_here) begin"
replace "always @(posedge entry_clock) begin" \
        "always @(posedge clock[entry_index]) if (write_first | write_second) begin"

# Properties
[ "$(grep -c '^endmodule' "$copy")" = 1 ] || { echo "stream_ranges_rtl: no single endmodule in $source" >&2; exit 1; }
sed -i 's/^endmodule/`include "stream_ranges.vh"\n\nendmodule/' "$copy"

# Deliberate fault
# A covering stream launches P + 2 even when another stream holds it
case $kind in
    design) ;;
    mutant)
        replace "(covered & ~duplicate_2 & ~ahead_2)" "(covered & ~ahead_2)" ;;
    *)
        echo "stream_ranges_rtl: unknown copy '$kind'" >&2; exit 1 ;;
esac

echo "$copy"
