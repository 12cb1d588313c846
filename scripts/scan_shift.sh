#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# scan_shift.sh : scan shift simulation of the scanned netlists
# ----------------------------------------------------------------------------

set -u -o pipefail

level=trs_slice
build=build
out_dir=""
break_chain=""
stage=4_3_scan
while [ $# -gt 0 ]; do
    case "$1" in
        -level) level=$2; shift 2 ;;
        -build) build=$2; shift 2 ;;
        -out)   out_dir=$2; shift 2 ;;
        -break) break_chain=$2; shift 2 ;;
        -stage) stage=$2; shift 2 ;;
        *)      echo "usage: scan_shift.sh [-level trs_slice|trs_top] [-stage 4_3_scan|6_final|...] [-build DIR] [-out DIR] [-break CHAIN]"; exit 2 ;;
    esac
done
out_dir=${out_dir:-$build/scan_sim/$level}

bench=tests/scan/trs_scan_tb.sv
platform_dir=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
threads=${THREADS:-3}

fail() {
    echo "scan-sim: FAIL, $*"
    exit 1
}

for tool in openroad yosys verilator awk timeout; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done
case $level in
    trs_slice) levels="trs_slice" ;;
    trs_top)   levels="trs_top trs_slice" ;;
    *)         fail "unknown level $level" ;;
esac
for part in $levels; do
    [ -f $build/$part/4_3_scan.chain_list ] || fail "no $build/$part/4_3_scan.chain_list, run 'make scan LEVEL=$part' first"
    [ -f $build/$part/$stage.odb ] || fail "no $build/$part/$stage.odb"
done
[ -f $bench ] || fail "no $bench"

rm -rf $out_dir
mkdir -p $out_dir
start=$(date +%s)

# ============================================================================
# Chain lists
# ============================================================================

# A later stage must keep the scan stage's chains. Its own trace, through the
# hold and repair cells, gives the lists that the bench is built from.
declare -A chain_list
for part in $levels; do
    chain_list[$part]=$build/$part/4_3_scan.chain_list
    [ $stage = 4_3_scan ] && continue
    DB=$build/$part/$stage.odb CHAIN_LIST=$build/$part/4_3_scan.chain_list OUT=$out_dir/$part.chain_list \
        openroad -no_init -exit scripts/scan_trace.tcl > $out_dir/trace_$part.log 2>&1
    status=$?
    grep "^scan-sim:" $out_dir/trace_$part.log | sed "s/^scan-sim: /scan-sim: $part: /"
    [ $status -eq 0 ] && grep -q "^scan-sim: every chain keeps" $out_dir/trace_$part.log \
        || fail "the chains of $part in $stage.odb do not match the scan stage's (see $out_dir/trace_$part.log)"
    chain_list[$part]=$out_dir/$part.chain_list
done

# ============================================================================
# Netlists
# ============================================================================

netlists=""
for part in $levels; do
    echo "read_db $build/$part/$stage.odb
write_verilog $out_dir/$part.v" > $out_dir/write_$part.tcl
    openroad -no_init -exit $out_dir/write_$part.tcl > $out_dir/write_$part.log 2>&1 \
        || { tail -5 $out_dir/write_$part.log; fail "write_verilog of $part"; }
    netlists="$netlists $out_dir/$part.v"
done

