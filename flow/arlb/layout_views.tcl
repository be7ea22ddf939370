source flow/arlb/setup.tcl

set view_dir $flow_dir/views
file mkdir $view_dir
read_db $flow_dir/6_final.odb

# ABSTRACT
write_abstract_lef $view_dir/arlb.lef

# PARASITICS
# The platform's extraction rules hold a single model, with no corner variants and no scaling, so each
# corner's file is a copy of the final stage's extraction under that corner's name.
foreach corner {SS TT FF} {
  file copy -force $flow_dir/6_final.spef $view_dir/arlb_$corner.spef
}
