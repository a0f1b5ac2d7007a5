# Synthesis
yosys -import

set top $::env(DESIGN)
set slots $::env(SLOTS)
set output $::env(OUTPUT)
set reports $::env(REPORTS)
set platform $::env(FLOW_HOME)/platforms/asap7
set libdir $platform/lib/NLDM
file mkdir $reports

# Slow corner libraries, LVT first so that flip-flops are LVT
set liberty {}
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        lappend liberty {*}[glob $libdir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    lappend liberty $libdir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set macros [list $libdir/fakeram_256x128.lib $libdir/fakeregfile_128x64.lib]
set flop_lib $libdir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# Exclude cells the flow cannot use. Flip-flops are restricted to DFFHQN*,
# because DFFHQx4 has no scan twin and scan cells are swapped in later.
set dont_use {
    *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*
}
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}

# Read cells and macros as black boxes
puts "synth: reading libraries"
foreach lib [concat $liberty $macros] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Elaborate with the slot count. read_slang elaborates as it reads, so the
# parameter is set here; chparam afterwards stops with "not parametric".
puts "synth: elaborating $top with SLOTS=$slots"
set sources [split [string trim $::env(RTL_FILES)]]
read_slang -D SYNTHESIS --top $top -G SLOTS=$slots --ignore-assertions \
    --compat vcs {*}$sources
setattr -unset init
hierarchy -check -top $top

# Keep the per-lane and per-slot copies of registers. Each MAC lane column
# and each slot's decomposer has its own copy of tag and configuration
# registers by design, and opt_merge would fold them into one flip-flop
# that drives the whole array or every slot across the bank row.
yosys proc
set copies {t:$dff t:$adff %u c:*g_lane* c:*u_decomposer* %u %i}
set selected [tee -q -s result.string select -count {*}$copies]
setattr -set keep 1 {*}$copies
puts "synth: kept [lindex $selected 0] lane and slot register groups apart"

# Coarse synthesis
synth -top $top -flatten -run coarse:fine -noabc \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# Fine synthesis without the kit's adder map
synth -top $top -run fine:check -noabc \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
yosys rename -wire
opt -purge

# Map flip-flops to DFFHQN* only
puts "synth: mapping flip-flops"
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

# Map logic for delay at the core clock period
puts "synth: mapping logic"
set lib_args {}
foreach lib $liberty {
    lappend lib_args -liberty $lib
}
set constraints $reports/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.9"
close $file
abc {*}$lib_args {*}$dont_use_args -constr $constraints -D $::env(PERIOD_PS)
splitnets
opt_clean -purge
setattr -unset keep

# Tie constants
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# Reports
set stat_args {}
foreach lib [concat $liberty $macros] {
    lappend stat_args -liberty $lib
}
tee -o $reports/synth_check.txt check
tee -o $reports/synth_stat.txt stat {*}$stat_args
check -assert -mapped

write_verilog -noexpr -nohex -nodec $output
puts "synth: wrote $output"
