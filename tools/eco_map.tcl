# ECO patch mapping onto spare cells

# Read the words of the command line
set options [dict create in {} out {} liberty {} cells {}]
foreach word $argv {
    if {![regexp {^([a-z]+)=(.*)$} $word -> key value] || ![dict exists $options $key]} {
        error "unknown word '$word', expected one of: [dict keys $options] as key=value"
    }
    dict set options $key $value
}
dict for {key value} $options {
    if {$value eq ""} {
        error "missing $key=FILE"
    }
    set $key $value
}

# Read a list file, one name a line
proc read_list {path} {
    set channel [open $path]
    set words [lsearch -all -inline -not [split [read $channel] "\n"] {}]
    close $channel
    return $words
}

read_liberty [read_list $liberty]

# Bar every cell but the spare kinds and the ties
set_dont_use *
unset_dont_use [read_list $cells]
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

read_rtl -top eco_patch $in
link_design
synthesize -goal area
write_netlist -noattr $out
report_cell_usage
