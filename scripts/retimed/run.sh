#!/usr/bin/env bash
# =============================================================================
# run.sh                    Next-state compare of the retimed lane registers
# =============================================================================

# Usage: scripts/retimed/run.sh SYNTH_DIR ROUTED_NETLIST OUT_DIR [LANES]

set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
synth=$(realpath "${1:?synthesis folder}")
routed=$(realpath "${2:?routed netlist}")
mkdir -p "${3:?output folder}" && cd "$3"

# Lane count
# The ladder holds one s0_valid flop per lane. A count given on the command
# line must agree with it, to avoid reading the RTL at another grade.
ladder=$synth/stages/ladder.txt
found=$(grep -c -P '^u_lanes\.s0_valid\[\d+\]\tkept\t' "$ladder")
lanes=${4:-$found}
if [ "$lanes" != "$found" ]; then
    echo "run.sh: $lanes lanes asked, the netlist has $found" >&2
    exit 1
fi
echo "lanes $lanes"

listed='u_lanes.g_branch?*?.u_branch.acc_* u_lanes.g_branch?*?.u_branch.z_*
        u_lanes.g_branch?*?.u_branch.delta_* u_lanes.s1_valid* u_lanes.z_valid'
stages='u_lanes.s0_* u_lanes.s1_* u_lanes.s2_* u_lanes.load_*_pipe*'

# The RTL is the copy that synthesis read, with the grade's lane count as a
# define. The release RTL sets LANES itself and ignores the define.
export RETIMED_DIR=$PWD RETIMED_LADDER=$ladder RETIMED_RTL=$synth/rtl
export RETIMED_DEFINES="GANGA_EQ_LANES=$lanes"

# four shards at a time, then one sorted list
compare() {
    local out=$1
    shift
    for shard in 0 1 2 3; do
        env "$@" RETIMED_SHARD=$shard/4 RETIMED_EXAMPLES=0 \
            yosys -q -y "$here/compare_registers.py" > "$out.$shard.log" 2>&1 &
    done
    wait
    cat compare.?.txt | sort -k2 > "$out.txt"
    rm compare.?.txt
}

# Register cut
mkdir -p synth_run final stage cones
RETIMED_NETLIST=$synth/ganga_eq.v yosys -q -y "$here/split_registers.py"
RETIMED_NETLIST=$routed RETIMED_NET_ONLY=1 RETIMED_NET_SIDE=final_side.il yosys -q -y "$here/split_registers.py"

# Vector bit of each valid element
yosys -q -y "$here/element_order.py"

# Readers of the lane stage arrays
RETIMED_SOURCES='u_lanes.s0_valid* u_lanes.s2_*' yosys -q -y "$here/register_leaves.py"

# Next states
compare synth_run/compare_listed RETIMED_REGISTERS="$listed"
compare final/compare_listed_routed RETIMED_REGISTERS="$listed" RETIMED_NET_SIDE=final_side.il
compare stage/compare_stage RETIMED_REGISTERS="$stages"

# One register, both pairings
RETIMED_REGISTER='u_lanes.g_branch[0].u_branch.acc_i[0]' yosys -q -y "$here/cone_of.py"
cp cone_rtl.v cones/acc_i0.rtl.v
cp cone_net.v cones/acc_i0.net.v
python3 "$here/cone_miter.py"
yosys -q -p "read_verilog cone_miter.v; hierarchy -top cone_miter; flatten; setundef -anyseq; opt_clean;
             tee -o cones/acc_i0.element.txt sat -prove d_rtl d_net"
RETIMED_MIRROR="u_lanes.s2_valid:$lanes" python3 "$here/cone_miter.py"
yosys -q -p "read_verilog cone_miter.v; hierarchy -top cone_miter; flatten; setundef -anyseq; opt_clean;
             tee -o cones/acc_i0.mirrored.txt sat -prove d_rtl d_net -show-ports"

# Summary
for list in synth_run/compare_listed.txt final/compare_listed_routed.txt stage/compare_stage.txt; do
    echo "$list: $(wc -l < "$list") compared, $(grep -c '^equal' "$list") equal"
done
cut -f1 leaves.txt | sort > readers.txt
if cut -f2 synth_run/compare_listed.txt | sort | diff - readers.txt > readers.diff; then
    echo "leaves.txt: the $(wc -l < readers.txt) readers of the stage arrays are the listed registers"
else
    echo "leaves.txt: readers and listed registers differ, see readers.diff"
fi
grep -P '^u_lanes\.s2_valid\t' element_order.txt
grep -h -E "SUCCESS|FAIL" cones/acc_i0.element.txt cones/acc_i0.mirrored.txt
