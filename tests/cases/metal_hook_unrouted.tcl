# expect: net metal_core_buffered has no wire after routing
odb::dbWire_destroy [[[ord::get_db_block] findNet metal_core_buffered] getWire]
