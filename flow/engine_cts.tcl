# Top clock tree, before it is built

source [file join [file dirname [info script]] cts_macros.tcl]

# The blockages beside the partitions were for the global placer. They go before the tree, which
# legalizes its buffers into the rows of the west strip, T1 and the east margin.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
