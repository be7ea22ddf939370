source build/tech/tech.tcl
source flow/lib/common.tcl

# LAYOUT
foreach name {LAYOUT NETLIST} {
  if {![info exists env($name)]} {
    puts "write_netlist: $name is not set"
    exit 1
  }
}
set layout $env(LAYOUT)
if {![file exists $layout]} {
  puts "write_netlist: no layout $layout"
  exit 1
}

read_libraries SS
if {[file extension $layout] eq ".def"} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $layout
} else {
  read_db $layout
}

# NETLIST
file mkdir [file dirname $env(NETLIST)]
write_verilog $env(NETLIST)
puts "write_netlist: $layout to $env(NETLIST), [llength [[ord::get_db_block] getInsts]] instances"
