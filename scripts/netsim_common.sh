# ==============================================================================
# netsim_common.sh : setup shared by the netlist simulations
# ==============================================================================

# Sourced by the run_netlist_*.sh scripts from the repository root. The caller
# sets check, label and faults before read_fault, and time_limit before
# run_bench. Exit status 0 is a pass, 1 a failed check and 2 a check that
# could not run.

give_up() {
    echo "$label: ERROR, $*"
    exit 2
}

# ------------------------------------------------------------------------------
# Fault argument
# ------------------------------------------------------------------------------

read_fault() {
    local name
    local known=0
    local accepted

    fault=none
    if [ "${1:-}" = --fault ]; then
        fault=${2:-}
        for name in "${faults[@]}"; do
            [ "$fault" = "$name" ] && known=1
        done
        if [ $known = 0 ]; then
            accepted=$(printf '%s or ' "${faults[@]}")
            echo "run_netlist_$check: unknown fault '$fault' (${accepted% or })"
            exit 2
        fi
    fi

    if [ "$fault" = none ]; then
        out=${NETSIM_BUILD:-build/netsim}/$check
    else
        out=${NETSIM_BUILD:-build/netsim}/${check}_fault_$fault
    fi
}

# ------------------------------------------------------------------------------
# Tools and sources
# ------------------------------------------------------------------------------

require_tools() {
    local tool
    local version

    for tool in iverilog vvp "$@" timeout; do
        command -v "$tool" > /dev/null || give_up "$tool not found"
    done

    version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\).*/\1/p' | head -1)
    [ "${version:-0}" -ge 13 ] || give_up "Icarus Verilog 13 or later needed, found ${version:-none}"
}

netlist=${NETLIST:-build/flow/6_final.v}
macros=(models/fakeram_32x46.v models/fakeram7_64x28.v models/fakeram7_64x256.v models/fakeram_256x64.v)

# The testbench file names its top module
require_sources() {
    local file

    testbench=$1
    top=$(basename "$testbench" .v)
    for file in "$netlist" "$testbench" tests/mussel_hpt_bench.vh "${macros[@]}"; do
        [ -f "$file" ] || give_up "missing $file"
    done

    rm -rf "$out"
    mkdir -p "$out"

    cells=$(bash scripts/cell_models.sh) || give_up "cell models could not be built"
}

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

compile_bench() {
    iverilog -g2005 -I tests -s "$top" "$@" -o "$out/$check.vvp" \
        "$testbench" "$netlist" "$cells" "${macros[@]}" \
        > "$out/compile.log" 2>&1 || give_up "compile error, see $out/compile.log"
}

run_bench() {
    timeout "$time_limit" vvp -n "$out/$check.vvp" "$@" > "$out/simulation.log" 2>&1
    simulation_status=$?
    [ "$simulation_status" = 124 ] && give_up "time-out after $time_limit s, see $out/simulation.log"
    summary=$(grep "^$top: " "$out/simulation.log" | tail -1)
}

# The testbench result line becomes the check's own, with an optional note
report_result() {
    local note=${1:-}

    case $summary in
        "$top: PASS"*)
            echo "$label: PASS, ${summary#"$top: PASS, "}$note"
            exit 0 ;;
        "$top: FAIL"*)
            echo "$label: FAIL, ${summary#"$top: FAIL, "}"
            exit 1 ;;
        *) give_up "no result line (status $simulation_status), see $out/simulation.log" ;;
    esac
}
