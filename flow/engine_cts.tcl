# Top clock tree, before it is built: the clock channel opens for the tree's repeaters

source [file join [file dirname [info script]] cts_macros.tcl]

# The blockages over the slice stack were for the global placer. They go before the tree, so that
# the repeaters on the way to the delivery's clock pin legalize into the rows of the clock channel,
# the only rows across the stack.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
