# ----------------------------------------------------------------------------
# synth.tcl : Yosys synthesis of one level
# ----------------------------------------------------------------------------

yosys -import

set start_time [clock milliseconds]

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# ============================================================================
# Level and libraries
# ============================================================================

set level     [env_or LEVEL     trs_slice]
set kit_dir   [env_or KIT_DIR   build/kit]
set build_dir [env_or BUILD_DIR build/$level]

if {$level ni {trs_slice trs_top}} {
    error "synth.tcl: LEVEL must be trs_slice or trs_top, not '$level'"
}
source $kit_dir/kit.tcl
file mkdir $build_dir

# Logic, flops and clock gates are mapped to LVT alone. RVT and SLVT have the
# same footprints and are left to timing repair and power recovery, which
# keeps the SLVT share under its cap.
set cell_libs $kit_cells(SS_aged,LVT)
set seq_lib   [lsearch -inline $cell_libs *_SEQ_*]

set macros(trs_slice) {fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64}
set macros(trs_top)   {fakeram7_64x256 fakeram7_64x28}

foreach lib $cell_libs {
    read_liberty -lib $lib
}

# The slice's wrappers are parsed at the top as well, so every macro is
# declared at both levels.
foreach macro [lsort -unique [concat $macros(trs_slice) $macros(trs_top)]] {
    read_liberty -lib $kit_macro($macro)
}

# ============================================================================
# RTL
# ============================================================================

# The level's own file list, package first. Macro models under rtl/macros are
# for simulation.
package require json
set design_file [open designs/$level.json]
set sources [dict get [json::json2dict [read $design_file]] files]
close $design_file

# At the top the slice is a hardened block, read as a black box with the
# ports of its RTL.
set slang_args [list --top $level --ignore-assertions -j [env_or THREADS 4]]
if {$level eq "trs_top"} {
    lappend slang_args --blackboxed-module trs_slice
}
read_slang {*}$slang_args {*}$sources

hierarchy -check -top $level

# ============================================================================
# Generic synthesis
# ============================================================================

# No adder cells and no early ABC pass. ABC maps the arithmetic for delay
# with the rest of the logic, which is faster than the FA and HA cells.
#
# The steps of Yosys's synth script up to its check, written out for two
# changes that the RTL comparison of sign-off asks for (run 018 at the top:
# 1,617 registers of the RTL had no partner in the netlist):
# - memories are mapped to flops without widening, so that an array's flops
#   keep the RTL's entry and bit indices (memory_share had packed the eight
#   entries of mshr_line into two words of 104 bits);
# - opt merges no equal flops (-keepdc), so that every register of the RTL
#   keeps one of its own (slice_phase[2][0] and [3][0] were merged into
#   slice_phase[0][0] and [1][0]).
# On the top this gives 9,384 flops where the stock script gave 9,350.
yosys proc
yosys check
yosys flatten
yosys opt_expr
yosys opt_clean
yosys check
yosys opt -nodffe -nosdff -keepdc
yosys fsm
yosys opt -keepdc
yosys wreduce
yosys peepopt
yosys opt_clean
yosys alumacc
yosys share
yosys opt -keepdc
yosys memory -nomap -nowiden
yosys opt_clean
yosys opt -purge -keepdc
yosys opt -fast -full -keepdc
yosys memory_map
yosys opt -full -keepdc
yosys techmap
yosys opt -fast -keepdc
yosys hierarchy -check
yosys check

# Flops are named after their output bits, so that equivalence can match
# them to the RTL registers.
splitnets
yosys rename -wire t:*DFF*

# ============================================================================
# Clock gates
# ============================================================================

# Groups of fewer than eight flops keep their enable mux, because the gate
# costs more area than the muxes and adds a branch to the clock tree. The test
# enable is tied low here and joined to scan_en by the scan stage.
clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE -min_net_size 8

# ============================================================================
# Flops
# ============================================================================

