source $::env(FLOW_DIR)/setup.tcl
read_db $::env(PREVIOUS_DB)
source $::env(FLOW_DIR)/layers.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan swap: the design has no scan_en net"
}

# every flip-flop takes its scan twin of the same edge, drive and threshold, with the enable on scan_en
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFF[HL]QNx[0-9]+_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set swapped 0
foreach inst $flops {
  set master [$inst getMaster]
  regexp {^DFF([HL])QNx([0-9]+)_ASAP7_75t_([A-Z]+)$} [$master getName] -> edge drive threshold
  set twin [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_$threshold"]
  if {$twin eq "NULL"} {
    error "scan swap: [$master getName] has no scan twin"
  }

  # the twin has two pins more, so it replaces the flop as a new instance under the same name
  set name [$inst getName]
  set scan [odb::dbInst_create $block $twin "${name}_scan"]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  if {![$scan rename $name]} {
    error "scan swap: $name could not be renamed"
  }
  incr swapped
}

# a register left without a scan twin would break a chain
set left {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match SDF* [$master getName]] || [string match ICG* [$master getName]]} {
    continue
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK"} {
      lappend left [$inst getName]
      break
    }
  }
}
if {[llength $left]} {
  error "scan swap: [llength $left] registers have no scan twin, such as [lrange $left 0 4]"
}
puts "scan swap: $swapped flip-flops now scan flip-flops"

# the new cells onto the supply nets
global_connect

write_db $::env(STAGE_DB)
write_def $::env(STAGE_DEF)
