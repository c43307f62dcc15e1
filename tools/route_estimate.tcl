# Wire estimates of the layout stages from the extraction rules, with the layout tool's own command.
# Without them, estimates on global routes take the platform's fitted layer values, which put the
# slices' clock pins 28 to 31 ps later than extraction at the top (run 06); with them they agree
# within 1.5 ps (run 07). Other tools keep their estimates.
if {[llength [info commands set_extraction_rules_file]]} {
  set_extraction_rules_file -flow $::env(RCX_RULES)
}
