# ============================================================================
# scan_swap.tcl
# Functional flops replaced by scan flops
# ============================================================================

source $::env(PROJECT_ROOT)/flow/scripts/setup.tcl
source $::env(PROJECT_ROOT)/flow/scripts/checks.tcl

read_db $results_dir/2_2_pdn.odb

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# scan_replace stops on ASAP7, and swapMaster refuses a master with more
# pins, so each DFFHQNxN is rebuilt as its SDFHxN twin under the same name
# with the same CLK, D and QN nets, and SE on scan_en. Flops with an
# asynchronous clear (the reset synchronizers) have no scan twin and stay.
set db      [ord::get_db]
set block   [ord::get_db_block]
set scan_en_port [$block findBTerm scan_en]
if { $scan_en_port eq "NULL" || [$scan_en_port getNet] eq "NULL" } {
  flow_fail "no scan_en port with a net"
}
set scan_en [$scan_en_port getNet]

set swapped 0
set kept    {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> drive flavour] } {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if { $scan_master eq "NULL" } { flow_fail "no scan twin for $master_name" }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if { $net ne "NULL" } { [$scan_inst findITerm $pin] connect $net }
    }
    [$scan_inst findITerm SE] connect $scan_en
    incr swapped
  } elseif { [regexp {^(DFF|DHL|DLL)} $master_name] } {
    lappend kept "[$inst getName] ($master_name)"
  }
}

puts "scan flops: $swapped"
puts "flops kept without scan: [llength $kept]"
foreach name $kept { puts "  $name" }

set report [open $reports_dir/2_3_scan.txt w]
puts $report "scan flops            $swapped"
puts $report "non-scan sequentials  [llength $kept]"
foreach name $kept { puts $report "  $name" }
close $report

# Every new flop's supply pins are checked here; the grid itself is checked
# again after placement.
global_connect
check_supplies 0
write_stage 2_3_scan
