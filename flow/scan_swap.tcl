# Scan flops in place of the plain ones: same name, nets and drive, SE on scan_en, SI stitched later

source [file join [file dirname [info script]] scan.tcl]

set block [ord::get_db_block]
set scan_enable [scan::port_net scan_en]
set swapped 0

# Exceptions that name the plain flops lose them as each one goes (STA-3294, which prints the whole
# exception), so the constraints are read again below and find the scan flops under the same names.
suppress_message STA 3294
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || [scan::is_scan_flop $inst] || ![$master isSequential]} continue
  if {[string match ICG* $master_name] || [string match DLL* $master_name]} continue
  if {![regexp {^DFFHQNx([1-3])(_ASAP7_75t_.+)$} $master_name -> drive suffix]} {
    error "scan: [$inst getName] is a $master_name, which has no scan twin"
  }
  set twin [[ord::get_db] findMaster SDFHx$drive$suffix]
  if {$twin eq "NULL"} {
    error "scan: no SDFHx$drive$suffix for [$inst getName]"
  }

  set name [$inst getName]
  set nets {}
  foreach term {D CLK QN} {
    dict set nets $term [[scan::pin $inst $term] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {term net} $nets {
    if {$net ne "NULL"} {
      [scan::pin $scan_flop $term] connect $net
    }
  }
  [scan::pin $scan_flop SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped for scan flops"

unsuppress_message STA 3294
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
