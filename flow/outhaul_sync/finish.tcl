# NETLISTS
write_verilog $stage_dir/$block_name.v
write_verilog -include_pwr_gnd $stage_dir/${block_name}_power.v

# PARASITICS
extract_parasitics -ext_model_file $rcx_rules
write_spef $stage_dir/$block_name.spef
stage_read_extraction $stage_dir/$block_name.spef {slow fast}

# GDS
# The routed DEF takes the kit's drawn cells and SRAMs in place of their LEF views.
set kit_dir [file dirname [file dirname [file dirname [file dirname $stdcell_lib(slow)]]]]
set merge_args [list --def $stage_dir/$block_name.def --top $block_name --output $stage_dir/$block_name.gds \
                    --map $kit_dir/libs.tech/klayout/tech/sg13g2.map \
                    --gds $kit_dir/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds]
foreach macro $macros { lappend merge_args --gds $kit_dir/libs.ref/sg13g2_sram/gds/$macro.gds }
foreach lef [concat [list $tech_lef $cell_lef] $macro_lefs] { lappend merge_args --lef $lef }
puts [exec [setting_from_env PYTHON_EXE python3] $flow_dir/lib/merge_gds.py {*}$merge_args]
