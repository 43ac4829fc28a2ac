#!/usr/bin/env bash
# ==============================================================================
# run_netlist_scan.sh : scan shift through every chain of the netlist
# ==============================================================================

set -uo pipefail

cd "$(dirname "$0")/.."
source scripts/netsim_common.sh || exit 2

check=scan
label="netlist scan"

# With --fault hop the SI pin of one flop is tied low in a copy of the
# netlist, and with --fault enable its SE pin. Both runs must fail.
# With --activity the pattern alternates throughout, and a VCD of the
# block's nets and cell pins is written over a window of steady shift, the
# activity of the shift IR load.
activity=0
if [ "${1:-}" = --activity ]; then
    activity=1
    shift
fi
faults=(hop enable)
read_fault "$@"
if [ $activity = 1 ]; then
    [ "$fault" = none ] || give_up "--activity takes no fault"
    out=${NETSIM_BUILD:-build/netsim}/scan_activity
    label="netlist scan activity"
fi

# ------------------------------------------------------------------------------
# Tools and sources
# ------------------------------------------------------------------------------

require_tools python3 perl
require_sources tests/netlist_scan_tb.v

# ------------------------------------------------------------------------------
# Chain trace
# ------------------------------------------------------------------------------

# Each chain is followed from scan_in through buffers and inverters to the
# SI pin of a scan flop, from its QN to the next SI pin, and so on to
# scan_out. The parity counts every inversion on the way. The trace fails
# when a hop reaches no SI pin or several, when a chain ends on a port other
# than its own, or when a scan flop sits on no chain.
trace_chains() {
    python3 - "$1" "$2" << 'EOF'
import re
import sys

netlist_path, report_path = sys.argv[1], sys.argv[2]

with open(netlist_path) as handle:
    text = handle.read()
text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
text = re.sub(r'//[^\n]*', ' ', text)

# Escaped names end at white space and may hold any other character
name = r'(?:\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?)'
constant = r"\d+'[bh][0-9a-fA-FxXzZ]+"

connection = re.compile(r'\.(\w+)\s*\(\s*(' + name + '|' + constant + r')?\s*\)')
instance = re.compile(r'^\s*([A-Za-z_]\w*)\s+(' + name + r')\s*\((.*)\)\s*$', re.S)
assignment = re.compile(r'^\s*assign\s+(' + name + r')\s*=\s*(' + name + '|' + constant + r')\s*$', re.S)
declaration = re.compile(r'^\s*(input|output|inout|wire)\b\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$', re.S)

def clean(net):
    return re.sub(r'\s+', '', net)

loads = {}
cells = {}
outputs = set()
flops = []
errors = []
unparsed = []

def add_load(net, cell, pin):
    loads.setdefault(net, []).append((cell, pin))

for statement in text.split(';'):
    statement = statement.strip()
    if not statement or statement.startswith(('module', 'endmodule')):
        continue
    match = declaration.match(statement)
    if match:
        if match.group(1) == 'output':
            for port in match.group(5).split(','):
                port = port.strip()
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        outputs.add('%s[%d]' % (port, bit))
                else:
                    outputs.add(port)
        continue
    match = assignment.match(statement)
    if match:
        target, source = clean(match.group(1)), clean(match.group(2))
        cells['assign ' + target] = ('assign', {'A': source, 'Y': target})
        add_load(source, 'assign ' + target, 'A')
        continue
    match = instance.match(statement)
    if not match:
        unparsed.append(statement[:80])
        continue
    master, cell = match.group(1), match.group(2).strip()
    pins = {pin: clean(net) for pin, net in connection.findall(match.group(3)) if net}
    cells[cell] = (master, pins)
    for pin, net in pins.items():
        add_load(net, cell, pin)
    if master.startswith('SDF'):
        flops.append(cell)

def kind(master):
    if master == 'assign' or re.match(r'(BUF|HB)', master):
        return 'buffer'
    if master.startswith('INV'):
        return 'inverter'
    if master.startswith('SDF'):
        return 'scan'
    return 'other'

# Every scan pin or port reached from one net through buffers and inverters
def next_hops(start):
    found = []
    queue = [(start, 0, 0)]
    seen = {start}
    while queue:
        net, parity, buffers = queue.pop(0)
        if net in outputs and net.startswith('scan_out['):
            found.append(('port', net, parity, buffers))
        for cell, pin in loads.get(net, []):
            master, pins = cells[cell]
            role = kind(master)
            if role in ('buffer', 'inverter') and pin == 'A' and 'Y' in pins:
                following = pins['Y']
                if following not in seen:
                    seen.add(following)
                    queue.append((following, parity ^ (role == 'inverter'), buffers + 1))
            elif role == 'scan' and pin == 'SI':
                found.append(('flop', cell, parity, buffers))
    return found

# A statement that cannot be read stops the trace as a tool fault
if unparsed:
    for statement in unparsed[:5]:
        print('unparsed statement: ' + statement)
    sys.exit(2)

placed = {}
rows = []
for chain in range(16):
    net = 'scan_in[%d]' % chain
    parity = 0
    buffers = 0
    members = []
    while True:
        hops = next_hops(net)
        if len(hops) != 1:
            where = members[-1] if members else 'scan_in[%d]' % chain
            errors.append('chain %d: %s reaches %d scan pins or ports after %d flops'
                          % (chain, where, len(hops), len(members)))
            members = None
            break
        role, target, hop_parity, hop_buffers = hops[0]
        parity ^= hop_parity
        buffers += hop_buffers
        if role == 'port':
            if target != 'scan_out[%d]' % chain:
                errors.append('chain %d ends on %s' % (chain, target))
                members = None
            break
        if target in placed:
            errors.append('chain %d: %s already sits on chain %d' % (chain, target, placed[target]))
            members = None
            break
        placed[target] = chain
        members.append(target)
        master, pins = cells[target]
        if 'QN' in pins:
            parity ^= 1
            net = pins['QN']
        elif 'Q' in pins:
            net = pins['Q']
        else:
            errors.append('chain %d: %s drives nothing' % (chain, target))
            members = None
            break
    if members is None:
        continue
    if not members:
        errors.append('chain %d holds no flop' % chain)
        continue
    if 'sync_stage_1' in members[-1]:
        errors.append('chain %d ends on the first synchronizer stage %s' % (chain, members[-1]))
    rows.append((chain, len(members), parity, buffers, members))

unplaced = [flop for flop in flops if flop not in placed]
if unplaced:
    errors.append('%d scan flops on no chain, first %s' % (len(unplaced), unplaced[0]))

with open(report_path, 'w') as report:
    report.write('%-6s %-6s %-7s %-7s %-8s %s\n' % ('chain', 'group', 'flops', 'parity', 'buffers', 'last flop'))
    for chain, length, parity, buffers, members in rows:
        report.write('%-6d %-6d %-7d %-7d %-8d %s\n' % (chain, chain // 4, length, parity, buffers, members[-1]))
    report.write('scan flops %d, on chains %d\n' % (len(flops), len(placed)))
with open(report_path + '.members', 'w') as listing:
    for chain, length, parity, buffers, members in rows:
        for position, member in enumerate(members):
            listing.write('%d %d %s\n' % (chain, position, member))
with open(report_path + '.plusargs', 'w') as plusargs:
    for chain, length, parity, buffers, members in rows:
        plusargs.write('+chain_length_%d=%d +chain_parity_%d=%d\n' % (chain, length, chain, parity))

for error in errors[:20]:
    print('ERROR ' + error)
print('traced %d chains, %d scan flops, %d on chains, %d errors'
      % (len(rows), len(flops), len(placed), len(errors)))
sys.exit(1 if errors else 0)
EOF
}

# ------------------------------------------------------------------------------
# Fault copy
# ------------------------------------------------------------------------------

# The flop in the middle of chain 5 loses its scan input or its scan enable
if [ "$fault" != none ]; then
    trace_chains "$netlist" "$out/original_chains.txt" > "$out/original_trace.log" \
        || give_up "the netlist to be broken does not trace, see $out/original_trace.log"
    read -r position victim < <(awk '$1 == 5 { name[$2] = $3; count++ }
        END { middle = int(count / 2); print middle, name[middle] }' "$out/original_chains.txt.members")
    [ -n "${victim:-}" ] || give_up "no flop found in chain 5"
    case $fault in
        hop)    pin=SI ;;
        enable) pin=SE ;;
    esac
    VICTIM=$victim PIN=$pin perl -0777 -pe '
        BEGIN { $count = 0 }
        $count += s/((?<=\s)\Q$ENV{VICTIM}\E\s*\([^;]*?\.\Q$ENV{PIN}\E\()[^)]*\)/${1}1\x27b0)/gs;
        END { print STDERR "$count\n" }' "$netlist" > "$out/netlist.v" 2> "$out/substitutions.txt"
    [ "$(cat "$out/substitutions.txt")" = 1 ] || give_up "the $pin pin of $victim was not found exactly once"
    echo "fault: $pin of $victim, flop $position of chain 5, tied low"
    netlist=$out/netlist.v
fi

# ------------------------------------------------------------------------------
# Trace and simulation
# ------------------------------------------------------------------------------

trace_chains "$netlist" "$out/chains.txt" > "$out/trace.log"
trace_status=$?
cat "$out/trace.log"
case $trace_status in
    0) cat "$out/chains.txt" ;;
    1) echo "$label: FAIL, chain trace: $(tail -1 "$out/trace.log")"; exit 1 ;;
    *) give_up "the netlist could not be traced, see $out/trace.log" ;;
esac

compile_bench

mapfile -t plusargs < <(tr ' ' '\n' < "$out/chains.txt.plusargs")
if [ $activity = 1 ]; then
    vcd=$out/shift.vcd
    plusargs+=("+activity_vcd=$vcd")
fi
time_limit=${NETSIM_TIMEOUT:-900}
run_bench "${plusargs[@]}"

grep '^chain\|^ERROR\|^activity' "$out/simulation.log" | head -40
if [ $activity = 1 ] && [ "$simulation_status" = 0 ] && [ ! -s "$vcd" ]; then
    give_up "no activity written to $vcd"
fi
report_result
