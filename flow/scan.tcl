source $::env(FLOW_DIR)/load.tcl
read_db $::env(STAGE_INPUT)

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# scan twins
# DFFHQN and SDFH both drive QN from the same internal state, so the swap keeps
# every functional connection. SI is looped to the flop's own QN until the
# chains are stitched, which leaves no input floating.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set clock_net [[$inst findITerm CLK] getNet]
  set data_net [[$inst findITerm D] getNet]
  set output_net [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  [$scan_inst findITerm CLK] connect $clock_net
  [$scan_inst findITerm D] connect $data_net
  [$scan_inst findITerm QN] connect $output_net
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect $output_net
  incr swapped
}
puts "scan flops swapped: $swapped"

# clock gate test enables
# Synthesis ties SE of the gates it infers to a tie-low cell. In shift every
# gate must pass the clock, so SE moves to scan_en.
set retied 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  set tied 0
  foreach iterm [$net getITerms] {
    if {[string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      set tied 1
    }
  }
  if {$tied} {
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr retied
  }
}
puts "clock gate test enables moved to scan_en: $retied"

# tie cells left without loads
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$iterm isOutputSignal]} {
      set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
  }
  if {$loads == 0} {
    puts "removed unloaded [$inst getName]"
    odb::dbInst_destroy $inst
  }
}

# flops left without a scan twin
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![string match SDF* [$master getName]] && ![string match ICG* [$master getName]]} {
    puts "no scan twin: [$inst getName] ([$master getName])"
    incr plain
  }
}
puts "flops without a scan twin: $plain"

write_db $::env(STAGE_OUTPUT)
