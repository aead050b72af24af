# Synthesis of one level

lassign $argv level out_dir
set levels {lpm_class lpm_update lpm_top}
if {$level ni $levels || $out_dir eq ""} {
    puts stderr "usage: gatesyn tools/synth.tcl [join $levels |] OUT_DIR"
    exit 2
}
puts "synth: $level into $out_dir"
set_thread_count 4

# Kit paths
if {[info exists env(PLATFORM_DIR)]} {
    set platform_dir $env(PLATFORM_DIR)
} else {
    set platform_dir $env(FLOW_HOME)/platforms/asap7
}
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# Macros seen by each level
array set level_macros {
    lpm_class {fakeram_256x128}
    lpm_update {fakeregfile_64x64}
    lpm_top {fakeram7_256x256 fakeram7_2048x39}
}
set macros $level_macros($level)

# Read the slow corner, cells before macros because the first library sets the units
set thresholds {R L SL}
set cell_libs {}
foreach vt $thresholds {
    set tag [dict get {R RVT L LVT SL SLVT} $vt]
    lappend cell_libs \
        $lib_dir/asap7sc7p5t_INVBUF_${tag}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${tag}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${tag}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${tag}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib
}
read_liberty {*}$cell_libs
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}

# Bar cells that the layout cannot take
# The fractional sizes stay barred as on the platform. DFFHQx4 has no scan twin, so only
# DFFHQN flops are left, which the layout swaps for SDFH. Scan flops and clock gates come
# from the layout and the RTL alone.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx* CKINVDC*
}
unset_dont_use ICGx2_ASAP7_75t_R
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Wires of the kit
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $thresholds {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $lef_dir/$macro.lef
}
flow_source $platform_dir/setRC.tcl

# Read the RTL list of design.json, or of the patched copy's manifest for an ECO
set manifest_file design.json
if {[info exists env(SYNTH_MANIFEST)]} {
    set manifest_file $env(SYNTH_MANIFEST)
}
set handle [open $manifest_file]
set manifest [read $handle]
close $handle
if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $manifest -> file_list]} {
    puts stderr "synth: $manifest_file has no files list"
    exit 1
}
set rtl_files {}
foreach {quoted name} [regexp -all -inline {"([^"]+)"} $file_list] {
    lappend rtl_files $name
}
set include_options {}
if {[regexp {"inc"\s*:\s*\[([^\]]*)\]} $manifest -> include_list]} {
    foreach {quoted name} [regexp -all -inline {"([^"]+)"} $include_list] {
        lappend include_options -include $name
    }
}
puts "synth: [llength $rtl_files] RTL files"

# The top takes the partitions as black boxes
set box_options {}
if {$level eq "lpm_top"} {
    set box_options {-blackbox lpm_class -blackbox lpm_update}
}
read_rtl -top $level {*}$include_options {*}$box_options {*}$rtl_files

# Keep every register under its RTL name and polarity, for the RTL check of sign-off and the
# equivalence check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Functional constraints at the slow corner, of a speed grade where SYNTH_SDC names them
set sdc_file constraints/$level.func.sdc
if {[info exists env(SYNTH_SDC)]} {
    set sdc_file $env(SYNTH_SDC)
}
read_sdc -read_dir /opt/signoff $sdc_file

# Port budgets count from the mean clock arrival at the registers, which the constraints
# can name only once the tree is built. Zero latency gives synthesis the same reference.
set_clock_latency 0 [all_clocks]

# Keep the clock gates of the lpm_clkgate wrappers
set clock_gates [get_cells -hierarchical *.u_icg]
puts "synth: [llength $clock_gates] clock gates kept"
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# Synthesize
file mkdir $out_dir
synthesize -effort high -stages $out_dir/stages
write_netlist $out_dir/$level.v

# Reports
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_estimate > $out_dir/estimate.rpt
report_self_check > $out_dir/self_check.rpt

# Count cells by kind and threshold
array set kinds {logic 0 buffers 0 inverters 0 flops 0 clock_gates 0 ties 0 macros 0}
array set flavours {R 0 L 0 SL 0}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[get_property $cell is_macro] || [get_property $cell is_hierarchical] \
            || ![string match *_ASAP7_75t_* $master]} {
        incr kinds(macros)
        continue
    }
    switch -glob -- $master {
        DFF* - SDF* { incr kinds(flops) }
        ICG* { incr kinds(clock_gates) }
        BUF* - HB* { incr kinds(buffers) }
        INV* - CKINV* { incr kinds(inverters) }
        TIE* { incr kinds(ties) }
        default { incr kinds(logic) }
    }
    regexp {_ASAP7_75t_([A-Z]+)$} $master -> vt
    incr flavours($vt)
}
set cells 0
foreach kind {logic buffers inverters flops clock_gates ties} {
    incr cells $kinds($kind)
}
set handle [open $out_dir/counts.txt w]
puts $handle [format "%-16s %s" level $level]
puts $handle [format "%-16s %d" cells $cells]
foreach kind {logic inverters buffers flops clock_gates ties macros} {
    puts $handle [format "%-16s %d" $kind $kinds($kind)]
}
foreach {vt name} {R rvt L lvt SL slvt} {
    set share [expr {$cells ? 100.0 * $flavours($vt) / $cells : 0.0}]
    puts $handle [format "%-16s %.1f" ${name}_pct $share]
}
puts $handle [format "%-16s %.1f" worst_slack_ps [worst_slack -max]]
close $handle

puts "synth: $cells cells, $kinds(flops) flops, $kinds(macros) macros"
puts "synth: wrote $out_dir/$level.v"
