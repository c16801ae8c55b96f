source flow/setup.tcl

read_db $build/3_pdn.odb

set block [ord::get_db_block]
set db [ord::get_db]

# scan enable net, made if nothing reads the port yet
set enable_port [$block findBTerm $scan_enable]
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $scan_enable]
  $enable_port connect $enable_net
}

# each flop is replaced by its scan twin under the same name, so that equivalence and the rtl checks
# still pair it. its scan input reads its own output until the chains are stitched, which keeps
# every pin timed.
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  set twin ""
  foreach {pattern replacement} $scan_map {
    if {[regsub $pattern $master_name $replacement twin]} break
    set twin ""
  }
  if {$twin eq ""} continue
  set excluded 0
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} continue
  set scan_master [$db findMaster $twin]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  if {![dict exists $nets QN]} {
    dict set nets QN [odb::dbNet_create $block "scan_output_$swapped"]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $enable_net
  [$scan_inst findITerm SI] connect [dict get $nets QN]
  incr swapped
}
puts "scan: $swapped flops replaced by scan flops"

global_connect
check_supplies

write_stage 4_scan_swap