# A broken chain: the middle flop of the chain in this level's own segment
# takes its scan input from a constant.
if [ -n "$break_chain" ]; then
    victim=$(awk -F'\t' -v chain=$break_chain '$1 == chain && $3 == "flop" { name[++count] = $4 }
        END { if (count > 0) print name[int((count + 1) / 2)] }' ${chain_list[$level]})
    [ -n "$victim" ] || fail "chain $break_chain of $level holds no flop"
    awk -v victim="$victim" '
        $1 ~ /^SDFH/ && ($2 == victim || $2 == "\\" victim) { inside = 1 }
        inside && /\.SI\(/ { sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)"); inside = 0; changed = 1 }
        { print }
        END { if (!changed) exit 1 }' $out_dir/$level.v > $out_dir/$level.broken.v \
        || fail "no scan input of $victim in the netlist"
    mv $out_dir/$level.broken.v $out_dir/$level.v
    echo "scan-sim: chain $break_chain broken, the scan input of $victim is tied to 0"
fi

# ============================================================================
# Cell models
# ============================================================================

# Yosys writes the cells' logic from their Liberty functions and leaves out
# the clock gates, whose statetable it cannot read.
liberty=""
for vt in LVT RVT SLVT; do
    for group in AO INVBUF OA SEQ SIMPLE; do
        file=$(ls $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib* 2> /dev/null | head -1)
        [ -n "$file" ] || fail "no $group $vt Liberty in $platform_dir/lib/NLDM"
        liberty="$liberty read_liberty -ignore_miss_func $file;"
    done
done
for macro in $(cat $netlists | awk '$1 ~ /^fake(ram|regfile)/ { print $1 }' | sort -u); do
    [ -f $platform_dir/lib/NLDM/$macro.lib ] || fail "no Liberty of $macro"
    liberty="$liberty read_liberty -lib $platform_dir/lib/NLDM/$macro.lib;"
done
yosys -q -l $out_dir/cells.log -p "$liberty write_verilog -noattr $out_dir/cells.v; write_verilog -noattr -blackboxes $out_dir/macros.v" > /dev/null 2>&1 \
    || { tail -5 $out_dir/cells.log; fail "Yosys could not read the Liberty files"; }

# The clock gate latches its enable while the clock is low.
for cell in $(cat $netlists | awk '$1 ~ /^ICG/ { print $1 }' | sort -u); do
    cat >> $out_dir/cells.v << EOF
module $cell (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enable;
  always @*
    if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
EOF
done
for cell in $(cat $netlists | awk '$1 ~ /^(TAPCELL|FILLER|DECAP)/ { print $1 }' | sort -u); do
    echo "module $cell (); endmodule" >> $out_dir/cells.v
done

# ============================================================================
# Chain lengths
# ============================================================================

# Length and inversions of each chain, with the chains of the blocks that a
# top chain runs through added from that block's own list
awk -F'\t' -v level=$level '
    FNR == 1 { next }
    {
        key = part SUBSEP $1
        if ($3 == "flop") flops[key]++
        inversions[key] += $6
        clock[key] = $7
        if ($3 == "block") { split($5, target, ":"); hops[key] = hops[key] " " target[1] ":" target[2] }
        if (part == level && !($1 in seen)) { seen[$1] = 1; chains++ }
    }
    END {
        longest = 0
        for (chain = 0; chain < chains; chain++) {
            key = level SUBSEP chain
            length_of[chain] = flops[key]
            inverted[chain] = inversions[key]
            count = split(hops[key], list, " ")
            for (i = 1; i <= count; i++) {
                split(list[i], target, ":")
                inner = target[1] SUBSEP target[2]
                if (!(inner in flops)) { print "no chain " target[2] " of " target[1] > "/dev/stderr"; exit 1 }
                length_of[chain] += flops[inner]
                inverted[chain] += inversions[inner]
            }
            if (length_of[chain] > longest) longest = length_of[chain]
        }
        printf "localparam int CHAINS = %d;\n", chains
        printf "localparam int PREAMBLE = %d;\n", longest
        printf "localparam int SHIFTS = %d;\n", 3 * longest + chains + 4
        printf "localparam int LENGTH [CHAINS] = '"'"'{"
        for (chain = 0; chain < chains; chain++) printf "%s%d", chain ? ", " : "", length_of[chain]
        printf "};\nlocalparam bit INVERT [CHAINS] = '"'"'{"
        for (chain = 0; chain < chains; chain++) printf "%s%d", chain ? ", " : "", inverted[chain] % 2
        printf "};\nlocalparam bit ON_CSR_CLK [CHAINS] = '"'"'{"
        for (chain = 0; chain < chains; chain++) printf "%s%d", chain ? ", " : "", clock[level SUBSEP chain] == "csr_clk"
        printf "};\n"
    }' $(for part in $levels; do echo part=$part ${chain_list[$part]}; done) > $out_dir/scan_chains.svh \
    || fail "the chain lists of $levels do not resolve"

# ============================================================================
# Build and run
# ============================================================================

defines=""
[ $level = trs_top ] && defines="+define+SCAN_TOP"
echo "scan-sim: Verilator on $levels from $stage.odb"
verilator --binary --timing -j $threads -Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING \
    --top-module trs_scan_tb -Mdir $out_dir/obj +incdir+$out_dir $defines \
    $bench $netlists $out_dir/cells.v $out_dir/macros.v > $out_dir/build.log 2>&1 \
    || { grep -m 10 -E "%Error" $out_dir/build.log; tail -5 $out_dir/build.log; fail "Verilator build"; }

timeout 1200 $out_dir/obj/Vtrs_scan_tb > $out_dir/sim.log 2>&1
status=$?
grep "^SCAN" $out_dir/sim.log
[ $status -eq 124 ] && fail "the simulation ran past 20 minutes"
grep -q "^SCAN SHIFT PASSED" $out_dir/sim.log && [ $status -eq 0 ] || fail "see $out_dir/sim.log"
echo "scan-sim: PASS, $level from $stage.odb in $(( $(date +%s) - start )) s"
