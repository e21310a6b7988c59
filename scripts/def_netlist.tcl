foreach lef $::env(NETLIST_LEFS) {
  read_lef $lef
}
read_def $::env(NETLIST_DEF)

# the Verilog writer names a port's net after the net, so a port on a net of another name would be lost
set renamed {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getName] ne [$bterm getName]} {
    lappend renamed "[$bterm getName] on [$net getName]"
  }
}
if {[llength $renamed]} {
  error "def netlist: [llength $renamed] ports sit on nets of other names, such as [lrange $renamed 0 3]"
}

write_verilog $::env(NETLIST_OUT)
