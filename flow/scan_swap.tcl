source $::env(FLOW_DIR)/setup.tcl

read_db $results/1_floorplan.odb
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set db [ord::get_db]

# Scan enable as the flops will see it: behind its port buffer where there is one
set enable_port [$block findBTerm scan_en]
set enable [$enable_port getNet]
if {$enable eq "NULL"} {
  set enable [odb::dbNet_create $block scan_en]
  $enable_port connect $enable
}
set loads [$enable getITerms]
if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
  set enable [[[[lindex $loads 0] getInst] findITerm Y] getNet]
} elseif {[llength $loads] == 0} {
  # buffer_ports leaves out an input held by case analysis, so scan_en gets its port buffer here,
  # and the repair builds the enable's tree behind it, not at the port.
  set port_buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] scan_en_port_buffer]
  [$port_buffer findITerm A] connect $enable
  set enable [odb::dbNet_create $block scan_en_buffered]
  [$port_buffer findITerm Y] connect $enable
}

# Swap each plain flop for its scan twin. SDFH has only QN, which is what DFFHQN drives, so
# those swap pin for pin; the rare DFFHQx4 gets an inverter on D, so that QN carries its Q.
set inverter [$db findMaster INVx2_ASAP7_75t_L]
set swapped 0
foreach inst [$block getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin eq ""} { continue }
  set name [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [$inst findITerm QN]
  if {$output eq "NULL"} {
    set output [$inst findITerm Q]
    set inverted 1
  } else {
    set inverted 0
  }
  set output [$output getNet]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
  [$scan findITerm CLK] connect $clock
  [$scan findITerm SE] connect $enable
  if {$output ne "NULL"} { [$scan findITerm QN] connect $output }
  if {$inverted} {
    set flipped [odb::dbNet_create $block "${name}_d_inverted"]
    set flip [odb::dbInst_create $block $inverter "${name}_d_inverter"]
    [$flip findITerm A] connect $data
    [$flip findITerm Y] connect $flipped
    [$scan findITerm D] connect $flipped
  } else {
    [$scan findITerm D] connect $data
  }
  incr swapped
}
puts "scan swap: $swapped flops"

# Latches and other flops have no twin and would stay out of the chains.
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    error "[$inst getName] ([[$inst getMaster] getName]) has no scan twin"
  }
}

write_db $results/2_scan_swap.odb
write_def $results/2_scan_swap.def
