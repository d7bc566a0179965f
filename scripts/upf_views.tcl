# The netlist and UPF of a stage, written as the typical hand-off session writes those of the final database
source flow/lib/stage.tcl
source flow/handoff_upf.tcl

set stage $::env(UPF_STAGE)
set out_dir $::env(UPF_OUT)
file mkdir $out_dir
load_stage $stage typical

puts "Instances and nets renamed as in the hand-off: [plain_spef_names]"
write_verilog $out_dir/$design_name.v
write_handoff_upf upf/payette_cwd.upf $out_dir/$design_name.upf $build_dir/$stage.odb