# Flops map to DFFHQNx1 and x2, which the scan stage swaps for their SDFH
# twins. DFFHQx4 has no twin. The asynchronous reset flop stays for the reset
# synchronizers.
set flop_dont_use {
    DFFHQx4_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L
    DFFLQ*_ASAP7_75t_L
    SDF*_ASAP7_75t_L
    DHL*_ASAP7_75t_L
    DLL*_ASAP7_75t_L
    ICG*_ASAP7_75t_L
}
set dont_use_args {}
foreach cell $flop_dont_use {
    lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt -keepdc

# ============================================================================
# Logic mapping
# ============================================================================

# The *xp* and *x1p* sizes are barred to ease routing congestion, and
# constants come from tie cells placed by hilomap.
set logic_dont_use {
    *x1p*_ASAP7_75t_L
    *xp*_ASAP7_75t_L
    TIEHI*
    TIELO*
}
foreach cell $logic_dont_use {
    lappend dont_use_args -dont_use $cell
}

set constraints $build_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.898"
close $channel

set liberty_args {}
foreach lib $cell_libs {
    lappend liberty_args -liberty $lib
}

# ABC sees only the gates between flops. Of the 1176 ps period, clock to
# output (70 ps), setup (15 ps), uncertainty (35 ps), the 5% derate (60 ps)
# and about 300 ps of wire and buffering are set aside.
set abc_delay [env_or ABC_DELAY 700]

# Three rounds of SOP balancing ahead of delay mapping. On the slice the
# stock script reached 950 ps of gate delay and this one 700 ps, for
# 1.3% more area.
set abc_script [join [list \
    strash "&get -n" "&fraig -x" "&put" scorr dc2 strash "&get -n" "&st" \
    "&if -g -K 6" "&synch2" "&if -g -K 6" "&synch2" "&if -g -K 6" "&synch2" \
    "&dch -f" "&nf -D $abc_delay" "&put" buffer "upsize -D $abc_delay" \
    "dnsize -D $abc_delay" "stime -p"] "; "]
set script_file $build_dir/abc.script
set channel [open $script_file w]
puts $channel $abc_script
close $channel

abc -script $script_file -constr $constraints {*}$liberty_args {*}$dont_use_args

# ============================================================================
# Netlist clean-up
# ============================================================================

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean
check -assert

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v

# ============================================================================
# Reports
# ============================================================================

set stat_file $build_dir/1_synth.stat
set area_args {}
foreach lib $cell_libs {
    lappend area_args -liberty $lib
}
foreach macro $macros($level) {
    lappend area_args -liberty $kit_macro($macro)
}
tee -q -o $stat_file stat {*}$area_args

# Counts by kind and Vt, from the cell table of the report
set channel [open $stat_file r]
set report [read $channel]
close $channel

array set count {total 0 flops 0 clock_gates 0 macros 0 L 0 R 0 SL 0}
foreach line [split $report \n] {
    if {![regexp {^\s+(\d+)\s+(?:\S+\s+)?([A-Za-z0-9_]+)$} $line -> number cell]} {
        continue
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $cell -> vt]} {
        incr count(total) $number
        incr count($vt) $number
        if {[string match DFF* $cell]} {
            incr count(flops) $number
        }
        if {[string match ICG* $cell]} {
            incr count(clock_gates) $number
        }
    } elseif {[string match fake* $cell] || $cell eq "trs_slice"} {
        incr count(macros) $number
    }
}
if {$count(total) == 0} {
    error "synth.tcl: no mapped cells found in $stat_file"
}

set seconds [expr {([clock milliseconds] - $start_time) / 1000.0}]
set channel [open $stat_file a]
puts $channel ""
puts $channel "Summary of $level"
puts $channel [format "  %-22s %8d" "standard cells" $count(total)]
puts $channel [format "  %-22s %8d" "flops" $count(flops)]
puts $channel [format "  %-22s %8d" "clock gates" $count(clock_gates)]
puts $channel [format "  %-22s %8d" "LVT cells" $count(L)]
puts $channel [format "  %-22s %8d" "RVT cells" $count(R)]
puts $channel [format "  %-22s %8d" "SLVT cells" $count(SL)]
puts $channel [format "  %-22s %8d" "macros and blocks" $count(macros)]
puts $channel [format "  %-22s %8.1f" "synthesis time (s)" $seconds]
close $channel
