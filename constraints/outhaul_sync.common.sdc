# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# PORT GROUPS
# A port belongs to the first interface whose prefix it carries.
foreach direction {inputs outputs} {
    foreach interface {chan sym fft axi other} {
        set ${interface}_$direction {}
    }
    if {$direction eq "inputs"} {
        set ports [all_inputs -no_clocks]
    } else {
        set ports [all_outputs]
    }
    foreach port $ports {
        switch -glob -- [get_full_name $port] {
            chan*   { lappend chan_$direction $port }
            sym*    { lappend sym_$direction $port }
            fft_*   { lappend fft_$direction $port }
            axi_*   { lappend axi_$direction $port }
            default { lappend other_$direction $port }
        }
    }
}
