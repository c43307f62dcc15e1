# Partition grid: M1 and M2 rails, M5 and M6 straps, supply pins on M6

source [file join [file dirname [info script]] plan.tcl]

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# With SRAMs the M5 straps keep off the pin gaps: two pairs a macro, over its body, at the macro pitch.
set sram_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    incr sram_count
  }
}
lassign $::plan::m5_straps width spacing pitch offset
if {$sram_count} {
  foreach inset {1.5 5.5} {
    set offset [expr {$::plan::macro_first + $inset}]
    add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $::plan::macro_pitch -offset $offset
  }
  # The first macro's straps stand 5 um in from the west edge, where the root clock buffer sits by
  # its pin: fed over the rails alone, it dropped 0.54% on VSS against 0.5% (run 12).
  add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $::plan::macro_pitch \
    -offset $::plan::slice_west_strap -number_of_straps 1
} else {
  add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
}
lassign $::plan::m6_straps width spacing pitch offset
add_pdn_stripe -grid core -layer M6 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM rails are on M4 and join the M5 straps that cross the macro
if {$sram_count} {
  define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {0.5 0.5 0.5 0.5}
  add_pdn_connect -grid sram -layers {M4 M5}
}
