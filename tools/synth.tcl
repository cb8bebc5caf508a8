# Port-binding unit synthesis

# Read the words of the command line
set options [dict create \
    top pbu \
    out build/synth \
    file_list build/synth/files.txt \
    sdc constraints/pbu_func.sdc \
    window_entries 16 \
    threads 4 \
    leak_price 0.5 \
    margin 0.05 \
    effort medium]
foreach word $argv {
    if {![regexp {^([a-z_]+)=(.*)$} $word -> key value] || ![dict exists $options $key]} {
        error "unknown word '$word', expected one of: [dict keys $options] as key=value"
    }
    dict set options $key $value
}
dict for {key value} $options { set $key $value }
puts "synthesis of $top with WINDOW_ENTRIES=$window_entries on $threads threads into $out"
file mkdir $out $out/reports
set_thread_count $threads

# Slow corner libraries, LVT before SLVT, the memory last
set kit $::env(FLOW_HOME)/platforms/asap7
set lib_dir $kit/lib/NLDM
set libraries {}
foreach vt {LVT SLVT} {
    lappend libraries \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend libraries $lib_dir/fakeram7_128x64.lib
read_liberty $libraries

# List the libraries for the equivalence proof
set channel [open $out/liberty.txt w]
puts $channel [join $libraries "\n"]
close $channel

# Technology, cell views and wire values
read_lef [list \
    $kit/lef/asap7_tech_1x_201209.lef \
    $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $kit/lef/fakeram7_128x64.lef]
flow_source $kit/setRC.tcl

# Cells barred as in the layout flow
# DFFHQx4 has no scan twin, scan flops come only from the scan step, and the thinnest cells crowd the router.
# Registers, clock gates and latches stay on LVT.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_* DFF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL}

# Price SLVT's leakage, so that it goes only to paths that need its speed
set_layout_estimate -figures [list leak_price $leak_price]

# Tie cells, one for each constant output
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# Registers keep their names and stored values for the equivalence proof
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL
set channel [open $file_list]
set files [lsearch -all -inline -not [split [read $channel] "\n"] {}]
close $channel
puts "sources: [llength $files] files"
read_rtl -top $top -parameter WINDOW_ENTRIES=$window_entries $files
link_design

# Keep the clock gates that the RTL places, also where an enable is constant
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
puts "clock gates kept: [llength $clock_gates]"
if {[llength $clock_gates]} { set_dont_touch $clock_gates }

# Constraints of the functional mode
read_sdc -read_dir /opt/signoff $sdc

# Count port budgets from the registers' clock, as sign-off does after the tree. A latency of 1 ps makes the estimate take the tree only behind clock gates.
set_clock_latency 1 [all_clocks]

# Raise the late derates by the margin, to leave room for what placement and routing lose.
set_timing_derate -late [expr {1.05 + $margin}] -cell_delay
set_timing_derate -late [expr {1.10 + $margin}] -cell_delay [get_lib_cells */fakeram7_128x64]

# Synthesize
file delete -force $out/hints
synthesize -effort $effort -stages $out/hints
write_hints $out/hints

# Netlist and register record
write_netlist $out/$top.v
write_register_record $out/$top.registers.tsv

# Reports
report_results > $out/reports/results.txt
report_results
report_cell_usage > $out/reports/cells.txt
report_checks -path_count 20 > $out/reports/paths.txt
report_checks -path_count 200 -format end > $out/reports/endpoints.txt
report_estimate -path_count 4 > $out/reports/estimate.txt
report_check_types > $out/reports/design_rules.txt
report_self_check > $out/reports/self_check.txt
report_memories > $out/reports/memories.txt
puts "worst setup slack [worst_slack -max] ps, total [total_negative_slack -max] ps"
