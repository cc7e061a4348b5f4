# expect: DRC violations
# A Metal2 blockage over the routed wires of the patched clk_core buffer.
set block [ord::get_db_block]
set box [[[$block findNet metal_core_buffered] getWire] getBBox]
odb::dbObstruction_create $block [[ord::get_db_tech] findLayer Metal2] \
  [expr {[$box xMin] - 2000}] [expr {[$box yMin] - 2000}] [expr {[$box xMax] + 2000}] [expr {[$box yMax] + 2000}]
